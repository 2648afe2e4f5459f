# Metal-only ECO, third step: the spliced DEF becomes the ECO's database,
# which the finish step extracts and writes out as it did for release 2.0

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_thread_count $::env(THREADS)
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco load: $unrouted nets of two pins or more have no wires"
}
puts "eco load: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, every net of two pins or more routed"
write_db $::env(OUT_DB)
