# Block settings: four hardened partitions and the top region between the inner pair

# The hardened partition, as the partition's own run wrote it
set partition_cell upam_part
set partition_build [file join [file dirname $build] upam_part]
lappend lef_files [file join $partition_build upam_part.lef]
foreach corner {slow fast} {
    set view [file join $partition_build upam_part_$corner.lib]
    if {[file exists $view]} {
        lappend ${corner}_libraries $view
    }
}

# Floorplan
# The die is 4,679.04 x 1,336.8 um (3.5:1, 6,254,939 um2), the outline that
# 62% utilization gives from the cell area at RTL freeze. From the west:
# 4.8 um, u_part0, 20.16 um, u_part1, 20.16 um, the top region, 20.16 um,
# u_part2, 20.16 um, u_part3, 4.8 um. The partitions (864.96 x 1,311.6 um,
# see upam_part.tcl) sit between strips of 9.24 um (south) and 15.96 um
# (north), and the top region takes the remaining 1,128.96 um and the full
# height. The row cutter keeps rows beside a macro only three or more at a
# time, so only the north strip, where the sample bus's port buffers go,
# keeps rows over the partitions. Each partition
# sits on the 0.48 um grid of the vertical tracks and on the 0.42 um grid of
# the horizontal ones, so its pins land on the top's tracks. Rows run
# everywhere outside the partitions: 352 of 3.78 um from 3.78 um up, 9,748
# sites wide.
set die_area {0 0 4679.04 1336.8}
set core_area {0 3.78 4679.04 1334.34}
set signal_layers Metal2-TopMetal1
set partition_y 9.24
set partition_height 1311.6
set channel_width 20.16
set top_region {1775.04 0 2904.0 1336.8}

# Map banks in the north half of the top region, pins south into the map
# logic under each: harmonic, ultraharmonic, broadband from the north, each
# with 99.82 um of logic below it, centred in the region's width on the
# 0.48 um grid. The south half and the edge strips under the region hold
# the reducer, delay generator, combs and the port logic.
set bank_height 118.78
set bank_x 1947.36
set map_strip_height 99.82
# The top bank sits 2.1 um below the partitions' top edge: level with it,
# the first row of the north strip came within 2.16 um of the bank, and its
# well broke rule NW.b1 along the bank's north edge (260 markers).
set map_bank_y0 [expr {$partition_y + $partition_height - $bank_height - 2.1}]
set map_bank_y1 [expr {$map_bank_y0 - $map_strip_height - $bank_height}]
set map_bank_y2 [expr {$map_bank_y1 - $map_strip_height - $bank_height}]

# Macros by cell, one place a copy in instance-name order: x, y, orientation
set macro_places [list \
    $partition_cell [list \
        [list 4.8 $partition_y R0] \
        [list 889.92 $partition_y R0] \
        [list 2924.16 $partition_y MY] \
        [list 3809.28 $partition_y MY]] \
    $sram_cell [list \
        [list $bank_x $map_bank_y0 R0] \
        [list $bank_x $map_bank_y1 R0] \
        [list $bank_x $map_bank_y2 R0]]]

# Rows stop 2 um short of a bank or a partition
set bank_halo 2.0
# Row pieces within this distance of a bank's pin edge are removed
set bank_pin_edge_rows_halo 4.0
set bank_blocked_layers {Metal1 Metal2 Metal3 Metal4}

# Pins
# The floorplan places every pin from flow/pins/upam_top.pins, at release
# 3.0's places. The floorplan check holds them to their edges, and the sample
# slices in line with the partition pins that they reach. Each partition's
# scan ports lie under the channel that its inner edge faces, where the
# channel's rows take their buffers a few microns from the partition's scan
# pins. The top's own chains, the map readout, the register port, clocks,
# resets and test pins lie under the top region.
set aligned_pins {
    {top afe_data afe_valid afe_frame}
}
set edge_pins {
    {bottom scan_in scan_out map_ reg_ clk rst_n test_mode scan_en}
}

