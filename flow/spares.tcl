# Spare cell clusters on the level's grid, after global placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Grid points
set points {}
foreach line $spare_grid {
    lassign $line y x_first x_last pitch
    for {set x $x_first} {$x <= $x_last + 0.001} {set x [expr {$x + $pitch}]} {
        lappend points [list $x $y]
    }
}

# Cluster cells, largest first, dealt to the cluster's rows by width
set cells {}
foreach {master_name count} [spare_cluster_mix] {
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master_name $index [[$db findMaster $master_name] getWidth]]
    }
}

set row_cells {}
set row_widths {}
for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    lappend row_cells {}
    lappend row_widths 0
}
foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set row 0
    for {set other 1} {$other < $spare_cluster_rows} {incr other} {
        if {[lindex $row_widths $other] < [lindex $row_widths $row]} {
            set row $other
        }
    }
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Rows by their lower edge
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    set site_width [[$row getSite] getWidth]
}
set row_height [expr {[lindex [lindex $rows_at([lindex [array names rows_at] 0]) 0] 3] - [lindex [array names rows_at] 0]}]

# Spans that the rows stacked from y share, each wide enough for a cluster
proc stacked_spans {y} {
    set spans {}
    if {![info exists ::rows_at($y)]} {
        return $spans
    }
    foreach piece $::rows_at($y) {
        set spans [concat $spans [list [lrange $piece 0 1]]]
    }
    for {set row 1} {$row < $::spare_cluster_rows} {incr row} {
        set level [expr {$y + $row * $::row_height}]
        if {![info exists ::rows_at($level)]} {
            return {}
        }
        set shared {}
        foreach span $spans {
            foreach piece $::rows_at($level) {
                set low [expr {max([lindex $span 0], [lindex $piece 0])}]
                set high [expr {min([lindex $span 1], [lindex $piece 1])}]
                if {$high - $low >= $::cluster_width} {
                    lappend shared [list $low $high]
                }
            }
        }
        set spans $shared
    }
    set wide {}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] >= $::cluster_width} {
            lappend wide $span
        }
    }
    return $wide
}

