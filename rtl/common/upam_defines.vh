// Time lanes per bank read, shared by both levels
`ifndef UPAM_LANES
`define UPAM_LANES 4
`endif
