# Clock tree at release 3.0's arrivals, the banks' clock lead, and timing repair at the slow and fast corners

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
            set last [insert_buffer -buffer_cell $cell -load_pins [list $name] -location $location \
                -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock_delay]
            incr added
            estimate_parasitics -placement
        }
        # The last buffer takes the size that lands nearest the target
        if {$added && [info exists ::block_clock_sizes]} {
            set best {}
            foreach size $::block_clock_sizes {
                replace_cell $last $size
                estimate_parasitics -placement
                set error [expr {abs([pin_arrival $name] - $target)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $size]
                }
            }
            replace_cell $last [lindex $best 1]
            estimate_parasitics -placement
        }
        puts $report [format "%-12s %9.3f %9.3f %8d" $inst_name $before [pin_arrival $name] $added]
    }
    close $report
}

# Masters of the buffers and inverters that carry a clock from its port,
# through clock gates too
proc tree_masters {port} {
    set masters {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match *buf* $master] && ![string match *inv* $master] && ![string match *lgcp* $master]} {
                continue
            }
            if {![string match *lgcp* $master]} {
                lappend masters $master
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $masters
}

# A tree that is early as a whole by more than the tolerance gets a chain
# of buffers between its port and its root, each sized in turn to bring
# the flops' mean nearest the target
proc delay_clock_root {port target tolerance cells max_cells report} {
    set flops [dict get [flop_clock_pins] $port]
    set before [mean_arrival $flops]
    set mean $before
    set bterm [$::block findBTerm $port]
    set added 0
    set step [expr {2 * $tolerance}]
    while {$target - $mean > $step / 2 && $added < $max_cells} {
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            lappend loads [$iterm getName]
        }
        set box [[lindex [$net getITerms] 0] getBBox]
        set dbu [$::block getDbUnitsPerMicron]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -location $location \
            -buffer_name ${port}_root_delay -net_name ${port}_root_delay]
        incr added
        estimate_parasitics -placement
        set best [list [expr {abs([mean_arrival $flops] - $target)}] [lindex $cells 0]]
        foreach master [lrange $cells 1 end] {
            replace_cell $cell $master
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $flops] - $target)}]
            if {$error < [lindex $best 0]} {
                set best [list $error $master]
            }
        }
        replace_cell $cell [lindex $best 1]
        estimate_parasitics -placement
        set after [mean_arrival $flops]
        if {[info exists ::root_delay_overshoot] && $after > $target + $::root_delay_overshoot
                && abs($after - $target) > abs($mean - $target)} {
            remove_buffers $cell
            incr added -1
            estimate_parasitics -placement
            break
        }
        set step [expr {[mean_arrival $flops] - $mean}]
        set mean [expr {$mean + $step}]
    }
    puts $report [format "%-8s root: flops' mean %.3f ns, target %.3f ns, %.3f ns after %d buffers" \
        $port $before $target $mean $added]
}

