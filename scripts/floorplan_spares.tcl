# Spare clusters of a level: count by kind, completeness and reach

set spare_coverage_max 150
set grid_points 0
foreach line $spare_grid {
    lassign $line y x_first x_last pitch
    for {set x $x_first} {$x <= $x_last + 0.001} {set x [expr {$x + $pitch}]} {
        incr grid_points
    }
}
array set expected [spare_cluster_mix]
set spare_clocks [list $spare_clock]
if {[info exists spare_clock_clusters]} {
    foreach {clock clusters_on_clock} $spare_clock_clusters {
        lappend spare_clocks $clock
    }
}

# The port that drives a net through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
            return ""
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# The cell that drives a net through buffers and inverters
proc source_cell {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {![passes_through [$driver getInst]]} {
            return [$driver getInst]
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return NULL
}

# Spares that a change has put to use: the spare cells named in the pin
# moves of a metal-only change (SPARE_PATCH). A cluster with any of them is
# partly used: its other cells stay spares and are checked as before, it
# still counts as placed for the grid and for the reach below, and the
# coverage by complete clusters alone is given beside it.
set spares_used {}
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
    source $::env(SPARE_PATCH)
    foreach {inst_name pin_name old_name new_name} $eco_pins {
        if {[string first $spare_prefix $inst_name] == 0 && [lsearch -exact $spares_used $inst_name] < 0} {
            lappend spares_used $inst_name
        }
    }
    if {![llength $spares_used]} {
        error "spares: $::env(SPARE_PATCH) names no spare cell"
    }
}
array set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> index]} {
        lappend clusters($index) $inst
    }
}

# A complete cluster has the whole mix, its inputs on its own tie cells, its
# gate's clock on a clock of the level, its flops' clocks behind its gate,
# and its other outputs open
array set kinds {}
array set flops_on {}
set centres {}
set partial_centres {}
set broken {}
foreach index [lsort [array names clusters]] {
    array unset count
    array set count {}
    set fault ""
    set x_min {}
    set ties {}
    set used_here {}
    foreach inst $clusters($index) {
        set master [[$inst getMaster] getName]
        incr count($master)
        if {[lsearch -exact $::spares_used [$inst getName]] >= 0} {
            lappend used_here $inst
        }
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        if {[lsearch -exact $used_here $inst] >= 0} {
            # A used cell must have left its spare state: an output in use
            set in_use 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"
                        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set in_use 1
                }
            }
            if {!$in_use} {
                set fault "[plain [$inst getName]] is listed as used and drives nothing"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[plain [$inst getName]]/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$master in [list $spare_tie_low $spare_tie_high]} {
                    if {$net eq "NULL" && [llength $used_here]} {
                        # its loads went to the change
                    } elseif {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength $used_here])} {
                        set fault "$pin drives nothing"
                    } elseif {[llength [$net getITerms]] - 1 > $spare_tie_loads} {
                        set fault "$pin drives [expr {[llength [$net getITerms]] - 1}] loads"
                    }
                } elseif {$master eq $spare_clock_gate} {
                    # its loads are checked at the flops
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set fault "$pin is connected"
                }
                continue
            }
            if {$net eq "NULL"} {
                set fault "$pin is open"
                continue
            }
            if {[$mterm getName] in $spare_clock_pins} {
                set clock [clock_root $net]
                set gate [source_cell $net]
                if {$clock ni $spare_clocks} {
                    set fault "$pin is not on a clock of the level"
                } elseif {$master eq $spare_clock_gate} {
                    continue
                } elseif {$gate eq "NULL" || [[$gate getMaster] getName] ne $spare_clock_gate
                        || ![string match "${spare_prefix}${index}_*" [$gate getName]]} {
                    set fault "$pin is not behind the $spare_clock_gate of its cluster"
                } else {
                    incr flops_on($clock)
                }
                continue
            }
            if {[$mterm getName] in $spare_scan_enable_pins} {
                if {[source_port $net] ne "scan_en"} {
                    set fault "$pin is not on scan_en"
                }
                continue
            }
            set driver [driver_of $net]
            set wanted [expr {[$mterm getName] in $spare_high_pins ? $spare_tie_high : $spare_tie_low}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $wanted
                    || ![string match "${spare_prefix}${index}_*" [[$driver getInst] getName]]} {
                set fault "$pin is not on a $wanted of its cluster"
            }
        }
    }
    # A flop put to use clocks only once its gate is opened too
    set gate_opened 0
    set flops_used {}
    foreach inst $used_here {
        set cell [[$inst getMaster] getName]
        if {$cell eq $spare_clock_gate} {
            set gate_opened 1
        } elseif {[$inst findITerm [lindex $spare_clock_pins 0]] ne "NULL"} {
            lappend flops_used [plain [$inst getName]]
        }
    }
    if {[llength $flops_used] && !$gate_opened} {
        set fault "[lindex $flops_used 0] is used behind its closed $spare_clock_gate"
    }
    foreach master [array names expected] {
        if {![info exists count($master)] || $count($master) != $expected($master)} {
            set fault "[expr {[info exists count($master)] ? $count($master) : 0}] $master, [set expected($master)] expected"
        }
    }
    foreach master [array names count] {
        if {![info exists expected($master)]} {
            set fault "$master is not in the mix"
        }
    }
    if {$fault ne ""} {
        lappend broken "${spare_prefix}$index: $fault"
        continue
    }
    foreach inst $used_here {
        set master [[$inst getMaster] getName]
        incr count($master) -1
        puts [format "spares  used %-28s %-20s cluster %s" [plain [$inst getName]] $master $index]
    }
    set left {}
    foreach master [lsort [array names count]] {
        incr kinds($master) $count($master)
        set left_kinds($index,$master) $count($master)
    }
    set centre [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    if {[llength $used_here]} {
        lappend partial_centres [list $index $centre]
    } else {
        lappend centres $centre
    }
}
set used_found 0
foreach entry $partial_centres {
    foreach inst $clusters([lindex $entry 0]) {
        if {[lsearch -exact $spares_used [$inst getName]] >= 0} {
            incr used_found
        }
    }
}
if {$used_found != [llength $spares_used]} {
    lappend broken "$used_found of the [llength $spares_used] spare cells listed as used are in use"
}
# For each kind that a partly used cluster has no more, the nearest cluster
# that still has one
foreach entry $partial_centres {
    lassign $entry index centre
    foreach master [lsort [array names expected]] {
        if {$left_kinds($index,$master) > 0} {
            continue
        }
        set nearest -1
        foreach other [array names clusters] {
            if {$other eq $index || ![info exists left_kinds($other,$master)] || $left_kinds($other,$master) == 0} {
                continue
            }
            set box [[lindex $clusters($other) 0] getBBox]
            set distance [expr {hypot([$box xMin] - [lindex $centre 0], [$box yMin] - [lindex $centre 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
                set nearest_index $other
            }
        }
        puts [format "spares  cluster %s has no %s left; the nearest is in cluster %s, %.1f um away" \
            $index $master $nearest_index [microns $nearest]]
    }
}
foreach master [lsort [array names expected]] {
    puts [format "spares  %-20s %5d" $master [expr {[info exists kinds($master)] ? $kinds($master) : 0}]]
}
foreach clock $spare_clocks {
    puts [format "spares  flops on %-11s %5d" $clock [expr {[info exists flops_on($clock)] ? $flops_on($clock) : 0}]]
}
if {[info exists spare_clock_clusters]} {
    set flops_per_cluster 0
    foreach {master cells} [spare_cluster_mix] {
        if {$master eq $spare_clock_gate} {
            continue
        }
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getName] in $spare_clock_pins} {
                incr flops_per_cluster $cells
            }
        }
    }
    foreach {clock clusters_on_clock} $spare_clock_clusters {
        set found [expr {[info exists flops_on($clock)] ? $flops_on($clock) : 0}]
        check [key spare_flops $clock] "[expr {$clusters_on_clock * $flops_per_cluster}] spare flops on $clock" \
            [expr {$found == $clusters_on_clock * $flops_per_cluster}] $found
    }
}
puts [format "spares  %d clusters complete, %d partly used, %d spare cells in use" \
    [llength $centres] [llength $partial_centres] [llength $spares_used]]
