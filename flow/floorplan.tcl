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

# Pins at release 3.0's places, from the level's pin file
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [string map {\\ {}} [$bterm getName]] $bterm
    }
}

set pin_file [file join $flow_dir pins $level.pins]
set channel [open $pin_file]
set pin_lines [split [read $channel] \n]
close $channel

foreach line $pin_lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 9} {
        error "$pin_file: unreadable line: $line"
    }
    lassign $line name use direction edge layer x y width height
    # Supply pins come from the power grid stage
    if {$use ne "signal"} {
        continue
    }
    if {![dict exists $ports $name]} {
        error "$pin_file: $name is no port of the netlist, or is listed twice"
    }
    set bterm [dict get $ports $name]
    dict unset ports $name
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
if {[dict size $ports] > 0} {
    error "$pin_file has no place for [join [dict keys $ports] {, }]"
}

set_routing_layers -signal $signal_layers

save_stage
