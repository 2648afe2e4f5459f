# Placed level against the floorplan and scan targets of its settings
#   LEVEL=upam_part BUILD=build/upam_part DEF=build/upam_part/7_place_detail.def \
#   openroad -exit scripts/floorplan_check.tcl
# Exits 1 on any failure that signoff/pending (or PENDING) does not list, and
# on any row of it that is stale.

set root_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source [file join $root_dir scripts floorplan_common.tcl]

# Utilization
source [file join $root_dir scripts utilization.tcl]
foreach name [array names utilization] {
    check [key utilization $name] "utilization $name at most $utilization_max %" \
        [expr {$utilization($name) <= $utilization_max}] [format "%.2f %%" $utilization($name)]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
check die "die $die_area" [expr {[near [microns [$die xMin]] [lindex $die_area 0]] && [near [microns [$die yMin]] [lindex $die_area 1]]
    && [near [microns [$die xMax]] [lindex $die_area 2]] && [near [microns [$die yMax]] [lindex $die_area 3]]}] \
    "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
# The grid builder drops row pieces that no strap reaches (the end strips,
# and the edge strips over the partitions), so the rows must lie inside the
# core of the settings and span its height
check core "rows inside core $core_area, full height" [expr {[microns [$core xMin]] >= [lindex $core_area 0] - 0.01
    && [microns [$core xMax]] <= [lindex $core_area 2] + 0.01
    && [near [microns [$core yMin]] [lindex $core_area 1]] && [near [microns [$core yMax]] [lindex $core_area 3]]}] \
    "[microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
# The block's outline is 3.5:1; a partition's is set by its banks
if {[info exists partition_cell]} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check aspect "die aspect ratio 3.5:1 within 0.5%" [expr {abs($aspect / 3.5 - 1.0) <= 0.005}] [format "%.4f" $aspect]
}

# Macros at their places and orientations
foreach {master places} $macro_places {
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend instances [list [plain [$inst getName]] $inst]
        }
    }
    set instances [lsort -dictionary -index 0 $instances]
    check [key count $master] "$master count [llength $places]" [expr {[llength $instances] == [llength $places]}] [llength $instances]
    foreach entry $instances place $places {
        if {$entry eq "" || $place eq ""} {
            continue
        }
        lassign $entry name inst
        lassign $place x y orientation
        set box [$inst getBBox]
        check [key place $name] [format "%s at %.2f %.2f %s" $name $x $y $orientation] [expr {[near [microns [$box xMin]] $x] && [near [microns [$box yMin]] $y]
            && [$inst getOrient] eq $orientation && [$inst isFixed]}] \
            "[microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]"
    }
}

# Keep-outs around and over the banks
set halo [expr {round($bank_halo * $dbu)}]
# The blockage may stop 1 um short of the pin edge, where the pins are
set pin_edge_clearance [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    foreach layer_name $bank_blocked_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set area [$obstruction getBBox]
            if {[$area getTechLayer] ne "NULL" && [[$area getTechLayer] getName] eq $layer_name
                    && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] + $pin_edge_clearance
                    && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax] - $pin_edge_clearance} {
                set covered 1
            }
        }
        check [key closed $name $layer_name] "$name closed on $layer_name" $covered
    }
    set intruders {}
    foreach other [$block getInsts] {
        if {![[$other getMaster] isCore]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend intruders [plain [$other getName]]
        }
    }
    check [key keepout $name] "$name keep-out of $bank_halo um free of cells" [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells, such as [lindex $intruders 0]"
}

# Pins on their edges
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

