# Timing-driven global placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

# The grid, judged in a fresh session: right after the grid builder's second
# pass the check reads stale shapes
check_power_grid -net VDD
check_power_grid -net VSS

global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
