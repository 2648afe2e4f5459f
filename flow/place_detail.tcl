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