# The tree builder moves clock gates to places of its own. It put one of
# the AFE input gates 580 um from its flops at the far end of the input
# band, where the extracted branch came 0.08 ns later than the estimate.
# Gates that clock port registers are placed at the middle of their flops
# and fixed there while the tree is built. Returns the gates.
proc hold_clock_gates {pins} {
    set gates {}
    dict for {key pin} $pins {
        set driver [driver_of [$pin getNet]]
        if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
            dict set gates [$driver getInst] 1
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    foreach gate [dict keys $gates] {
        set loads [lsearch -all -inline -not [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
        lassign [group_location $loads] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    detailed_placement
    foreach gate [dict keys $gates] {
        $gate setPlacementStatus FIRM
    }
    return [dict keys $gates]
}

# A pin whose clock arrives within the band of release 3.0's tree at this
# stage still has 3.0's clock path and is held there. Any other pin is aimed
# at its routed arrival in release 3.0 plus its clock's offset. The
# estimate's error at one pin follows the wires of its own tree: release
# 3.0's and the gated trial's errors at the same registers correlate at
# 0.17 only, and they span 0.15 ns.
proc pin_targets {routed tree offsets arrivals band report} {
    set targets {}
    set held 0
    dict for {key entry} $tree {
        lassign $key kind name
        if {$kind ni {register macro}} {
            continue
        }
        lassign $entry clock time
        if {abs([dict get $arrivals $key] - $time) <= $band} {
            incr held
        } else {
            set time [expr {[lindex [dict get $routed $key] 1] + [dict get $offsets $clock]}]
        }
        dict set targets $key [list $clock $time]
    }
    puts $report [format "pins: %d held at release 3.0's tree, %d aimed at its routed arrival" \
        $held [expr {[dict size $targets] - $held}]]
    return $targets
}

# Clock error of a target pin, and the cost of all errors beyond the
# tolerance
proc target_error {pins targets key} {
    return [expr {[pin_arrival [[dict get $pins $key] getName]] - [lindex [dict get $targets $key] 1]}]
}

proc target_cost {pins targets tolerance} {
    set cost 0.0
    foreach key [dict keys $pins] {
        set excess [expr {abs([target_error $pins $targets $key]) - $tolerance}]
        if {$excess > 0} {
            set cost [expr {$cost + $excess * $excess}]
        }
    }
    return $cost
}

# Sizes an instance of the tree to the cell of the list with the least
# cost over every target pin, since a size also moves the pins of its
# neighbours, keeping its own cell where none does better. Wire estimates
# do not depend on the size.
proc size_for_targets {inst cells pins targets tolerance} {
    set best [list [target_cost $pins $targets $tolerance] [[$inst getMaster] getName]]
    foreach cell $cells {
        replace_cell [$inst getName] $cell
        set cost [target_cost $pins $targets $tolerance]
        if {$cost < [lindex $best 0]} {
            set best [list $cost $cell]
        }
    }
    replace_cell [$inst getName] [lindex $best 1]
    return $best
}

# Target pins more than the tolerance from their target, by net
proc pins_by_net {pins targets tolerance {side both}} {
    set groups {}
    dict for {key pin} $pins {
        set error [target_error $pins $targets $key]
        if {abs($error) > $tolerance && ($side eq "both" || $error < 0)} {
            dict lappend groups [$pin getNet] $key
        }
    }
    return $groups
}

# Port registers and macro clock pins more than the tolerance from their
# target are brought back in two steps. First the drivers of their leaf
# nets, and those one level up, are sized among their own kind of cell,
# three rounds over. Pins still early then get a delay buffer, one for the
# pins of each net, sized as well and taken out again where no size lowers
# the cost.
proc align_clock_pins {pins targets tolerance leaf_cells delay_cells report} {
    set start [target_cost $pins $targets $tolerance]
    set sized {}
    for {set round 0} {$round < 3} {incr round} {
        foreach level {1 2} {
            set drivers {}
            foreach net [dict keys [pins_by_net $pins $targets $tolerance]] {
                for {set up 0} {$up < $level && $net ne "NULL"} {incr up} {
                    set driver [driver_of $net]
                    set net NULL
                    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
                        set net [[[$driver getInst] findITerm A] getNet]
                    }
                }
                # The branch to the hardened blocks keeps its sizes
                if {$driver ne "NULL" && ![string match block_clock* [[$driver getInst] getName]]} {
                    dict set drivers [$driver getInst] 1
                }
            }
            foreach inst [dict keys $drivers] {
                set master [[$inst getMaster] getName]
                set cells [lsearch -all -inline -regexp $leaf_cells "^[regsub {_[0-9]+$} $master {}]_\[0-9\]+\$"]
                if {[llength $cells] && [lindex [size_for_targets $inst $cells $pins $targets $tolerance] 1] ne $master} {
                    dict set sized [$inst getName] 1
                }
            }
        }
    }
    set sized [dict size $sized]

    set buffers 0
    dict for {net keys} [pins_by_net $pins $targets $tolerance early] {
        set names [lmap key $keys {[dict get $pins $key] getName}]
        set x 0.0
        set y 0.0
        foreach key $keys {
            lassign [pin_location [dict get $pins $key]] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $keys]}]
            set y [expr {$y + $pin_y / [llength $keys]}]
        }
        set before [target_cost $pins $targets $tolerance]
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $names -location [list $x $y] \
            -buffer_name clock_target_delay -net_name clock_target_delay]
        estimate_parasitics -placement
        if {[lindex [size_for_targets $buffer $delay_cells $pins $targets $tolerance] 0] < $before} {
            incr buffers
        } else {
            remove_buffers $buffer
            estimate_parasitics -placement
        }
    }
    puts $report [format "pins: %d leaf drivers sized, %d delay buffers, cost %.5f before, %.5f after" \
        $sized $buffers $start [target_cost $pins $targets $tolerance]]
    return [expr {$sized + $buffers}]
}