proc centre {bterm axis} {
    set box [$bterm getBBox]
    if {$axis eq "x"} {
        return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_edge {what ports edge} {
    set wrong {}
    foreach bterm $ports {
        if {[edge_of $bterm] ne $edge} {
            lappend wrong [plain [$bterm getName]]
        }
    }
    check [key edge $what] "$what on the $edge edge" [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
        "[llength $ports] ports, [llength $wrong] elsewhere, such as [lindex $wrong 0]"
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [plain [$bterm getName]]
    }
}
check ports_placed "every signal port placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced], such as [lindex $unplaced 0]"

if {[info exists twin_groups]} {
    lassign $twin_edges inner_edge outer_edge
    foreach group $twin_groups {
        lassign $group inner_prefix outer_prefix
        set inner_ports [ports_matching $inner_prefix]
        check_edge "$inner_prefix*" $inner_ports $inner_edge
        check_edge "$outer_prefix*" [ports_matching $outer_prefix] $outer_edge
        set apart {}
        foreach bterm $inner_ports {
            set name [plain [$bterm getName]]
            set twin [lindex [ports_matching $outer_prefix[string range $name [string length $inner_prefix] end]] 0]
            if {$twin eq "" || ![near [centre $bterm y] [centre $twin y]]} {
                lappend apart $name
            }
        }
        check [key level $outer_prefix] "$outer_prefix* level with $inner_prefix*" [expr {[llength $apart] == 0}] \
            "[llength $apart] apart, such as [lindex $apart 0]"
    }
}

foreach group $edge_pins {
    foreach prefix [lrange $group 1 end] {
        check_edge $prefix* [ports_matching $prefix] [lindex $group 0]
    }
}

# The block pin that a port reaches, through the port's own buffer
proc block_pin_of {net} {
    for {set depth 0} {$depth < 2} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                return $iterm
            }
            if {[string match *buf* [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                        set next [$other getNet]
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            return NULL
        }
        set net $next
    }
    return NULL
}

foreach group $aligned_pins {
    set edge [lindex $group 0]
    foreach prefix [lrange $group 1 end] {
        set ports [ports_matching $prefix]
        check_edge $prefix* $ports $edge
        set axis [expr {$edge in {top bottom} ? "x" : "y"}]
        set off {}
        foreach bterm $ports {
            set iterm [block_pin_of [$bterm getNet]]
            if {$iterm eq "NULL"} {
                lappend off [plain [$bterm getName]]
                continue
            }
            set box [$iterm getBBox]
            if {$axis eq "x"} {
                set target [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            } else {
                set target [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {abs([centre $bterm $axis] - $target) > 0.5} {
                lappend off [plain [$bterm getName]]
            }
        }
        check [key in_line $prefix] "$prefix* in line with their block pins" [expr {[llength $off] == 0}] \
            "[llength $off] off, such as [lindex $off 0]"
    }
}

# Routing layers against the limits
set limits [open [file join $root_dir signoff $level.limits.toml]]
set limits_text [read $limits]
close $limits
set top_layer ""
set top_supply_layer ""
regexp {\ntop_layer *= *"([^"]+)"} $limits_text -> top_layer
regexp {\ntop_supply_layer *= *"([^"]+)"} $limits_text -> top_supply_layer
set flow_top [lindex [split $signal_layers -] 1]
check signal_layers "signal layers end on $top_layer, as the limits say" [expr {$flow_top eq $top_layer}] $flow_top

set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set limit $top_supply_layer
            } else {
                set limit $top_layer
            }
            if {[layer_number $layer] > [layer_number $limit]} {
                lappend high_pins "[plain [$bterm getName]] on $layer"
            }
        }
    }
}
check pin_layers "pins within the limits' layers" [expr {[llength $high_pins] == 0}] [lindex $high_pins 0]

set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set limit [layer_number $top_supply_layer]
    } else {
        set limit [layer_number $top_layer]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high_wires "[$net getName] on [$layer getName]"
            }
        }
    }
}
check supply_layers "supply wires within the limits' layers" [expr {[llength $high_wires] == 0}] [lindex $high_wires 0]

# Signal routes, where the DEF has them
set def_file [open $::env(DEF)]
set def_text [read $def_file]
close $def_file
set routes [string range $def_text [string first "\nNETS " $def_text] [string first "\nEND NETS" $def_text]]
set route_layers {}
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $routes] {
    if {$layer ni $route_layers} {
        lappend route_layers $layer
    }
}
set high_routes {}
foreach layer $route_layers {
    if {[$tech findLayer $layer] ne "NULL" && [layer_number $layer] > [layer_number $top_layer]} {
        lappend high_routes $layer
    }
}
check route_layers "signal routes within the limits' layers" [expr {[llength $high_routes] == 0}] $high_routes

