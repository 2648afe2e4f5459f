# upam_top constraints, mode from SIGNOFF_MODE (func, shift or bist)

if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift bist}} {
    error "SIGNOFF_MODE must be func, shift or bist, not $sdc_mode"
}

# Layout steps set FREE_TEST_INPUTS to 1 so that scan_en stays free there
# and shift paths get their hold repair in the same run. test_mode stays at
# 0 there: its reset bypass only carries resets that are held in test, and
# left free it gave false setup paths from test_mode and rst_n.
set sdc_free_test 0
if {[info exists ::FREE_TEST_INPUTS]} {
    set sdc_free_test $::FREE_TEST_INPUTS
} elseif {[info exists ::env(FREE_TEST_INPUTS)]} {
    set sdc_free_test $::env(FREE_TEST_INPUTS)
}

# Clocks. In scan test the tester drives clk and reg_clk from one timing
# set, with the same period and edges, in shift and in capture: the two
# clocks are related there and timed together (see the crossings below).
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set reg_clk_period 40.0
} else {
    set clk_period 6.25
    set reg_clk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$sdc_free_test} {
    # Layout steps: test_mode held at 0, scan_en free. Every sign-off mode
    # holds scan_en constant, so no mode times its setup paths; here they
    # would only make repair buffer scan_en for the core period across the
    # level.
    set_case_analysis 0 [get_ports test_mode]
    set_false_path -setup -from [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan test: internal resets follow their ports. The tester switches
    # scan_en between the last shift edge and the capture edge, so it stays
    # free with the shift port budget below, which times it at every scan
    # enable and times the capture cycle with test_mode at 1.
    set_case_analysis 1 [get_ports test_mode]
    # Both resets are held inactive through shift and capture, so their
    # paths through the test-mode bypass to every register carry nothing
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports reg_rst_n]
} else {
    # Functional and BIST modes: scan off, resets through their synchronizers
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set reg_scan_inputs [get_ports {scan_in[23]}]
set reg_scan_outputs [get_ports {scan_out[23]}]
set clk_inputs [get_ports {afe_data[*] afe_valid[*] afe_frame[*] map_ready test_mode scan_en scan_in[*]}]
set clk_inputs [delete_from_list $clk_inputs $reg_scan_inputs]
set clk_outputs [get_ports {map_data[*] map_valid map_last scan_out[*]}]
set clk_outputs [delete_from_list $clk_outputs $reg_scan_outputs]

if {$sdc_mode eq "shift"} {
    # Tester side of scan shift
    set_input_delay {*}$outside -max 10.0 $clk_inputs
    set_input_delay {*}$outside -min 0.0 $clk_inputs
    set_output_delay {*}$outside -max 10.0 $clk_outputs
    set_output_delay {*}$outside -min 0.0 $clk_outputs
    set_input_delay {*}$reg_outside -max 10.0 $reg_scan_inputs
    set_input_delay {*}$reg_outside -min 0.0 $reg_scan_inputs
    set_output_delay {*}$reg_outside -max 10.0 [concat $reg_outputs $reg_scan_outputs]
    set_output_delay {*}$reg_outside -min 0.0 [concat $reg_outputs $reg_scan_outputs]
} else {
    # North edge, sample bus and strobes
    set afe_inputs [get_ports {afe_data[*] afe_valid[*] afe_frame[*]}]
    set_input_delay {*}$outside -max 3.0 $afe_inputs
    set_input_delay {*}$outside -min 0.0 $afe_inputs

    # South edge, map readout
    set_input_delay {*}$outside -max 2.7 [get_ports map_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports map_ready]
    set_output_delay {*}$outside -max 2.7 [get_ports {map_data[*] map_valid map_last}]
    set_output_delay {*}$outside -min 0.0 [get_ports {map_data[*] map_valid map_last}]

    # South edge, register port outputs (its inputs are asynchronous, below)
    set_output_delay {*}$reg_outside -max 9.0 $reg_outputs
    set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

    # South edge, test ports. In these modes the scan ports carry data that
    # nothing samples, so half of each clock's period keeps them timed.
    set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
    set test_inputs [delete_from_list $test_inputs $reg_scan_inputs]
    set test_outputs [delete_from_list [get_ports {scan_out[*]}] $reg_scan_outputs]
    set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
    set_output_delay {*}$outside -max [expr {$clk_period / 2.0}] $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs
    set_input_delay {*}$reg_outside -max [expr {$reg_clk_period / 2.0}] $reg_scan_inputs
    set_input_delay {*}$reg_outside -min 0.0 $reg_scan_inputs
    set_output_delay {*}$reg_outside -max [expr {$reg_clk_period / 2.0}] $reg_scan_outputs
    set_output_delay {*}$reg_outside -min 0.0 $reg_scan_outputs
}

# Crossings between clk and reg_clk
# The two clocks are asynchronous. Every path between them ends in a
# synchronizer or in data that the handshake holds stable, so it gets one core
# period at most, without the tree latencies, and no hold check.
# In scan test the tester gives both clocks the same edges, so these paths
# are timed as any other at the shift period, setup and hold.
if {$sdc_mode ne "shift"} {
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

# In the layout steps scan_en is left free with its input delay on clk, so
# its paths into the reg_clk registers would take the crossing bound above.
# It is static in every signed-off mode, where case analysis holds it.
if {$sdc_free_test} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# Asynchronous inputs
# The register port's request goes straight into a clk synchronizer, and its
# address, data and direction are captured in clk once the synchronized
# request is seen. The host holds them stable from before the request until
# the acknowledge, so bounding all four to one core period keeps their skew
# well inside the synchronizer's two cycles. Both resets enter clk through
# two-flop synchronizers, and reg_rst_n also clears the reg_clk side of the
# handshake asynchronously (both follow their ports in test mode).
# Each input counts from its own clock's edge, with no time outside.
set reg_async_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$reg_outside 0.0 $reg_async_inputs
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set async_inputs [concat $reg_async_inputs [get_ports rst_n]]
set_max_delay 6.25 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
