# Timing repair on extracted wires of the routed design, then rerouting of
# what the repair changed

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source_tool_settings eco

# Mean clock arrival at the flops in one corner, spare flops left out
proc corner_flop_mean {names corner} {
    set total 0.0
    set count 0
    foreach name $names {
        if {[string match $::spare_prefix* $name]} {
            continue
        }
        set time [corner_arrival $name $corner]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Release 3.0's routed clock arrivals, met at both corners on the extracted
# wires of the routed stage. The flop mean is set first by the size of the
# delay at the clock root. The placement estimate reads each port register
# and macro clock pin early or late against extraction by an amount of its
# own, up to 0.08 ns in the crowded bands, so each pin's target is moved by
# that amount and the pins are aligned on the estimate, where cells can be
# added. Last, drivers of clock nets over the slew limit are sized up on
# the extracted wires: first on nets that lead to no target pin, then on
# any net over the higher limit.
proc align_routed_clocks {spef cells delay_cells tolerance levels {report_name clock_targets}} {
    set report [open [stage_report $report_name] w]
    set corners {slow fast}
    read_signoff_wires $spef
    set targets {}
    set means {}
    foreach corner $corners {
        dict for {key entry} [read_clock_targets [file join $::flow_dir clock_targets ${::level}_$corner.tsv]] {
            set time [lindex $entry 1]
            if {[lindex $key 0] eq "mean"} {
                dict set means $corner [lindex $key 1] $time
            } elseif {[lindex $key 0] in {register macro}} {
                dict set targets $corner $key $time
            }
        }
    }
    set pins [clock_target_pins [dict get $targets slow]]
    set keys [dict keys $pins]

    # Flop mean
    set flops [flop_clock_pins]
    dict for {port mean} [dict get $means slow] {
        set root NULL
        foreach inst [$::block getInsts] {
            if {[string match ${port}_root_delay* [$inst getName]]} {
                set root $inst
            }
        }
        set best {}
        foreach cell [expr {$root eq "NULL" ? [list {}] : $::root_delay_cells}] {
            if {$cell ne ""} {
                replace_cell [$root getName] $cell
            }
            set errors [lmap corner $corners {
                expr {[corner_flop_mean [dict get $flops $port] $corner] - [dict get $means $corner $port]}}]
            set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
            if {$best eq "" || $worst < [lindex $best 0]} {
                set best [list $worst $cell $errors]
            }
        }
        if {$root ne "NULL"} {
            replace_cell [$root getName] [lindex $best 1]
        }
        puts $report [format "%-8s flops' mean %+.3f ns slow, %+.3f ns fast, root delay %s" \
            $port {*}[lindex $best 2] [lindex $best 1]]

        # The tree stage sets the root's chain on the placement's estimate.
        # Where the extracted tree is late at both corners, buffers leave
        # the chain from its port end, as many as bring the worse corner
        # nearest, each taking out the delay it measures at each corner, the
        # whole chain if need be.
        set chain [root_delay_chain $port]
        set removed 0
        set errors [lindex $best 2]
        set worst [lindex $best 0]
        set delays [lmap inst $chain {
            lmap corner $corners {
                expr {[corner_arrival [$inst getName]/X $corner] - [corner_arrival [$inst getName]/A $corner]}
            }
        }]
        set trial $errors
        for {set count 1} {$count <= [llength $chain]} {incr count} {
            set trial [lmap error $trial delay [lindex $delays [expr {$count - 1}]] {expr {$error - $delay}}]
            set trial_worst [tcl::mathfunc::max {*}[lmap error $trial {expr {abs($error)}}]]
            if {$trial_worst >= $worst} {
                break
            }
            set worst $trial_worst
            set removed $count
            set errors $trial
        }
        if {$removed} {
            remove_buffers {*}[lmap inst [lrange $chain 0 [expr {$removed - 1}]] {$inst getName}]
            puts $report [format "%-8s %d root delay buffers removed, flops' mean %+.3f ns slow, %+.3f ns fast expected" \
                $port $removed {*}$errors]
        }
    }

    # Port registers and macros, on the estimate
    set extracted [clock_errors $pins $targets $keys $corners]
    set beyond [lmap corner $corners {expr 0}]
    set worst [lmap corner $corners {expr 0.0}]
    foreach pair [dict values $extracted] {
        foreach error $pair index {0 1} {
            if {abs($error) > 0.05} {
                lset beyond $index [expr {[lindex $beyond $index] + 1}]
            }
            if {abs($error) > abs([lindex $worst $index])} {
                lset worst $index $error
            }
        }
    }
    puts $report [format "extracted: %d and %d pins beyond 0.05 ns, worst %+.3f and %+.3f ns (slow, fast)" \
        {*}$beyond {*}$worst]
    estimate_parasitics -placement
    set estimated [clock_errors $pins $targets $keys $corners]
    foreach key $keys {
        foreach corner $corners extracted_error [dict get $extracted $key] estimated_error [dict get $estimated $key] {
            dict set targets $corner $key [expr {[dict get $targets $corner $key] + $estimated_error - $extracted_error}]
        }
    }
    set start [clock_cost $pins $targets $keys $corners $tolerance]
    if {[info exists ::eco_clock_pins] && !$::eco_clock_pins} {
        puts $report [format "pins: left as the tree stage aligned them, cost %.5f" $start]
    } else {
        set moves [expr {[info exists ::eco_clock_moves] && $::eco_clock_moves}]
        set counts [align_clock_targets $pins $targets $corners $cells $delay_cells $tolerance $levels \
            $::clock_slew_limit $moves]
        puts $report [format "pins: %d buffers sized, %d split off, %d delay buffers, cost %.5f before, %.5f after" \
            {*}[lrange [dict values $counts] 0 2] $start [clock_cost $pins $targets $keys $corners $tolerance]]
        if {[dict exists $counts moved]} {
            puts $report "pins: [dict get $counts moved] moved to another net of their branch"
        }
    }
    puts $report [format "%-10s %-60s %9s %9s" kind name slow_ns fast_ns]
    dict for {key pair} [clock_errors $pins $targets $keys $corners] {
        puts $report [format "%-10s %-60s %+9.3f %+9.3f" {*}$key {*}$pair]
    }

    # Slews, the target pins' paths up to the root kept at first
    read_signoff_wires $spef
    set kept {}
    dict for {key pin} $pins {
        dict set kept [$pin getNet] 1
        foreach inst [clock_path_cells $pin 1000] {
            dict set kept [[clock_input $inst] getNet] 1
        }
    }
    foreach port [dict keys [dict get $means slow]] {
        set sized [repair_clock_slews $port $cells $::clock_slew_limit $kept]
        incr sized [repair_clock_slews $port $cells $::clock_slew_worst]
        puts $report "$port: $sized clock buffers sized for slew"
    }
    close $report
}

# Buffers of a clock's root delay, from its port down
proc root_delay_chain {port} {
    set chain {}
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ${port}_root_delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
}

# Repair, then nets at new or moved cells lose their wires. Returns the
# number of net connections cleared.
proc repair_moved {placed} {
    repair_design -cap_margin $::eco_cap_margin -slew_margin $::eco_slew_margin
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $::eco_hold_margin
    detailed_placement

    set touched 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    return $touched
}

# Extracted wires of the routed stage, as sign-off reads them. On the
# nominal wires a map update path of the block read +0.11 ns and repair
# left it, where sign-off found -0.17 ns.
# The clock alignment runs again on the wires of its own reroute, once for
# each entry of eco_clock_tolerance, since the estimate's error moves
# wherever it changed a branch: one pass left AFE input registers 0.05 ns
# nearer release 3.0's than extraction found.
set spef [file rootname $::env(IN_DB)].spef
set passes [expr {[info exists eco_clock_align] && $eco_clock_align ? [llength $eco_clock_tolerance] : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    read_signoff_wires $spef
    report_worst_slack -max
    report_worst_slack -min

    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }

    remove_fillers
    global_route -start_incremental

    # Clock arrivals at release 3.0's, then the extracted wires again for the
    # repair. The constraints are read again too, so that the port budgets
    # count from the register now nearest the flops' mean. Sized cells keep
    # their wires, as the repair's do.
    if {[info exists eco_clock_align] && $eco_clock_align} {
        align_routed_clocks $spef $cts_buffers $clock_delay_cells \
            [lindex $eco_clock_tolerance [expr {$pass - 1}]] $eco_clock_levels \
            [expr {$pass == 1 ? "clock_targets" : "clock_targets_$pass"}]
        read_signoff_wires $spef
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        report_worst_slack -max
    }
    set touched [repair_moved $placed]
    puts "eco pass $pass: wires removed from $touched net connections"
    global_route -end_incremental
    check_placement -verbose

    fill_and_route
    set spef [file rootname $::env(OUT_DB)].spef
}

# More rounds of repair on the wires of each reroute, while setup on
# sign-off's wires misses the goal. A net that a reroute takes round a bank
# comes back late, and only a later round sees it. Rounds stop once one
# changes neither slack. The files of the round with the best setup among
# those that meet hold are kept, and the stage fails if none does.
if {[info exists eco_rounds]} {
    set stage [file rootname $env(OUT_DB)]
    set round_files [list $env(OUT_DB) $stage.def $stage.spef $stage.rpt [stage_report drc] [stage_report antennas]]

    proc rerouted_slack {} {
        read_signoff_wires [file rootname $::env(OUT_DB)].spef
        return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }

    lassign [rerouted_slack] setup hold
    puts [format "eco: round 1, setup %.3f ns, hold %.3f ns" $setup $hold]
    set best {}
    if {$hold >= 0} {
        set best [list $setup 1]
    }
    foreach path $round_files {
        file copy -force $path $path.round1
    }
    set last {}
    for {set round 2} {$round <= $eco_rounds && ($setup < $eco_setup_goal || $hold < 0)
            && [list $setup $hold] ne $last} {incr round} {
        set last [list $setup $hold]
        set placed {}
        foreach inst [$block getInsts] {
            dict set placed [$inst getName] [$inst getLocation]
        }
        remove_fillers
        global_route -start_incremental
        repair_moved $placed
        global_route -end_incremental
        check_placement -verbose
        fill_and_route

        lassign [rerouted_slack] setup hold
        puts [format "eco: round %d, setup %.3f ns, hold %.3f ns" $round $setup $hold]
        foreach path $round_files {
            file copy -force $path $path.round$round
        }
        if {$hold >= 0 && ($best eq "" || $setup > [lindex $best 0])} {
            set best [list $setup $round]
        }
    }
    if {$best eq ""} {
        error "eco: no round met hold"
    }
    foreach path $round_files {
        file copy -force $path.round[lindex $best 1] $path
        file delete {*}[glob -nocomplain $path.round*]
    }
    puts "eco: round [lindex $best 1] kept"
}
