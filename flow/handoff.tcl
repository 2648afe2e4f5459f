# Hand-off views of a routed level: the abstract, the timing model of one corner or the constraints of one mode

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set view $::env(VIEW)
set out_view $::env(OUT_VIEW)
set_thread_count $::env(THREADS)

# Abstract
# Supply pins stay only on the landing straps under the chip's taps. The
# other landing straps (each partition has a second pair, for its mirrored
# place) go into the obstructions with the rest of TopMetal1.
if {$view eq "lef"} {
    read_db $::env(IN_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set taps {}
    set tap_file [open $::env(TAPS)]
    foreach line [split [read $tap_file] \n] {
        if {[llength $line] == 4} {
            lappend taps $line
        }
    }
    close $tap_file
    if {![llength $taps]} {
        error "no taps in $::env(TAPS)"
    }

    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            error "no supply pin $net_name in $::env(IN_DB)"
        }
        set kept 0
        set wanted 0
        foreach pin [$bterm getBPins] {
            set hits 0
            foreach tap $taps {
                lassign $tap tap_net layer x y
                if {$tap_net ne $net_name} {
                    continue
                }
                set x [expr {round($x * $dbu)}]
                set y [expr {round($y * $dbu)}]
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
                            && [$box yMin] <= $y && $y <= [$box yMax]} {
                        incr hits
                        break
                    }
                }
            }
            if {$hits > 1} {
                error "one $net_name pin holds $hits taps"
            }
            if {$hits} {
                incr kept
            } else {
                odb::dbBPin_destroy $pin
            }
        }
        foreach tap $taps {
            if {[lindex $tap 0] eq $net_name} {
                incr wanted
            }
        }
        if {$kept != $wanted} {
            error "$net_name: $kept landing straps under $wanted taps"
        }
        puts "$net_name: $kept supply pins, one under each tap"
    }

    write_abstract_lef -bloat_occupied_layers $out_view
    exit
}

if {$view ni {slow typ fast sdc}} {
    error "VIEW must be lef, slow, typ, fast or sdc, not $view"
}

# Timing model of one corner, one corner a session. It is written without
# port drivers, since the chip's own cells drive these pins.
if {$view ne "sdc"} {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
    read_db $::env(IN_DB)
    set ::env(SDC_NO_DRIVERS) 1
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(IN_SPEF)
    write_timing_model -library_name ${level}_$view $out_view
    exit
}

# Constraints of one mode as read, with every helper resolved. The wires go
# in first, so that each port budget counts from a register at the mean
# clock arrival of the extracted tree.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $out_view
