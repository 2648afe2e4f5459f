# Block constraints that hold one spare gate's test enable at 0 in shift, a
# bad input for scripts/flat_timing.tcl: the cluster's two flops get no clock
source constraints/upam_top.sdc
set_case_analysis 0 [get_pins spare_00_slgcp_1_0/SCE]
