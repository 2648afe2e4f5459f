# Hand-off views read back as chip integration reads them, one step a session

set step $::env(STEP)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc finish {summary} {
    if {[llength $::failures]} {
        puts "READBACK FAIL $::step: [llength $::failures] problems"
        exit 1
    }
    puts "READBACK PASS $::step: $summary"
    exit 0
}

# Reads a file with a command, or stops the step with the reason
proc read_or_stop {command path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        finish ""
    }
    if {[catch {{*}$command $path} message]} {
        fail "$path: $message"
        finish ""
    }
    puts "read $path"
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Abstract and timing models
# The abstract must show every signal pin on the outline, the supply pins
# under the taps on the supply layer and nothing on the layers above it,
# which the chip keeps. Each corner's model must hold the abstract's pins
# with the same directions, and clock, setup, hold and output arcs.
if {$step eq "views"} {
    set cell_name $::env(CELL)
    read_or_stop read_lef $::env(TECH_LEF)
    read_or_stop read_lef $::env(LEF)
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
        fail "$::env(LEF) has no MACRO $cell_name"
        finish ""
    }
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$master getType] ne "BLOCK"} {
        fail "$cell_name is of class [$master getType], not BLOCK"
    }

    # Taps, one a line: net, layer, x and y in microns
    set tap_file [open $::env(TAPS)]
    set taps [split [string trim [read $tap_file]] \n]
    close $tap_file
    set supply_layer [$tech findLayer [lindex $taps 0 1]]
    if {$supply_layer eq "NULL"} {
        fail "no supply layer in $::env(TAPS)"
        finish ""
    }
    set chip_layers $::env(CHIP_LAYERS)

    # Pins, by edge and layer
    set pins_out [open $::env(PINS_OUT) w]
    puts $pins_out "pin\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1"
    set edges {}
    set directions {}
    set supply_ports {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set use [$mterm getSigType]
        dict set directions $name [string tolower [$mterm getIoType]]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                incr shapes
                puts $pins_out [join [list $name [$mterm getIoType] $use $layer [microns [$shape xMin]] [microns [$shape yMin]] \
                    [microns [$shape xMax]] [microns [$shape yMax]]] \t]
                if {$layer in $chip_layers} {
                    fail "pin $name has a shape on $layer, which the chip keeps"
                }
                if {$use in {POWER GROUND}} {
                    dict lappend supply_ports $name [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                if {[$shape yMax] == $height} {
                    set edge north
                } elseif {[$shape yMin] == 0} {
                    set edge south
                } elseif {[$shape xMin] == 0} {
                    set edge west
                } elseif {[$shape xMax] == $width} {
                    set edge east
                } else {
                    fail "pin $name is inside the outline, not on its edge"
                    set edge inside
                }
                dict incr edges "$edge $layer"
            }
        }
        if {!$shapes} {
            fail "pin $name has no shape"
        }
    }
    close $pins_out
    puts "  MACRO $cell_name [microns $width] x [microns $height] um, [dict size $directions] pins"
    foreach key [lsort [dict keys $edges]] {
        puts "  [format %-6s [lindex $key 0]] [format %-9s [lindex $key 1]] [dict get $edges $key] pin shapes"
    }

    # Supply pins, each under exactly one tap of its net
    foreach tap $taps {
        lassign $tap net layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set hits 0
        if {[dict exists $supply_ports $net]} {
            foreach port [dict get $supply_ports $net] {
                lassign $port port_layer x0 y0 x1 y1
                if {$port_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                    incr hits
                }
            }
        }
        if {$hits != 1} {
            fail "$net tap at ([microns $x], [microns $y]) um lies on $hits supply pins"
        }
    }
    foreach net [dict keys $supply_ports] {
        set ports [dict get $supply_ports $net]
        set wanted [llength [lsearch -all -index 0 $taps $net]]
        if {[llength $ports] != $wanted} {
            fail "$net has [llength $ports] supply pin shapes for $wanted taps"
        }
        foreach port $ports {
            if {[lindex $port 0] ne [$supply_layer getName]} {
                fail "$net has a supply pin on [lindex $port 0]"
            }
        }
        puts "  $net [llength $ports] supply pins on [$supply_layer getName], one under each of its $wanted taps"
    }
    foreach net [lsort -unique [lmap tap $taps {lindex $tap 0}]] {
        if {![dict exists $supply_ports $net]} {
            fail "no supply pin $net"
        }
    }

    # Obstructions
    set blocked {}
    foreach shape [$master getObstructions] {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $chip_layers} {
            fail "obstruction on $layer, which the chip keeps"
        }
        if {$layer ni $blocked} {
            lappend blocked $layer
        }
    }
    if {![llength $blocked]} {
        fail "no obstruction"
    }
    puts "  obstructions on [join $blocked {, }], none on [join $chip_layers {, }]"

    # Timing models, one a corner
    set arc_counts {}
    foreach path $::env(LIBERTY) {
        read_or_stop read_liberty $path
        set library [file rootname [file tail $path]]
        set cell [lindex [get_lib_cells -quiet $library/$cell_name] 0]
        if {$cell eq ""} {
            fail "$path has no cell $cell_name in library $library"
            continue
        }
        set ports {}
        foreach port [get_lib_pins -of_objects $cell] {
            if {![$port is_bus]} {
                dict set ports [get_name $port] [get_property $port direction]
            }
        }
        foreach name [dict keys $directions] {
            set direction [dict get $directions $name]
            if {[dict exists $supply_ports $name]} {
                continue
            }
            if {![dict exists $ports $name]} {
                fail "$path lacks pin $name"
            } elseif {[dict get $ports $name] ne $direction} {
                fail "$path has $name as [dict get $ports $name], the abstract as $direction"
            }
        }
        foreach name [dict keys $ports] {
            if {![dict exists $directions $name]} {
                fail "$path has pin $name, which the abstract lacks"
            }
        }
        set clocks {}
        foreach port [get_lib_pins -of_objects $cell] {
            if {[get_property $port is_register_clock]} {
                lappend clocks [get_name $port]
            }
        }
        set roles {}
        foreach arc_set [$cell timing_arc_sets] {
            dict incr roles [$arc_set role]
        }
        foreach role {setup hold {Reg Clk to Q}} {
            if {![dict exists $roles $role]} {
                fail "$path has no $role arc"
            }
        }
        if {![llength $clocks]} {
            fail "$path has no clock pin"
        }
        puts "  $library: [dict size $ports] pins, clocks [join $clocks {, }], [llength [$cell timing_arc_sets]] arc sets\
            (setup [dict get $roles setup], hold [dict get $roles hold], clock to output [dict get $roles {Reg Clk to Q}])"
        lappend arc_counts [list $library $roles]
    }

    # Every corner's model holds the same arcs
    set first [lindex $arc_counts 0]
    foreach other [lrange $arc_counts 1 end] {
        if {[lindex $other 1] ne [lindex $first 1]} {
            fail "[lindex $other 0] has other arcs than [lindex $first 0]"
        }
    }
    finish "$cell_name abstract and [llength $arc_counts] timing models"
}

