# Block constraints without the register port clock, a bad input for scripts/flat_timing.tcl
create_clock -name clk -period 6.25 [get_ports clk]
set_input_delay -clock clk -max 3.0 [get_ports {afe_data[*] afe_valid[*] afe_frame[*]}]
