# Coverage exclusions of the block, each for code that no input reaches at the built parameters

[[coverage.exclude]]
module = "upam_bist_ctrl"
text = ["default: begin"]
reason = "the sequencer's state register only takes the six codes IDLE to LEAVE, so the recovery arm for codes 6 and 7 is reached by no input"

[[coverage.exclude]]
module = "upam_gather"
text = ["high_part = shift_now"]
reason = "at LANES = 4 every group shifts the window, so shift is tied to 1 and the arm that keeps the older word serves LANES = 2 only"
