# upam_part constraints, mode from SIGNOFF_MODE (func, shift or bist)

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

# Clock
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 6.25
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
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
} else {
    # Functional and BIST modes: scan off, resets through their synchronizers
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
    # Tester side of scan shift
    set_input_delay {*}$outside -max 10.0 $data_inputs
    set_input_delay {*}$outside -min 0.0 $data_inputs
    set_output_delay {*}$outside -max 10.0 [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
    # North edge. The top's 3.0 ns budget for afe_* plus about 0.3 ns of
    # wire and buffer from its pin down to ours, which sit right below it.
    set afe_inputs [get_ports {afe_data[*] afe_valid afe_frame}]
    set_input_delay {*}$outside -max 3.3 $afe_inputs
    set_input_delay {*}$outside -min 0.0 $afe_inputs

    # Inner and outer edges, south edge. Every one of these ports is
    # registered at both ends (here and in the top or the neighbor across a
    # 40 um channel), so each side gets half the period.
    set half_period [expr {$clk_period / 2.0}]
    set edge_inputs [get_ports {cmd_in_* relay_in_* status_in[*] rst_n part_id[*] test_mode scan_en scan_in[*]}]
    set_input_delay {*}$outside -max $half_period $edge_inputs
    set_input_delay {*}$outside -min 0.0 $edge_inputs
    set_output_delay {*}$outside -max $half_period [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
}
