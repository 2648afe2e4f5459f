# Clock tree, the banks' clock lead, and timing repair at the slow and fast corners

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage {slow fast}

set block [ord::get_db_block]
source_tool_settings cts

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$::tool_cts_args
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [stage_report skew_tree]

# Bank clock lead
lead_bank_clocks $bank_clock_lead

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
save_stage