proc clock_pin_arrivals {pins} {
    set arrivals {}
    dict for {key pin} $pins {
        dict set arrivals $key [pin_arrival [$pin getName]]
    }
    return $arrivals
}

proc report_clock_pins {pins targets before report} {
    puts $report [format "%-10s %-60s %9s %9s %9s" kind name target_ns before_ns after_ns]
    dict for {key pin} $pins {
        lassign $key kind name
        puts $report [format "%-10s %-60s %9.3f %9.3f %9.3f" $kind $name [lindex [dict get $targets $key] 1] \
            [dict get $before $key] [pin_arrival [$pin getName]]]
    }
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
set held_gates {}
if {[info exists hold_port_register_gates] && $hold_port_register_gates} {
    set tree_targets [read_clock_targets [file join $flow_dir clock_targets ${level}_tree.tsv]]
    set held_gates [hold_clock_gates [clock_target_pins $tree_targets]]
    puts "clock gates held: [llength $held_gates]"
}

# The tree builder balances a hardened block's clock pin as a sink that
# lies the block's own insertion delay ahead of its flops, so the whole of
# the top's tree follows the latest of those pins. Where its trunk took
# them round the region's north edge, the top's flops came 0.75 ns late.
# The pins are therefore taken off the clock while the top's tree is
# built, and get a branch of their own from the port after its root delay.
set block_clock_pins {}
if {[info exists block_clock_branch]} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [[$inst getMaster] getName] ne $sram_cell} {
            set pin [$inst findITerm clk]
            lappend block_clock_pins $pin
            $pin disconnect
        }
    }
}

estimate_parasitics -placement
set tree_options [list -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$::tool_cts_args]
clock_tree_synthesis {*}$tree_options

