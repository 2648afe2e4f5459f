# Partition settings, in the partition's own frame: outer edge west, inner edge east

# Floorplan
# The block is 4,679.04 x 1,336.8 um (3.5:1, 6.25 mm2), and a partition is
# 1,311.6 um tall between its 12.6 um edge strips. Placed cell
# area is 440,000 um2 (scan, repair and tie buffers included, clock tree not
# yet). At 62% that needs 710,000 um2 beside the four banks' 372,700 um2,
# 832 um of core over the rows, but that leaves the inner column
# only 45 um beside the banks, and the 212 placed nets that cross banks 1
# and 2 overflowed it (773 gcell edges at a 57 um column). The column sets
# the width instead: 1,799 sites (863.52 um) give it 77 um, about 160
# tracks on each of Metal2 and Metal4, and the partition comes to about 63%
# routed. Rows start on a multiple of their 3.78 um height: 345 of them
# leave 3.78 um at the south edge and 3.72 um at the north edge.
set die_area {0 0 864.96 1311.6}
set core_area {0 3.78 863.52 1307.88}
set signal_layers Metal2-Metal5

# Banks from the north: bank 0 under the input band, logic strip A, banks 1
# and 2 back to back, logic strip B, bank 3 over the south band. Each bank
# turns its pins (all on one long edge, south in R0) to its strip. The input
# band holds only the AFE input registers (about 6,700 um2 placed) in 5 rows
# and the top margin; the south band holds control, BIST and the command and
# status pins in 12 rows. Each strip holds its own packer, two banks'
# gathers, interpolators, multipliers and pin registers (about 196,000 um2
# placed) and shares the rest equally:
# (1311.6 - 4 * 118.78 - 45.36 - 26.46) / 2 = 382.33 um each.
set bank_height 118.78
set bank_width 784.48
set south_band_top 45.36
set input_band_height 26.46
set strip_height [expr {([lindex $die_area 3] - 4 * $bank_height - $south_band_top - $input_band_height) / 2.0}]
set bank3_y $south_band_top
set strip_b_y [expr {$bank3_y + $bank_height}]
set bank2_y [expr {$strip_b_y + $strip_height}]
set bank1_y [expr {$bank2_y + $bank_height}]
set strip_a_y [expr {$bank1_y + $bank_height}]
set bank0_y [expr {$strip_a_y + $strip_height}]

# Macros by cell, one place a copy in instance-name order: x, y, orientation
set macro_places [list $sram_cell [list \
    [list 0 $bank0_y R0] \
    [list 0 $bank1_y MX] \
    [list 0 $bank2_y R0] \
    [list 0 $bank3_y MX]]]

# Rows stop 2 um short of a bank, which leaves the macro pins room for their vias
set bank_halo 2.0
# Row pieces within this distance of a bank's pin edge are removed
set bank_pin_edge_rows_halo 4.0

# Metal1 to Metal4 are closed over the banks, so only Metal5 crosses them
set bank_blocked_layers {Metal1 Metal2 Metal3 Metal4}

# Pins
# The floorplan places every pin from flow/pins/upam_part.pins, at release
# 3.0's places. The floorplan check holds them to their edges. Each outer pin
# sits at the height of its inner twin, so the wires to the neighbour run
# straight across the channel. The partial sums and their relay use strip B,
# whose rows run the full width, and commands and status the south band. The
# scan pairs sit on the inner edge just above the south band, facing the
# channel whose rows hold the block's scan port buffers.
set twin_edges {right left}
set twin_groups {{sum_out_ relay_in_} {cmd_in_ cmd_out_} {status_out status_in}}
set edge_pins {
    {top afe_data afe_valid afe_frame}
    {right relay_out_ scan_in scan_out}
    {bottom clk rst_n part_id test_mode scan_en}
}
set aligned_pins {}

# Power grid
# Each copy of the partition is fed at one chip tap. The taps stand 700 um
# apart about the block's centre (x = 589.52, 1,289.52, 2,689.52 and
# 3,389.52 um for the partitions), which puts them 399.6 um from the outer
# edge in the inner pair and 584.72 um in the outer pair. Both places get a
# pair of 10 um landing straps, centred on the tap, as supply pins.
set landing_strap_centres {399.6 584.72}
set landing_strap_width 10.0
set landing_strap_spacing 3.0
set rail_width 0.44
# Metal5 straps run midway between two rails, clear of the rails' via
# stacks: a pair every 14 rows, the first 3.5 rows up.
set metal5_strap_width 2.4
set metal5_strap_pitch 52.92
set metal5_strap_offset 12.03
# TopMetal1 straps alternate VDD and VSS every 37.025 um, so that each
# landing pair sits midway between two of them: the taps lie 185.12 um
# apart, five half-pitches, and the nearest straps run 18.5 um either side
# of a tap.
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 74.05
set topmetal1_strap_offset 10.84
# The single tap's current reaches the far corners on TopMetal1, which the
# partition leaves free of signals: the pattern's straps are drawn 10 um
# wide over the whole core, which still clears each landing pair by 2 um
# (the layer's spacing is 1.64 um).
set region_strap_width 10.0
set region_strap_area $core_area
# A Metal5 pair every 20 um over a bank crosses its VDD! pins (the 38.8 um at
# the pin edge) and its VDDARRAY! pins (the rest) in either orientation.
set channel_strap_centres {}
set channel_strap_spacing 4.0
set bank_strap_width 2.0
set bank_strap_pitch 20.0
set bank_strap_offset 4.0
# The block draws the edge straps
set edge_straps {}
set edge_strip_spans {}
set topmetal1_extension_clearance 3.0