# Netlist with supplies, linked on the cells' and blocks' abstracts. Every
# supply pin of every instance must reach a port of the level, and no net
# may join power and ground pins.
if {$step eq "netlists"} {
    foreach path $::env(LEFS) {
        read_or_stop read_lef $path
    }
    read_or_stop read_verilog $::env(NETLIST)
    if {[catch {link_design $::env(CELL)} message]} {
        fail "$::env(NETLIST): $message"
        finish ""
    }
    set block [ord::get_db_block]
    set open 0
    set supplies {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![llength [$net getBTerms]]} {
                incr open
                continue
            }
            dict incr supplies "[$net getName] $type"
        }
    }
    if {$open} {
        fail "$::env(NETLIST): $open supply pins of instances reach no port"
    }
    set nets [lsort -unique [lmap key [dict keys $supplies] {lindex $key 0}]]
    if {[llength $nets] != [dict size $supplies]} {
        fail "$::env(NETLIST): a net joins power and ground pins: $supplies"
    }
    puts "  $::env(CELL): [llength [$block getInsts]] instances;\
        [join [lmap {key count} $supplies {format "%s %s pins on %s" $count [string tolower [lindex $key 1]] [lindex $key 0]}] {, }]"
    finish "$::env(CELL) netlist with supplies"
}

# Timing of one level, one corner and one mode: netlist, wires and
# constraints as handed off, the partition by its own model
if {$step eq "timing"} {
    foreach path $::env(LIBERTY) {
        read_or_stop read_liberty $path
    }
    read_or_stop read_verilog $::env(NETLIST)
    if {[catch {link_design -no_black_boxes $::env(CELL)} message]} {
        fail "$::env(NETLIST): $message"
        finish ""
    }
    read_or_stop read_spef $::env(SPEF)
    read_or_stop read_sdc $::env(SDC)

    # Ports against the abstract's pins
    if {[info exists ::env(PINS)]} {
        set pins_file [open $::env(PINS)]
        set pins {}
        foreach line [lrange [split [read $pins_file] \n] 1 end] {
            lassign [split $line \t] name direction use
            if {$use eq "SIGNAL"} {
                dict set pins $name [string tolower $direction]
            }
        }
        close $pins_file
        set ports {}
        foreach port [get_ports *] {
            dict set ports [get_full_name $port] [get_property $port direction]
        }
        foreach name [lsort -unique [concat [dict keys $pins] [dict keys $ports]]] {
            if {![dict exists $ports $name] || ![dict exists $pins $name]} {
                fail "$name is a port of only one of the netlist and the abstract"
            } elseif {[dict get $ports $name] ne [dict get $pins $name]} {
                fail "$name is [dict get $ports $name] in the netlist, [dict get $pins $name] in the abstract"
            }
        }
        puts "  [dict size $ports] ports, as in the abstract"
    }

    # Every loaded net annotated
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count drivers partial]} {
        fail "parasitic annotation not reported"
    } else {
        set loaded 0
        foreach driver [split [string trim $drivers] \n] {
            set object [get_pins -quiet [string trim $driver]]
            if {![llength $object]} {
                set object [get_ports -quiet [string trim $driver]]
            }
            set net [get_nets -quiet -of_objects $object]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            }
        }
        if {$loaded + $partial} {
            fail "$loaded loaded drivers without wires, $partial partly without"
        }
    }

    # Constraints that reach every endpoint
    sta::with_output_to_variable issues {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    if {[string trim $issues] ne ""} {
        fail "check_setup: [lindex [split [string trim $issues] \n] 0]"
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
        fail "no timed path"
    }
    puts [format "  %s %s %s: [llength [get_cells *]] cells, setup WNS %.3f ns, hold WNS %.3f ns" \
        $::env(CELL) $::env(CORNER) $::env(MODE) [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    finish "$::env(CELL) at $::env(CORNER) in $::env(MODE)"
}

fail "STEP must be views, netlists or timing, not $step"
finish ""
