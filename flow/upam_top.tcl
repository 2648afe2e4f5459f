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
# The slot is 6.5 mm2 at 3.5:1, so the die is at most 1,362.7 um tall. We
# take 1,362 x 4,767 um (6.49 mm2): 25.2 um strips north and south leave
# the partitions and the top region 1,311.6 um. From the west: 20.16 um,
# u_part0, 39.84 um, u_part1, 39.84 um, the top region, 39.84 um, u_part2,
# 39.84 um, u_part3, 20.28 um. The partitions (864.96 um, see
# upam_part.tcl) take 3,459.84 um, the ends and channels 199.8 um, and the
# top region the remaining 1,107.36 um. Each partition sits on the 0.48 um
# grid of the vertical tracks and on the 0.42 um grid of the horizontal
# ones, so its pins land on the top's tracks. Rows run everywhere outside
# the partitions: 359 of 3.78 um from 3.78 um up, 9,931 sites wide.
set die_area {0 0 4767 1362}
set core_area {0 3.78 4766.88 1360.8}
set signal_layers Metal2-TopMetal1
set partition_y 25.2
set partition_height 1311.6
set top_region [list 1829.76 $partition_y 2937.12 [expr {$partition_y + $partition_height}]]

# Map banks in the north half of the top region, pins south into the map
# logic under each: harmonic, ultraharmonic, broadband from the north, each
# with (655.8 - 3 * 118.78) / 3 = 99.82 um of logic below it, centred in
# the region's width on the 0.48 um grid.
set bank_height 118.78
set bank_x 1991.04
set map_strip_height 99.82
set map_bank_y0 [expr {$partition_y + $partition_height - $bank_height}]
set map_bank_y1 [expr {$map_bank_y0 - $map_strip_height - $bank_height}]
set map_bank_y2 [expr {$map_bank_y1 - $map_strip_height - $bank_height}]

# Macros by cell, one place a copy in instance-name order: x, y, orientation
set macro_places [list \
    $partition_cell [list \
        [list 20.16 $partition_y R0] \
        [list 924.96 $partition_y R0] \
        [list 2976.96 $partition_y MY] \
        [list 3881.76 $partition_y MY]] \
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
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Ports wired straight to a partition sit in line with its pin: the sample
# slices above their partitions, each partition's scan chains below it
set aligned_pins {
    {top afe_data afe_valid afe_frame}
}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend aligned_pins [list bottom "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# The top's own chains, 16 to 23, in pairs along the top region's south edge
set spread_pins {}
for {set chain 16} {$chain < 24} {incr chain} {
    set centre [expr {[lindex $top_region 0] + 60 + ($chain - 16) * 100}]
    lappend spread_pins [list bottom [expr {$centre - 4}] [expr {$centre + 4}] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Map readout, register port, clocks, resets and test pins under the top region
set free_pins [list bottom:[lindex $top_region 0]-[lindex $top_region 2] \
    map_ reg_ clk rst_n test_mode scan_en]
set twin_edges {}
set twin_groups {}

# Power grid
# The top region takes the chip taps at x = 2,033.5 and 2,733.5 um on
# landing straps of its own. The partitions' landing straps reach the edge strips,
# where Metal5 straps join them all to the top's grid.
set landing_strap_centres {2033.5 2733.5}
set landing_strap_width 10.0
set landing_strap_spacing 3.0
set rail_width 0.44
set metal5_strap_width 2.4
set metal5_strap_pitch 52.92
set metal5_strap_offset 12.03
# The partition's TopMetal1 pattern, shifted so that straps run 20.5 um
# either side of the tap at 2,033.5 um and 17 to 24 um either side of the
# one at 2,733.5 um
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 81.92
set topmetal1_strap_offset 6.0
set bank_strap_width 2.0
set bank_strap_pitch 20.0
set bank_strap_offset 4.0
# Edge strips: beside the full-width VDD strap of the Metal5 pattern in each
# strip, three more straps, midway between rails like the pattern's own
set edge_strap_width 2.4
set edge_straps {
    {VDD 5.67} {VSS 9.45} {VSS 13.23}
    {VSS 1347.57} {VSS 1355.13} {VDD 1358.91}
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
# placer had spread it along the 25 um edge strips and the outer channels,
# where only a few rows and tracks run, and global routing overflowed there.
set region_west [expr {[lindex $top_region 0] - 39.84}]
set region_east [expr {[lindex $top_region 2] + 39.84}]
set soft_blockages [list \
    [list 0 0 $region_west $partition_y] \
    [list $region_east 0 [lindex $die_area 2] $partition_y] \
    [list 0 [expr {$partition_y + $partition_height}] $region_west [lindex $die_area 3]] \
    [list $region_east [expr {$partition_y + $partition_height}] [lindex $die_area 2] [lindex $die_area 3]] \
    [list 0 0 20.16 [lindex $die_area 3]] \
    [list 885.12 0 924.96 [lindex $die_area 3]] \
    [list 3841.92 0 3881.76 [lindex $die_area 3]] \
    [list 4746.72 0 [lindex $die_area 2] [lindex $die_area 3]]]

# Utilization, as the architecture defines it, over the block and the top region
set utilization_target 62.0
set utilization_max 70.0
set utilization_regions [list [concat top_region $top_region]]

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks.
set cts_cluster_size 8
set cts_cluster_diameter 50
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
set route_layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on extracted wires. Sign-off extracts the slow corner with 12% more
# capacitance than the nominal rules that the flow uses, which cost the
# block 0.27 ns on a map bank's read-modify-write path.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