check spare_clusters "$grid_points spare clusters, complete or partly used as listed, one a grid point" \
    [expr {[llength $centres] + [llength $partial_centres] == $grid_points && [llength $broken] == 0}] \
    "[llength $centres] complete and [llength $partial_centres] partly used of [array size clusters] found, [lindex $broken 0]"

# Distance from each logic cell to the nearest complete cluster. At the block
# the port buffers in the edge strips and outer channels lie outside the area
# that the grid covers, and are counted apart.
if {[info exists spare_coverage_area]} {
    lassign $spare_coverage_area area_x_min area_y_min area_x_max area_y_max
} else {
    lassign $die_area area_x_min area_y_min area_x_max area_y_max
}
set placed_centres [concat $centres [lmap entry $partial_centres {lindex $entry 1}]]
set farthest 0
set farthest_cell ""
set farthest_complete 0
set farthest_complete_cell ""
set outside 0
set outside_farthest 0
set covered 0
proc nearest_of {x y points} {
    set nearest -1
    foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
            || [string first $spare_prefix [$inst getName]] == 0} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [nearest_of $x $y $placed_centres]
    set nearest_complete [expr {[llength $partial_centres] ? [nearest_of $x $y $centres] : $nearest}]
    set nearest [microns $nearest]
    set nearest_complete [microns $nearest_complete]
    set x [microns $x]
    set y [microns $y]
    if {$x < $area_x_min || $x > $area_x_max || $y < $area_y_min || $y > $area_y_max} {
        incr outside
        set outside_farthest [expr {max($outside_farthest, $nearest)}]
        continue
    }
    incr covered
    if {$nearest > $farthest || $nearest < 0} {
        set farthest $nearest
        set farthest_cell "[plain [$inst getName]] at [format "%.1f %.1f" $x $y]"
    }
    if {$nearest_complete > $farthest_complete || $nearest_complete < 0} {
        set farthest_complete $nearest_complete
        set farthest_complete_cell "[plain [$inst getName]] at [format "%.1f %.1f" $x $y]"
    }
}
if {[llength $partial_centres]} {
    puts [format "spares  %d logic cells covered, the farthest %.1f um from a placed cluster, complete or partly used (%s)" \
        $covered $farthest $farthest_cell]
    puts [format "spares  by complete clusters alone, the farthest %.1f um (%s)" $farthest_complete $farthest_complete_cell]
} else {
    puts [format "spares  %d logic cells covered, the farthest %.1f um from a complete cluster (%s)" $covered $farthest $farthest_cell]
}
puts [format "spares  %d cells outside the covered area, up to %.1f um from one" $outside $outside_farthest]
check spare_coverage [format "every logic cell within %.0f um of a placed spare cluster" $spare_coverage_max] \
    [expr {$covered > 0 && [llength $placed_centres] > 0 && $farthest >= 0 && $farthest <= $spare_coverage_max}] \
    [format "%.1f um at %s" $farthest $farthest_cell]
