# Floorplan: die, rows, tracks, macros, pins and routing layers

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set_thread_count $::env(THREADS)
foreach lef $lef_files {
    read_lef $lef
}
foreach library $slow_libraries {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die, core and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' grid: 0.48 um columns and 0.42 um rows of pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Macros, each cell's copies in instance-name order
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

foreach {master places} $macro_places {
    set instances [instances_of $master]
    if {[llength $instances] != [llength $places]} {
        error "found [llength $instances] instances of $master, the floorplan has [llength $places]"
    }
    foreach instance $instances place $places {
        lassign $place x y orientation
        place_macro -macro_name $instance -location [list $x $y] -orientation $orientation -exact
        [$block findInst $instance] setPlacementStatus FIRM
    }
}

cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Row pieces beside a bank's pin edge stop further short. At 2 um, the well
# of the row next to that edge came within 1.8 um of the bank's own well
# (rule NW.b1, one place a bank).
set units [$block getDbUnitsPerMicron]
set pin_edge_rows [expr {round($bank_pin_edge_rows_halo * $units)}]
foreach bank [instances_of $sram_cell] {
    set instance [$block findInst $bank]
    set box [$instance getBBox]
    if {[$instance getOrient] in {R0 MY}} {
        set band [list [expr {[$box yMin] - $pin_edge_rows}] [$box yMin]]
    } else {
        set band [list [$box yMax] [expr {[$box yMax] + $pin_edge_rows}]]
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [lindex $band 0] || [$row_box yMin] >= [lindex $band 1]} {
            continue
        }
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        odb::dbRow_destroy $row
    }
}

# No wire below Metal5 over a bank. The bank's pins are 0.26 um deep at its
# pin edge, so the blockage stops 1 um short of that edge: over it, a via
# onto a pin would touch the blockage and the router counts a short.
set pin_edge_clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach bank [instances_of $sram_cell] {
    set instance [$block findInst $bank]
    set box [$instance getBBox]
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {[$instance getOrient] in {R0 MY}} {
        incr y_min $pin_edge_clearance
    } else {
        incr y_max -$pin_edge_clearance
    }
    foreach layer_name $bank_blocked_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer [$box xMin] $y_min [$box xMax] $y_max
    }
}

# Pins
# Ports whose names start with a prefix, in bit order. Escaped names of
# split buses compare as their plain form.
proc ports_matching {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set plain [string map {\\ {}} $name]
        if {[string first $prefix $plain] == 0} {
            lappend names [list $plain $name]
        }
    }
    set ports {}
    foreach entry [lsort -dictionary -index 0 $names] {
        lappend ports [lindex $entry 1]
    }
    return $ports
}

proc pin_layer {edge} {
    if {$edge eq "left" || $edge eq "right"} {
        return $::pin_layer_horizontal
    }
    return $::pin_layer_vertical
}

proc edge_location {edge position} {
    lassign $::die_area x0 y0 x1 y1
    switch $edge {
        left   { return [list $x0 $position] }
        right  { return [list $x1 $position] }
        bottom { return [list $position $y0] }
        top    { return [list $position $y1] }
    }
}

# Spreads ports evenly over a stretch of one edge, on the cells' track grid
proc place_on_edge {ports edge from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    if {$edge eq "left" || $edge eq "right"} {
        set pitch 0.42
    } else {
        set pitch 0.48
    }
    set step [expr {max($pitch, floor(double($to - $from) / $count / $pitch) * $pitch)}]
    set position [expr {round(($from + ($to - $from - ($count - 1) * $step) / 2.0) / $pitch) * $pitch}]
    foreach port $ports {
        place_pin -pin_name $port -layer [pin_layer $edge] \
            -location [edge_location $edge $position] -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

lassign $twin_edges inner_edge outer_edge
foreach group $twin_groups {
    lassign $group inner_prefix outer_prefix from to
    set inner_ports [ports_matching $inner_prefix]
    set outer_ports {}
    foreach port $inner_ports {
        set plain [string map {\\ {}} $port]
        set twin $outer_prefix[string range $plain [string length $inner_prefix] end]
        set outer_port [lindex [ports_matching $twin] 0]
        if {$outer_port eq ""} {
            error "$port has no twin $twin"
        }
        lappend outer_ports $outer_port
    }
    place_on_edge $inner_ports $inner_edge $from $to
    place_on_edge $outer_ports $outer_edge $from $to
}

foreach group $spread_pins {
    set ports {}
    foreach prefix [lrange $group 3 end] {
        lappend ports {*}[ports_matching $prefix]
    }
    place_on_edge $ports {*}[lrange $group 0 2]
}

# Ports wired straight to a macro pin sit on their edge in line with it
foreach group $aligned_pins {
    set edge [lindex $group 0]
    foreach prefix [lrange $group 1 end] {
        foreach port [ports_matching $prefix] {
            set net [[$block findBTerm $port] getNet]
            set iterm [lindex [$net getITerms] 0]
            set box [$iterm getBBox]
            if {$edge eq "left" || $edge eq "right"} {
                set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            } else {
                set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
            place_pin -pin_name $port -layer [pin_layer $edge] \
                -location [edge_location $edge $position] -force_to_die_boundary
        }
    }
}

set free_ports {}
foreach prefix [lrange $free_pins 1 end] {
    lappend free_ports {*}[ports_matching $prefix]
}
set_io_pin_constraint -pin_names $free_ports -region [lindex $free_pins 0]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

set_routing_layers -signal $signal_layers

save_stage
