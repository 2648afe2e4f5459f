`verilator_config

// Cell and memory models stay untraced, so the activity holds only the nets
// of the netlists and the bench
tracing_off -file "*cells.v"
tracing_off -file "*sg13g2_slgcp_1.v"
tracing_off -file "*RM_IHPSG13_1P_*"