# Scan chains
array set twin_of $scan_twins
set scan_masters {}
foreach {plain_master scan_master} $scan_twins {
    lappend scan_masters $scan_master
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string first $spare_prefix [$inst getName]] == 0} {
        continue
    }
    if {$master in $scan_masters} {
        incr scan_flops
    } elseif {[info exists twin_of($master)]} {
        lappend plain_flops [plain [$inst getName]]
    }
}
check scan_flops "every flop a scan flop" [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] left, such as [lindex $plain_flops 0]"

# Scan data pins and scan outputs reached from a net through buffers and inverters
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [[$inst getMaster] getName] in $::scan_masters} {
                lappend sinks $iterm
            } elseif {[passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set stitched 0
foreach domain $scan_chains {
    set root [lindex $domain 0]
    foreach chain [lrange $domain 1 end] {
        set name "chain $chain"
        set scan_in [lindex [ports_matching "scan_in\[$chain\]"] 0]
        if {$scan_in eq "" || [$scan_in getNet] eq "NULL"} {
            check [key chain $chain start] "$name starts at scan_in\[$chain\]" 0 "no such port or net"
            continue
        }
        set flops {}
        set roots {}
        set end ""
        set net [$scan_in getNet]
        set fault ""
        while {$end eq "" && $fault eq ""} {
            set sinks [scan_sinks $net]
            set ports {}
            set pins {}
            foreach sink $sinks {
                if {[string match *dbBTerm* $sink]} {
                    lappend ports $sink
                } else {
                    lappend pins $sink
                }
            }
            if {[llength $pins] == 1} {
                set inst [[lindex $pins 0] getInst]
                if {[llength $flops] > $scan_max_chain_length + 1000} {
                    set fault "runs on past [llength $flops] flops"
                    break
                }
                lappend flops $inst
                set clock [clock_root [[$inst findITerm CLK] getNet]]
                if {$clock ni $roots} {
                    lappend roots $clock
                }
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set fault "[plain [$inst getName]] drives nothing"
                }
            } elseif {[llength $pins] == 0 && [llength $ports] > 0} {
                set end {}
                foreach port $ports {
                    lappend end [plain [$port getName]]
                }
            } else {
                set fault "[llength $pins] scan data pins and [llength $ports] ports after [llength $flops] flops"
            }
        }
        incr stitched [llength $flops]
        check [key chain $chain end] "$name reaches scan_out\[$chain\]" [expr {[lsearch -exact $end "scan_out\[$chain\]"] >= 0}] "$end $fault"
        check [key chain $chain length] "$name at most $scan_max_chain_length flops" \
            [expr {[llength $flops] > 0 && [llength $flops] <= $scan_max_chain_length}] [llength $flops]
        check [key chain $chain clock] "$name on clock $root alone" [expr {$roots eq [list $root]}] $roots
        if {[llength $flops] > 0} {
            set last [plain [[lindex $flops end] getName]]
            check [key chain $chain last] "$name ends on no synchronizer's first stage" \
                [expr {![string match $synchronizer_first_stage $last]}] $last
        }
    }
}
check chains_complete "every scan flop on a chain" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops"

set scan_en [$block findBTerm scan_en]
set loads 0
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
    set loads [llength [[$scan_en getNet] getITerms]]
}
check scan_en_fanout "scan_en buffered, at most $scan_enable_fanout_max loads on its port" \
    [expr {$loads > 0 && $loads <= $scan_enable_fanout_max}] $loads

# Spare cells
source [file join $root_dir scripts floorplan_spares.tcl]

# Rows of this level in signoff/pending that name no item of the check
foreach item [array names pending] {
    if {![info exists seen($item)]} {
        incr failed
        puts "FAIL  $item: signoff/pending lists floorplan/$level/$item, which this check has no item of"
    }
}

puts "$pending_count pending"
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