# Power grid
# The chip's six taps stand 700 um apart about the die's centre, at x =
# 589.52, 1,289.52, 1,989.52, 2,689.52, 3,389.52 and 4,089.52 um on the
# centerline (y = 668.4 um). The top region takes the middle two on landing
# straps of its own. The partitions' landing straps reach the edge strips,
# where Metal5 straps join them all to the top's grid.
set landing_strap_centres {1989.52 2689.52}
set landing_strap_width 10.0
set landing_strap_spacing 3.0
set rail_width 0.44
# Metal5 pairs every 8 rows, where a partition has them every 14: the
# virus run's drop map put the block's worst drop at the south middle of
# the top region, 350 um east and west of its landing straps
set metal5_strap_width 2.4
set metal5_strap_pitch 30.24
set metal5_strap_offset 12.03
# The partition's TopMetal1 pattern, shifted so that both landing pairs
# clear the nearest straps by at least 4.16 um
set topmetal1_strap_width 2.2
# In the top region they are widened to 5 um, as far as the landing pairs
# allow: the virus run's worst drop lies at the region's south edge, 668 um
# from the taps
set region_strap_width 5.0
set region_strap_area $top_region
set topmetal1_strap_pitch 74.05
set topmetal1_strap_offset 6.96
# One pair in the middle of each channel
set channel_strap_centres {879.84 1764.96 2914.08 3799.2}
set channel_strap_spacing 4.0
set bank_strap_width 2.0
set bank_strap_pitch 20.0
set bank_strap_offset 4.0
# Edge strips: full-width straps midway between rails like the Metal5
# pattern's own, whose last VSS strap runs at 1,332.45 um. Each net's strap
# lies where the grid's TopMetal1 straps of that net reach, since the
# channels join the rest of the grid only through them.
set edge_strap_width 2.4
set edge_straps {
    {VSS 5.67}
    {VSS 1324.89} {VDD 1328.67}
}

# The top's own TopMetal1 stubs in the edge strips stay this far from the
# hardened blocks' landing strap extensions there
set edge_strip_spans [list [list 0 $partition_y] [list [expr {$partition_y + $partition_height}] [lindex $die_area 3]]]
set topmetal1_extension_clearance 3.0

# Scan: seven chains on clk and one on reg_clk
set scan_chains {{clk 16 17 18 19 20 21 22} {reg_clk 23}}
set scan_max_chain_length 1500
set scan_band_height 15.12
set synchronizer_first_stage {*stage1*}
set scan_enable_fanout_max 8

# Placement
set port_buffer_cell sg13g2_buf_4
set placement_density 0.8
# The top's logic stays in its region and the two channels beside it. The
# placer had spread it along the edge strips and the outer channels, where
# only a few rows and tracks run, and global routing overflowed there.
set region_west [expr {[lindex $top_region 0] - $channel_width}]
set region_east [expr {[lindex $top_region 2] + $channel_width}]
set soft_blockages [list \
    [list 0 0 $region_west $partition_y] \
    [list $region_east 0 [lindex $die_area 2] $partition_y] \
    [list 0 [expr {$partition_y + $partition_height}] $region_west [lindex $die_area 3]] \
    [list $region_east [expr {$partition_y + $partition_height}] [lindex $die_area 2] [lindex $die_area 3]] \
    [list 0 0 4.8 [lindex $die_area 3]] \
    [list 869.76 0 889.92 [lindex $die_area 3]] \
    [list 3789.12 0 3809.28 [lindex $die_area 3]] \
    [list 4674.24 0 [lindex $die_area 2] [lindex $die_area 3]]]

# Spare cells
# Clusters on lines of y, first x, last x and pitch: six columns over the
# south half of the region, five over the map strips between the banks,
# whose outer two fall beside the banks, two beside each of the other
# banks, and three in the north strip over the harmonic bank, where the
# tree builder puts buffers
set spare_grid {}
foreach y {98.7 288.4 478.1 667.8} {
    lappend spare_grid [list $y 1869.12 2809.92 188.16]
}
foreach y {930.45 1150.05} {
    lappend spare_grid [list $y 1850.0 2830.0 245.0]
}
foreach y [list [expr {$map_bank_y2 + $bank_height / 2}] [expr {$map_bank_y0 + $bank_height / 2}]] {
    lappend spare_grid [list $y 1850.0 2830.0 980.0]
}
lappend spare_grid {1328.67 2080.0 2600.0 260.0}
# The register port's flops get a cluster of their own clock
set spare_clock_clusters {reg_clk 1}
# The port buffers and their hold delays in the edge strips and the outer
# channels lie outside the area that the grid covers
set spare_coverage_area [list $region_west 0 $region_east [lindex $die_area 3]]
set spare_clock clk
set spare_cluster_rows 3
set spare_snap 40

