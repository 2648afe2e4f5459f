# Block constraints that hold scan_en at 1 in shift, as release 2.0's did, a
# bad input for scripts/flat_timing.tcl: no path from scan_en is timed
source constraints/upam_top.sdc
set_case_analysis 1 [get_ports scan_en]