# The builder picks its own cells, and the gated netlists changed its pick:
# inverters in the partition, buffers alone at the block, where release
# 3.0's trees were the other way round. Such a tree scales otherwise from
# slow to fast. The gated partition's came 0.34 ns early at slow and 0.08 ns
# at fast, which no delay at the root gives back at both corners, so it is
# built again from release 3.0's kind of cells.
set inverters [llength [lsearch -all [tree_masters clk] *inv*]]
if {($inverters > 0) != $cts_inverters} {
    puts "tree: $inverters inverters, built again from $cts_buffers"
    clock_tree_synthesis {*}$tree_options -buf_list $cts_buffers
}
foreach gate $held_gates {
    $gate setPlacementStatus PLACED
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [stage_report skew_tree]

# Release 3.0's clock arrivals, routed and at this stage on the placement's
# wire estimate
set routed [read_clock_targets [file join $flow_dir clock_targets ${level}_slow.tsv]]
set tree [read_clock_targets [file join $flow_dir clock_targets ${level}_tree.tsv]]
if {[info exists clock_tree_at_routed] && $clock_tree_at_routed} {
    set shift {}
    dict for {key entry} $routed {
        if {[lindex $key 0] eq "mean"} {
            dict set shift [lindex $entry 0] [expr {[lindex $entry 1] - [lindex [dict get $tree $key] 1]}]
        }
    }
    set tree [dict map {key entry} $tree {
        list [lindex $entry 0] [expr {[lindex $entry 1] + [dict get $shift [lindex $entry 0]]}]
    }]
}
set target_pins [clock_target_pins $tree]
set clock_report [open [stage_report clock_targets] w]

# A tree that is early as a whole is brought to release 3.0's flops' mean
dict for {key entry} $tree {
    lassign $key kind port
    if {$kind eq "mean"} {
        delay_clock_root $port [lindex $entry 1] $clock_tolerance $root_delay_cells \
            [expr {[info exists root_delay_max] ? $root_delay_max : 12}] $clock_report
    }
}

# Branch to the hardened blocks' clock pins: a buffer at the port, then on
# each side of it a chain with a buffer at each pin in turn, which drives
# that pin and the rest of the chain
if {[llength $block_clock_pins]} {
    set port_net [[$block findBTerm clk] getNet]
    foreach pin $block_clock_pins {
        $pin connect $port_net
    }
    set port_box [[$block findBTerm clk] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set port_x [expr {[$port_box xCenter] / double($dbu)}]
    insert_buffer -buffer_cell $block_clock_branch -load_pins [lmap pin $block_clock_pins {$pin getName}] \
        -location [list $port_x [expr {[$port_box yMax] / double($dbu) + 10}]] \
        -buffer_name block_clock -net_name block_clock
    foreach side {-1 1} {
        set chain {}
        foreach pin $block_clock_pins {
            set distance [expr {$side * ([lindex [pin_location $pin] 0] - $port_x)}]
            if {$distance > 0} {
                lappend chain [list $distance $pin]
            }
        }
        set chain [lmap entry [lsort -real -index 0 $chain] {lindex $entry 1}]
        for {set index 0} {$index < [llength $chain]} {incr index} {
            insert_buffer -buffer_cell $block_clock_branch \
                -load_pins [lmap pin [lrange $chain $index end] {$pin getName}] \
                -location [pin_location [lindex $chain $index]] -buffer_name block_clock -net_name block_clock
        }
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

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

# Port registers and macro clock pins at release 3.0's arrival, after the
# repair, which moves and sizes cells of the tree as well. Each clock's
# offset is release 3.0's flops' mean at this stage less its routed mean.
# Release 3.0's own tree matches its table here to 1 ps, the table's
# rounding, so a band of 5 ps tells a pin that kept 3.0's clock path. The
# repair runs again where the pins' clocks moved.
estimate_parasitics -placement
set before [clock_pin_arrivals $target_pins]
set offsets {}
dict for {key entry} $routed {
    lassign $key kind port
    if {$kind eq "mean"} {
        dict set offsets $port [expr {[lindex [dict get $tree $key] 1] - [lindex $entry 1]}]
    }
}
# A tree aimed at the routed arrivals holds no pin at release 3.0's tree
set band [expr {[info exists clock_tree_at_routed] && $clock_tree_at_routed ? -1 : 0.005}]
set targets [pin_targets $routed $tree $offsets $before $band $clock_report]
set aligned [align_clock_pins $target_pins $targets $clock_tolerance $cts_buffers $clock_delay_cells $clock_report]
if {[info exists clock_split_levels]} {
    set counts [align_clock_targets $target_pins [dict create slow [dict map {key entry} $targets {lindex $entry 1}]] \
        slow $cts_buffers $clock_delay_cells $clock_tolerance $clock_split_levels]
    puts $clock_report [format "pins: %d buffers sized, %d split off, %d delay buffers" {*}[dict values $counts]]
    incr aligned [tcl::mathop::+ {*}[dict values $counts]]
}
if {$aligned} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
}
estimate_parasitics -placement
dict for {port names} [flop_clock_pins] {
    puts $clock_report [format "%-8s flops' mean %.3f ns" $port [mean_arrival $names]]
}
report_clock_pins $target_pins $targets $before $clock_report
close $clock_report
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
save_stage