# Scan
set scan_chains {{clk 0 1 2 3}}
set scan_max_chain_length 1500
# Chains run along bands of this height, alternating direction
set scan_band_height 15.12
set synchronizer_first_stage {*stage1*}
set scan_enable_fanout_max 8
set scan_ends_at_pins 1

# Placement
set port_buffer_cell sg13g2_buf_4
# No placement regions: the placer closes a region's rows to every cell
# outside its group, repair and tree buffers included. The banks' pins,
# which face their own strip, keep each strip's logic beside its banks.
set placement_density 0.75
# The inner column beside banks 1 and 2 is the only north-south way past
# them, so its rows are kept free of logic at global placement. With logic
# there the column's global route overflowed by 2,852 tracks at 6.25 ns.
set soft_blockages [list [list [expr {$bank_width + $bank_halo}] $bank2_y [lindex $core_area 2] \
    [expr {$bank1_y + $bank_height}]]]

# The strips' rows (y from, y to), and the x beyond which the inner column
# joins them
set strip_spans [dict create a [list $strip_a_y $bank0_y] b [list $strip_b_y $bank2_y]]
set bank_bands_right [expr {$bank_width + $bank_halo}]

# Spare cells
# Clusters on lines of y, first x, last x and pitch: two lines in each strip
# and one in each band, at the quarters of the width, and one beside each
# bank in the inner column
set spare_columns_pitch [expr {[lindex $die_area 2] / 4}]
set spare_first_column [expr {$spare_columns_pitch / 2}]
set spare_last_column [expr {$spare_first_column + 3 * $spare_columns_pitch}]
set spare_inner_column [expr {([lindex $core_area 2] + $bank_width + $bank_halo) / 2}]
set spare_grid {}
foreach y [list \
        [expr {$south_band_top / 2}] \
        [expr {$strip_b_y + $strip_height / 4}] [expr {$strip_b_y + 3 * $strip_height / 4}] \
        [expr {$strip_a_y + $strip_height / 4}] [expr {$strip_a_y + 3 * $strip_height / 4}] \
        [expr {$bank0_y + $bank_height + $input_band_height / 2}]] {
    lappend spare_grid [list $y $spare_first_column $spare_last_column $spare_columns_pitch]
}
foreach y [list [expr {$bank3_y + $bank_height / 2}] $bank1_y [expr {$bank0_y + $bank_height / 2}]] {
    lappend spare_grid [list $y $spare_inner_column $spare_inner_column $spare_columns_pitch]
}
set spare_clock clk
set spare_cluster_rows 3
set spare_snap 40

# Utilization, as the architecture defines it, over the core and the regions listed
set utilization_target 62.0
set utilization_max 70.0
set utilization_regions {}

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks.
set cts_cluster_size 8
set cts_cluster_diameter 50
# Release 3.0's tree in the partition is of buffers alone (cts.tcl builds
# the tree again from these where the builder takes inverters).
set cts_inverters 0
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Port registers and macro clock pins are brought this near release 3.0's
# tree on the placement's estimate, with these cells ahead of early pins
# and at the root of an early tree
set clock_tolerance 0.015
set clock_delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set root_delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A root delay is taken out again where it leaves the flops' mean later
# than the target by more than this and farther from it than without. The
# smallest adds about 0.09 ns, far more than the gated tree lacks, and left
# every register that much late.
set root_delay_overshoot 0.015
# The clock gates of port registers stay at the middle of their flops while
# the tree is built
set hold_port_register_gates 1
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

# Repair
set setup_margin 0.05
# Hold into the banks' pins needed a margin of 0.1 ns
set hold_margin 0.1

# Routing
# Adjustments of 0.65 and 0.5 on Metal2 and Metal3 left the partition's
# global route at 1,200 overflowing edges, with only Metal5 over the banks.
set route_layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on extracted wires, scaled as sign-off reads them. The setup
# margin is kept from release 3.1, where the finish stage's port budgets
# counted from another register than sign-off's and read up to 0.09 ns
# less on the AFE inputs. The finish now reads the constraints on the same
# wires as sign-off, so the margin is larger than that cause needs.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
# The flops' mean and root delay are brought to release 3.0's routed
# arrivals on extracted wires at both corners. The port registers and macro
# pins keep the tree stage's alignment: on sign-off's wires, aligning them
# here in one to four passes (each on the wires of the last one's reroute,
# the last two to 0.035 ns) took the partition to 81.39 to 81.78 mW against
# the target of 81.27 mW, for 10 to 67 rows still beyond 0.05 ns at slow.
set eco_clock_align 1
set eco_clock_pins 0
set eco_clock_tolerance {0.03}
set eco_clock_levels 4
# A late pin alone behind a buffer may drop the buffer, and in this stage
# a pin that no size, split or delay brings in may move to a nearby net of
# its branch. Moves at the tree stage, on the placement's estimate alone,
# left 154 pins beyond 0.05 ns at the first routing against 90 without.
set clock_split_bypass 1
set eco_clock_moves 1
# Clock slews at slow, on the extracted wires, are held under the first
# limit on the nets that lead to no port register or macro, and under the
# second everywhere. Release 3.0's worst was 0.174 ns.
set clock_slew_limit 0.145
set clock_slew_worst 0.165
# The partition's loads and slews stayed inside their limits at sign-off
set eco_cap_margin 0
set eco_slew_margin 0
