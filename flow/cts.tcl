# Clock tree, the banks' clock lead, and timing repair at the slow and fast corners

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage {slow fast}

set block [ord::get_db_block]
source_tool_settings cts

# The hardened blocks' clock pins are delayed so that their flops, at the
# insertion delay that the partition's own run measured, clock with the
# mean of the block's own flops. The tree builder balances those pins as
# plain sinks and left the partitions' flops 0.2 to 0.3 ns ahead of the top
# region's, which spread the clock over the block beyond its skew target.
# Buffers in front of an early pin, next to it, make up the difference.
proc balance_block_clocks {cell insertion tolerance max_buffers} {
    set report [open [stage_report block_clocks] w]
    set target [expr {[register_clock_mean] - $insertion}]
    puts $report [format "target %.3f ns at each block's clock pin (flops' mean less %.3f ns)" $target $insertion]
    puts $report [format "%-12s %9s %9s %8s" block before_ns after_ns buffers]
    foreach inst [$::block getInsts] {
        if {![$inst isBlock] || [[$inst getMaster] getName] eq $::sram_cell} {
            continue
        }
        set pin [$inst findITerm clk]
        set name [$pin getName]
        set before [pin_arrival $name]
        set inst_name [$inst getName]
        set box [$pin getBBox]
        set dbu [$::block getDbUnitsPerMicron]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        set added 0
        while {[pin_arrival $name] < $target - $tolerance && $added < $max_buffers} {
            insert_buffer -buffer_cell $cell -load_pins [list $name] -location $location \
                -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock_delay
            incr added
            estimate_parasitics -placement
        }
        puts $report [format "%-12s %9.3f %9.3f %8d" $inst_name $before [pin_arrival $name] $added]
    }
    close $report
}

# Spare cells are fixed only while detailed placement works around them.
# Left fixed, they made the tree builder split its leaves: 1,833 leaf
# buffers at the block with unclocked spares against 1,574 without any.
foreach inst [$block getInsts] {
    if {[string first $spare_prefix [$inst getName]] == 0} {
        $inst setPlacementStatus PLACED
    }
}

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$::tool_cts_args
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [stage_report skew_tree]

# Hardened blocks' clock pins, at the block, then the banks' clock lead
if {[info exists block_clock_buffer]} {
    set channel [open [file join $partition_build clock_insertion.txt]]
    set insertion [string trim [read $channel]]
    close $channel
    balance_block_clocks $block_clock_buffer $insertion $block_clock_tolerance 12
}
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
