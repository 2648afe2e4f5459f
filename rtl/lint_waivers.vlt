`verilator_config

// reg_rst_n is data to its clk synchronizer and an asynchronous clear in
// reg_clk, on purpose (see upam_reset_ctrl)
lint_off -rule SYNCASYNCNET -file "*rtl/top/upam_top.v" -match "*'reg_rst_n'*"
