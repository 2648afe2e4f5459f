# ECO 2, STATUS bit 15 map_done, as a metal-only change on the routed block
# of release 2.0: pins of spare cluster 13 and of three cells of the 2.0
# netlist move from their nets to the ones named here. Each row gives the
# instance, the pin, the net that 2.0's database must show on it (the stage
# stops if it doesn't) and the net that the pin joins. Nets that 2.0 lacks
# are created. doc/plan.rst (ECO 2) derives every row.
set eco_new_nets {eco2_map_done eco2_clear_n eco2_next_n eco2_next eco2_read15_n}
set eco_pins {
    spare_13_sdfrbpq_1_0                 D    spare_13_low_1                  eco2_next
    spare_13_sdfrbpq_1_0                 Q    {}                              eco2_map_done
    spare_13_sdfrbpq_1_0                 SCD  spare_13_low_0                  {u_reducer.west_outer_edge\[79\]}
    {u_reducer.west_outer_edge[85]$_DFF_P_} SCD {u_reducer.west_outer_edge\[79\]} eco2_map_done
    spare_13_nand2_1_0                   A    spare_13_low_1                  net7939
    spare_13_nand2_1_0                   B    spare_13_low_2                  {u_reg_port.access_wdata\[15\]}
    spare_13_nand2_1_0                   Y    {}                              eco2_clear_n
    spare_13_a21oi_1_0                   A1   spare_13_low_2                  eco2_map_done
    spare_13_a21oi_1_0                   A2   spare_13_low_3                  eco2_clear_n
    spare_13_a21oi_1_0                   B1   spare_13_low_4                  {u_map_banks.map_written}
    spare_13_a21oi_1_0                   Y    {}                              eco2_next_n
    spare_13_nor2_1_0                    A    spare_13_low_4                  net8651
    spare_13_nor2_1_0                    B    spare_13_low_0                  eco2_next_n
    spare_13_nor2_1_0                    Y    {}                              eco2_next
    spare_13_a22oi_1_0                   A1   spare_13_low_4                  _01592_
    spare_13_a22oi_1_0                   A2   spare_13_low_3                  _02399_
    spare_13_a22oi_1_0                   B1   spare_13_low_1                  net7855
    spare_13_a22oi_1_0                   B2   spare_13_low_2                  eco2_map_done
    spare_13_a22oi_1_0                   Y    {}                              eco2_read15_n
    _31210_                              A    _02400_                         eco2_read15_n
}
