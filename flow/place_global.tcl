# Timing-driven global placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

# The grid, judged in a fresh session: right after the grid builder's second
# pass the check reads stale shapes
check_power_grid -net VDD
check_power_grid -net VSS

# Rows kept free of logic at global placement; buffers of later repairs and
# of the clock tree may still go there
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach box $soft_blockages {
    lassign $box x_min y_min x_max y_max
    set blockage [odb::dbBlockage_create $block [expr {round($x_min * $units)}] [expr {round($y_min * $units)}] \
        [expr {round($x_max * $units)}] [expr {round($y_max * $units)}]]
    $blockage setSoft
}

global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
