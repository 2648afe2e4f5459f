# Block constraints whose partitions' scan inputs arrive late, a bad input for scripts/flat_timing.tcl
source constraints/upam_top.sdc
set_input_delay -clock clk -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
