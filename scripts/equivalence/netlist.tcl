# Netlist of a layout stage for the equivalence check, without the scan outputs

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)
set netlist $::env(NETLIST)
write_verilog $netlist

# The scan outputs are taken off, as they are off the reference, since the
# stitched chains drive them and the RTL ties them low. Their nets stay as
# wires.
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
set cut [regsub {,\s*scan_out\s*\);$} $header ");" header]
incr cut [regsub {\s+scan_out,} $header "" header]
incr cut [regsub -line {^(\s*)output (\[\d+:0\] )?scan_out;} $body {\1wire \2scan_out;} body]
if {$cut != 2} {
    error "scan_out not found as an output port of $netlist"
}
set channel [open $netlist w]
puts -nonewline $channel $header$body
close $channel
