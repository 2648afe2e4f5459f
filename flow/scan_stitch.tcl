# Scan chains stitched by location after the first global placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

set block [ord::get_db_block]

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $q connect $net
    }
    return $net
}

# A port by its plain name, or by its escaped one where a bus was split
proc find_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc port_net {name} {
    set bterm [find_port $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Scan flops by clock domain
set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}
array set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops($root) $inst
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

# Orders flops along horizontal bands, alternating direction, going up or down
proc serpentine {insts upward} {
    set entries {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        lappend entries [list $inst $row $x]
    }
    set ordered {}
    set forward 1
    foreach entry [lsort -integer -index 1 $entries] {
        lappend by_row([lindex $entry 1]) $entry
    }
    foreach row [lsort -integer [array names by_row]] {
        if {$forward} {
            set sorted [lsort -integer -index 2 $by_row($row)]
        } else {
            set sorted [lsort -integer -decreasing -index 2 $by_row($row)]
        }
        foreach entry $sorted {
            lappend ordered [lindex $entry 0]
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

foreach domain $scan_chains {
    set root [lindex $domain 0]
    set chains [lrange $domain 1 end]
    if {![info exists flops($root)]} {
        error "no scan flops on clock $root"
    }

    # Where the scan pins lie away from the chains' columns, each chain
    # starts and ends on the free flops nearest its pins, so that the
    # ports' paths stay short and the long hops run between flops
    set pool $flops($root)
    array unset chain_start
    array unset chain_end
    if {[info exists scan_ends_at_pins] && $scan_ends_at_pins} {
        foreach chain $chains {
            foreach {end port} [list chain_start "scan_in\[$chain\]" chain_end "scan_out\[$chain\]"] {
                set box [[find_port $port] getBBox]
                set nearest ""
                set nearest_distance 0
                foreach inst $pool {
                    if {$end eq "chain_end"} {
                        set q_net [[$inst findITerm Q] getNet]
                        if {[string match $synchronizer_first_stage [$inst getName]]
                                || ($q_net ne "NULL" && [llength [$q_net getBTerms]] > 0)} {
                            continue
                        }
                    }
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
                    if {$nearest eq "" || $distance < $nearest_distance} {
                        set nearest $inst
                        set nearest_distance $distance
                    }
                }
                set ${end}($chain) $nearest
                set pool [lsearch -all -inline -exact -not $pool $nearest]
            }
        }
    }

    # Each chain takes two neighbouring columns of equal flop count, up
    # the western one and down the eastern one, so that it starts and ends
    # at the south edge under its scan pins.
    set by_x {}
    foreach inst $pool {
        lappend by_x [list $inst [lindex [$inst getLocation] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set columns [expr {2 * [llength $chains]}]
    set column_insts {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $total / $columns}]
        set last [expr {($column + 1) * $total / $columns - 1}]
        set insts {}
        foreach entry [lrange $by_x $first $last] {
            lappend insts [lindex $entry 0]
        }
        lappend column_insts $insts
    }
    unset flops($root)

    set index 0
    foreach chain $chains {
        set order [concat \
            [serpentine [lindex $column_insts [expr {2 * $index}]] 1] \
            [serpentine [lindex $column_insts [expr {2 * $index + 1}]] 0]]
        incr index
        if {[info exists chain_start($chain)]} {
            set order [concat [list $chain_start($chain)] $order [list $chain_end($chain)]]
        }

        # An over-long chain is stitched all the same and left to the floorplan check
        if {[llength $order] > $scan_max_chain_length} {
            puts "scan_stitch: chain $chain on $root has [llength $order] flops, over the limit of $scan_max_chain_length"
        }

        # No chain ends on the first stage of a synchronizer, nor on a flop
        # that drives a port already
        set position [expr {[llength $order] - 1}]
        while {$position > 0} {
            set inst [lindex $order $position]
            set q_net [[$inst findITerm Q] getNet]
            if {![string match $synchronizer_first_stage [$inst getName]]
                    && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0)} {
                break
            }
            incr position -1
        }
        if {$position != [llength $order] - 1} {
            set last [lindex $order $position]
            set order [lreplace $order $position $position]
            lappend order $last
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm $scan_data_pin] connect $previous
            set previous [output_net $inst]
        }

        # The scan output leaves its tie and takes the chain's last flop
        set scan_out [find_port "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
                set tie [[lindex [$old_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous
        puts "scan_stitch: chain $chain on $root, [llength $order] flops"
    }
}

set unstitched [array names flops]
if {[llength $unstitched] > 0} {
    error "scan flops on clocks with no chain: $unstitched"
}

save_stage
