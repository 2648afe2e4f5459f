// State of the register file that no output shows in every cycle
assign probe = {sticky, saturated, map_done, range_count, element_position};
