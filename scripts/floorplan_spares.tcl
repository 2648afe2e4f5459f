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
array set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> index]} {
        lappend clusters($index) $inst
    }
}

# A complete cluster has the whole mix, its inputs on its own tie cells or
# on the level's clock, and its outputs open
array set kinds {}
array set flops_on {}
set centres {}
set broken {}
foreach index [lsort [array names clusters]] {
    array unset count
    array set count {}
    set fault ""
    set x_min {}
    set ties {}
    foreach inst $clusters($index) {
        set master [[$inst getMaster] getName]
        incr count($master)
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[plain [$inst getName]]/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$master in [list $spare_tie_low $spare_tie_high]} {
                    if {$net eq "NULL"} {
                        set fault "$pin drives nothing"
                    } elseif {[llength [$net getITerms]] - 1 > $spare_tie_loads} {
                        set fault "$pin drives [expr {[llength [$net getITerms]] - 1}] loads"
                    }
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
                if {$clock ni $spare_clocks} {
                    set fault "$pin is not on a clock of the level"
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
    foreach master [array names count] {
        incr kinds($master) $count($master)
    }
    lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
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
check spare_clusters "$grid_points complete spare clusters, one a grid point" \
    [expr {[llength $centres] == $grid_points && [llength $broken] == 0}] \
    "[llength $centres] complete of [array size clusters] found, [lindex $broken 0]"

# Distance from each logic cell to the nearest complete cluster. At the block
# the port buffers in the edge strips and outer channels lie outside the area
# that the grid covers, and are counted apart.
if {[info exists spare_coverage_area]} {
    lassign $spare_coverage_area area_x_min area_y_min area_x_max area_y_max
} else {
    lassign $die_area area_x_min area_y_min area_x_max area_y_max
}
set farthest 0
set farthest_cell ""
set outside 0
set outside_farthest 0
set covered 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
            || [string first $spare_prefix [$inst getName]] == 0} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    set nearest [microns $nearest]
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
}
puts [format "spares  %d logic cells covered, the farthest %.1f um from a complete cluster (%s)" $covered $farthest $farthest_cell]
puts [format "spares  %d cells outside the covered area, up to %.1f um from one" $outside $outside_farthest]
check spare_coverage [format "every logic cell within %.0f um of a complete spare cluster" $spare_coverage_max] \
    [expr {$covered > 0 && [llength $centres] > 0 && $farthest >= 0 && $farthest <= $spare_coverage_max}] \
    [format "%.1f um at %s" $farthest $farthest_cell]