# Place of each cluster: the stack of rows nearest its grid point
set report [open [stage_report spares] w]
puts $report [format "%-10s %10s %10s %10s %10s %9s  %s" cluster grid_x grid_y x y offset clock]
set snap [expr {round($spare_snap * $dbu)}]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Clock of each cluster's flops: the level's clock, but for the clusters
# nearest the registers of another clock that the level names
set point_clocks [lrepeat [llength $points] $spare_clock]
if {[info exists spare_clock_clusters]} {
    foreach {clock count} $spare_clock_clusters {
        set x_sum 0.0
        set y_sum 0.0
        set registers 0
        foreach inst [$block getInsts] {
            set clock_pin [$inst findITerm CLK]
            if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            if {[clock_root [$clock_pin getNet]] eq $clock} {
                lassign [$inst getLocation] x y
                set x_sum [expr {$x_sum + $x}]
                set y_sum [expr {$y_sum + $y}]
                incr registers
            }
        }
        if {$registers == 0} {
            error "no registers on $clock"
        }
        set distances {}
        foreach point $points index [lsearch -all $points *] {
            lassign $point x y
            lappend distances [list $index [expr {hypot($x * $dbu - $x_sum / $registers, $y * $dbu - $y_sum / $registers)}]]
        }
        foreach entry [lrange [lsort -real -index 1 $distances] 0 [expr {$count - 1}]] {
            lset point_clocks [lindex $entry 0] $clock
        }
    }
}
set placed_cells 0
set cluster 0
foreach point $points clock $point_clocks {
    lassign $point point_x point_y
    set clock_net [[$block findBTerm $clock] getNet]
    set x [expr {round($point_x * $dbu)}]
    set y [expr {round($point_y * $dbu)}]
    set best {}
    foreach level [array names rows_at] {
        set centre_y [expr {$level + $spare_cluster_rows * $row_height / 2}]
        if {abs($centre_y - $y) > $snap} {
            continue
        }
        foreach span [stacked_spans $level] {
            lassign $span low high
            set start [expr {min(max($x - $cluster_width / 2, $low), $high - $cluster_width)}]
            set start [expr {$low + (($start - $low) / $site_width) * $site_width}]
            set offset [expr {hypot($start + $cluster_width / 2 - $x, $centre_y - $y)}]
            if {$offset <= $snap && ($best eq "" || $offset < [lindex $best 0])} {
                set best [list $offset $start $level]
            }
        }
    }
    if {$best eq ""} {
        error "spare cluster at ($point_x, $point_y) um finds no $spare_cluster_rows rows within $spare_snap um"
    }
    lassign $best offset start level
    set name [format "%s%02d" $spare_prefix $cluster]

    # Cells in their rows, tie nets after
    set low_loads {}
    set high_loads {}
    set ties_low {}
    set ties_high {}
    set cluster_insts {}
    set flop_clocks {}
    for {set row 0} {$row < $spare_cluster_rows} {incr row} {
        set row_y [expr {$level + $row * $row_height}]
        set orient [lindex [lindex $rows_at($row_y) 0] 2]
        set cell_x $start
        foreach cell [lindex $row_cells $row] {
            lassign $cell master_name index width
            regsub {^sg13g2_} $master_name {} short
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_${short}_$index]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x $width
            incr placed_cells
            if {$master_name eq $spare_tie_low} {
                lappend ties_low $inst
                continue
            }
            if {$master_name eq $spare_tie_high} {
                lappend ties_high $inst
                continue
            }
            if {$master_name eq $spare_clock_gate} {
                set clock_gate $inst
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] in $spare_clock_pins && $master_name eq $spare_clock_gate} {
                    $iterm connect $clock_net
                } elseif {[$mterm getName] in $spare_clock_pins} {
                    lappend flop_clocks $iterm
                } elseif {[$mterm getName] in $spare_scan_enable_pins} {
                    $iterm connect $scan_enable_net
                } elseif {[$mterm getName] in $spare_high_pins} {
                    lappend high_loads $iterm
                } else {
                    lappend low_loads $iterm
                }
            }
            lappend cluster_insts $inst
        }
    }
    # Flops behind the gate
    set gated_net [odb::dbNet_create $block ${name}_clock]
    foreach iterm [$clock_gate getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $gated_net
        }
    }
    foreach iterm $flop_clocks {
        $iterm connect $gated_net
    }

    foreach {ties loads kind} [list $ties_low $low_loads low $ties_high $high_loads high] {
        set index 0
        set nets {}
        foreach tie $ties {
            set net [odb::dbNet_create $block ${name}_${kind}_$index]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            lappend nets $net
            incr index
        }
        set index 0
        foreach load $loads {
            $load connect [lindex $nets [expr {$index % [llength $nets]}]]
            incr index
        }
    }

    # Gates and ties stay as they are. The tree builder stops at a flop that
    # may not be touched, so the flops are left free. The clock gate counts
    # as sequential in the library but is kept like the other gates.
    foreach inst [concat $cluster_insts $ties_low $ties_high] {
        if {![[$inst getMaster] isSequential] || $inst eq $clock_gate} {
            $inst setDoNotTouch 1
        }
    }
    puts $report [format "%-10s %10.2f %10.2f %10.2f %10.2f %9.2f  %s" $name $point_x $point_y \
        [expr {($start + $cluster_width / 2.0) / $dbu}] [expr {($level + $spare_cluster_rows * $row_height / 2.0) / $dbu}] \
        [expr {$offset / $dbu}] $clock]
    incr cluster
}
close $report
puts "spares: $cluster clusters of [llength $cells] cells, $placed_cells cells"

connect_supplies
save_stage
