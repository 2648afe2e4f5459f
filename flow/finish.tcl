# Extraction, timing on extracted wires, and the final views of the routed level

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
check_placement -verbose

set final [file join $build final]
save_stage
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v
write_sdc $final.sdc

# Extraction drops the router's patches, so it comes after the saves
save_extracted_wires
file copy -force [file rootname $::env(OUT_DB)].spef $final.spef

# A partition's mean clock insertion at its flops, for the block's tree, on
# the nominal wires that its timing views are written from
if {![info exists partition_cell]} {
    set channel [open [file join $build clock_insertion.txt] w]
    puts $channel [format "%.4f" [register_clock_mean]]
    close $channel
}

# The port budgets count from the register nearest the flops' mean, so the
# constraints are read again on the wires that sign-off times
read_signoff_wires $final.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing
