// Edge, inner sum and delay registers, brought out to the proof
assign probe = {west_outer_valid_edge, west_inner_valid_edge, east_inner_valid_edge, east_outer_valid_edge,
                west_outer_first_edge, west_inner_first_edge, east_inner_first_edge, east_outer_first_edge,
                inner_valid_delay, inner_first_delay,
                west_outer_edge, west_inner_edge, east_inner_edge, east_outer_edge,
                inner_sum, inner_delay};
