# Synthesis of one level at the slow corner (gatesyn)

set level $::env(LEVEL)
set build $::env(BUILD)
set lanes $::env(LANES)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells
# Scan flops come in after the floorplan, so synthesis maps to their plain
# twins only. Latches, three-state and hold-delay cells are left to layout or
# to the wrappers that instantiate them. The library bars its test-enabled
# clock gate, which the clock gate wrapper instantiates on purpose.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(THREADS)

# Registers stay as written, in the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "upam_top"} {
    set_reset_inputs {rst_n reg_rst_n}
} else {
    set_reset_inputs rst_n
}

# Sources
# upam_top takes the hardened partition as a black box with its RTL ports
set sources [glob rtl/common/*.v rtl/common/*.sv rtl/part/*.v rtl/part/*.sv]
set options [list -top $level -include rtl/common -define UPAM_LANES=$lanes]
if {$level eq "upam_top"} {
    lappend sources {*}[glob rtl/top/*.v rtl/top/*.sv]
    lappend options -blackbox upam_part
}
read_rtl {*}$options {*}$sources

# The netlist is flat, since kept copies of a module are built apart and
# lose time (1.2 ns in the squarers). A second run with UNITS set keeps every
# module, with logic optimized across them, only to count cells by unit.
set units [info exists ::env(UNITS)]
if {$units} {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff $::env(SDC)

# Margins for layout. Scan flops replace the plain ones after the floorplan
# and cost each path about 0.2 ns more setup, and a late derate 5% above that
# of the constraints leaves room for the wires and repairs of placement.
set_clock_uncertainty -setup 0.4 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

if {$units} {
    synthesize
} else {
    synthesize -stages $build/synth_stages
}

# Reports
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_checks -path_count 10 > $build/synth_paths.txt
report_checks -path_count 500 -format end > $build/synth_endpoints.txt
write_register_record -flat $build/synth_registers.tsv
write_netlist -flat -paths $build/synth.v
