# Router options beyond OpenROAD's, by stage (flow/setup.tcl sources this)

# The tree builder trades skew for slack unless bounded. Skew targets are
# 0.6 ns in a partition and 0.8 ns over the block, and the banks' lead takes
# about 0.4 ns of the partition's: at 0.3 the flops alone spread 0.34 ns.
set ::tool_cts_args {-max_skew 0.15}
