# Design repair, detailed placement and the placed timing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

set block [ord::get_db_block]

# Every port gets a buffer of its own. The port buffering leaves out the
# inputs that case analysis holds here, so the test inputs get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${port}_port
}

estimate_parasitics -placement

# scan_en and test_mode are held by case analysis here, so only their
# fanout and slew are repaired, with the ports' nets included
repair_design -case_ports

# Later setup repair removed a port's buffer, so each port's own buffer is
# now held, as sized here
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && [string match *buf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
# A cell that the placer left on one side of banks 1 and 2, while most of
# its nets reach only the other side, is moved there. The placer measures
# a wire straight across the banks, but it must go round them through the
# inner column: a bank input's driver left in strip A gave it 360 fF of wire
# and made the sample feeding it cross the column twice.
proc strip_side {x y} {
    if {$x > $::bank_bands_right} {
        return column
    }
    foreach side {a b} {
        lassign [dict get $::strip_spans $side] low high
        if {$y >= $low && $y <= $high} {
            return $side
        }
    }
    return band
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / $::units}] [expr {[$box yCenter] / $::units}]]
}

proc move_across_banks {} {
    set moved 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"
                || [string first $::spare_prefix [$inst getName]] == 0} {
            continue
        }
        set side [strip_side {*}[center $inst]]
        if {$side ni {a b}} {
            continue
        }
        set other [expr {$side eq "a" ? "b" : "a"}]
        set votes [dict create a 0 b 0]
        set x 0.0
        set y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                continue
            }
            set sides {}
            set places {}
            foreach pin [$net getITerms] {
                if {[$pin getInst] eq $inst} {
                    continue
                }
                set place [center [$pin getInst]]
                dict set sides [strip_side {*}$place] 1
                lappend places $place
            }
            if {[dict size $sides] != 1 || [lindex [dict keys $sides] 0] ni {a b}} {
                continue
            }
            set net_side [lindex [dict keys $sides] 0]
            dict incr votes $net_side
            if {$net_side eq $other} {
                foreach place $places {
                    set x [expr {$x + [lindex $place 0]}]
                    set y [expr {$y + [lindex $place 1]}]
                    incr pins
                }
            }
        }
        if {[dict get $votes $other] <= [dict get $votes $side]} {
            continue
        }
        lassign [dict get $::strip_spans $other] low high
        set target_y [expr {min(max($y / $pins, $low + 2.0), $high - 6.0)}]
        $inst setLocation [expr {round($x / $pins * $::units)}] [expr {round($target_y * $::units)}]
        incr moved
    }
    return $moved
}

if {[info exists strip_spans]} {
    set units [$block getDbUnitsPerMicron]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set moved [move_across_banks]
        puts "strip sides: pass $pass moved $moved cells to the strip that most of their nets reach"
        if {!$moved} {
            break
        }
    }
}

detailed_placement
improve_placement
check_placement -verbose

# Placed timing in functional mode, at the slow corner
estimate_parasitics -placement
set report [file rootname $::env(OUT_DB)]
report_worst_slack -max > $report.rpt
report_tns >> $report.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report.rpt
report_design_area >> $report.rpt
report_worst_slack -max
report_tns

save_stage

# Congestion estimate, kept out of the saved database
global_route -allow_congestion -verbose -congestion_report_file ${report}_congestion.rpt
