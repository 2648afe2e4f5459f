[options]
mode bmc
depth 12
multiclock on

[engines]
smtbmc z3

[script]
read -formal -DUPAM_LANES=4 sg13g2_slgcp_1.v upam_clock_gate.v upam_reg_file.v map_done_rules.sv
prep -top map_done_rules

[files]
sg13g2_slgcp_1.v
upam_clock_gate.v
upam_reg_file.v
map_done_rules.sv
