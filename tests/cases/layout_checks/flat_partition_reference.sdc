# Block constraints whose sample bus counts from a register inside a partition, a bad input for scripts/flat_timing.tcl
create_clock -name clk -period 6.25 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -reference_pin [get_pins {u_part2/u_strip_a.u_pair_accumulator.sums[0]$_DFF_P_/CLK}] -max 3.0 [get_ports {afe_data[*]}]
