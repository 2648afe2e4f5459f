# Design repair, detailed placement and the placed timing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

set block [ord::get_db_block]

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set report [file rootname $::env(OUT_DB)]
proc report_timing {file} {
    report_worst_slack -max > $file
    report_tns >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    report_design_area >> $file
}
report_timing $report.rpt

save_stage

# Views of the placed block for the level above
if {$write_views} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    write_timing_model -library_name ${level}_slow $build/${level}_slow.lib
}

# Functional mode as sign-off times it, with scan and test inputs held at 0
set ::FREE_TEST_INPUTS 0
read_sdc $::env(SDC)
report_timing ${report}_func.rpt
report_worst_slack -max
report_tns

# Congestion estimate, kept out of the saved database
global_route -allow_congestion -verbose -congestion_report_file ${report}_congestion.rpt