# Utilization, as the architecture defines it, over the block and the top region
set utilization_target 62.0
set utilization_max 70.0
set utilization_regions [list [concat top_region $top_region]]

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks.
set cts_cluster_size 8
# Without the partitions' pins the tree is balanced to its skew bound, and
# clusters of 50 um left most leaves with four or five sinks (2,076 leaf
# buffers against 1,862 with the pins, and the top region at 70.23%). At
# 70 um the leaves fill up again, but the aligned and repaired block still
# came to 70.02%. At 100 um it came to 69.80%.
set cts_cluster_diameter 100
# Release 3.0's tree at the block is two thirds inverters (cts.tcl builds
# the tree again from these cells where the builder takes no inverter).
set cts_inverters 1
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# Port registers and macro clock pins are brought this near release 3.0's
# tree on the placement's estimate, with these cells ahead of early pins
# and at the root of an early tree
set clock_tolerance 0.015
set clock_delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set root_delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
# Release 3.0's tree came 0.08 ns earlier routed than on the placement's
# estimate, in the long nets of its trunk, and its tables at this stage
# carry that. This tree's trunk is the root delay, which routes as
# estimated, so the stage aims at release 3.0's routed arrivals.
set clock_tree_at_routed 1
# Without the partitions' pins the top's own tree reaches its flops in 1.3
# to 1.5 ns, where release 3.0's are at 3.0 ns, and each root buffer adds
# about 0.13 ns
set root_delay_max 20
# After the sizing above, port registers and macro pins are aligned again
# with the last buffers of their paths this many levels up, and late
# branches split off higher up
set clock_split_levels 4
# The banks' clock pins lead their registers, inside the 0.6 ns skew target
# of a partition. The lead is chosen on the placement's wire estimate, which
# reads it far smaller than extraction does: 0.45 ns here gave 0.74 ns
# extracted (1.09 ns of spread with the registers), 0.05 ns gives about
# 0.4 ns (0.52 ns of spread).
set bank_clock_lead 0.05
# The partitions' clock pins hang on a branch of their own from a buffer
# at the port, ahead of the root delay
set block_clock_branch sg13g2_buf_16
# The partitions' clock pins are brought within this of the latest one
set block_clock_buffer sg13g2_buf_8
# Sizes for the last of those buffers
set block_clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block_clock_tolerance 0.02
# Buffers that split a net into groups of partition pins
set block_load_buffer sg13g2_buf_4

# Repair
set setup_margin 0.05
# Hold into the banks' pins needed a margin of 0.1 ns
set hold_margin 0.1

# Routing
# Adjustments of 0.65 and 0.5 on Metal2 and Metal3 left the partition's
# global route at 1,200 overflowing edges, with only Metal5 over the banks.
set route_layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on extracted wires, scaled as sign-off reads them
set eco_setup_margin 0.1
# Sign-off's hold came 0.02 ns under the repair's margin of 0.05 ns, in
# shift at the fast corner (the reducer's inner_delay into an edge register)
set eco_hold_margin 0.08
# Port registers and macro clock pins are brought within this tolerance of
# release 3.0's routed arrivals where they can be, at both corners
set eco_clock_align 1
# Two passes, the second on the wires of the first one's reroute, after
# the root's chain has been cut to the extracted tree
set eco_clock_tolerance {0.03 0.03}
set eco_clock_levels 4
# Rounds of repair and reroute at most, while setup on sign-off's wires
# misses the goal
set eco_rounds 4
set eco_setup_goal 0.12
# Clock slews at slow, on the extracted wires, are held under the first
# limit on the nets that lead to no port register or macro, and under the
# second everywhere
set clock_slew_limit 0.145
set clock_slew_worst 0.165
# The two limits above reach only the root's chain, above the four levels
# of inverters at the top of the tree. Below them the stage after the ECO
# holds clock nets under 0.20 ns on sign-off's wires, about 129 ps at
# typical against sign-off's 150 ps, since this tree's slews are 1.55 times
# as long at slow. Walking the limits above through the inverters sized 27
# buffers, and the ECO's route over map bank 2 then no longer closed.
set clock_slew_tree_limit 0.20
# Sign-off's slow extraction has 12% more capacitance than these wires, and
# took one repair buffer's load to 309 fF against the 300 fF limit
set eco_cap_margin 12
# and took a map bank's input slew to 2.59 ns against its 2.51 ns limit at 6.25 ns
set eco_slew_margin 12
