# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, landing straps as supply pins

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# The scan flops must be in before the grid
foreach {plain scan} $scan_twins {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain} {
            error "[$inst getName] is still $plain: run scan_swap before the power grid"
        }
    }
}

# Supply nets
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width \
    -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset

# Landing straps, VDD west of the tap and VSS east of it. Strap offsets
# give the strap's centre.
set core_x [lindex $core_area 0]
set pair_pitch [expr {4 * ($landing_strap_width + $landing_strap_spacing)}]
foreach centre $landing_strap_centres {
    set offset [expr {$centre - $core_x - ($landing_strap_width + $landing_strap_spacing) / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $landing_strap_width \
        -spacing $landing_strap_spacing -pitch $pair_pitch \
        -offset $offset -number_of_straps 1 -extend_to_boundary
}

# A TopMetal1 pair down each channel, since the pattern's straps miss the
# channels and their rails would be left unconnected
foreach centre $channel_strap_centres {
    set offset [expr {$centre - $core_x - ($topmetal1_strap_width + $channel_strap_spacing) / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width \
        -spacing $channel_strap_spacing -pitch [expr {4 * ($topmetal1_strap_width + $channel_strap_spacing)}] \
        -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid: Metal5 across the Metal4 supply pins
define_pdn_grid -name banks -macro -cells $sram_cell -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width \
    -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

proc add_strap {net layer x0 y0 x1 y1} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

# Metal5 straps of the core, in the gaps of 10 um or more between the
# macros, channels included. They are drawn here and joined to TopMetal1 in
# a second pass, because the grid builder finds the rails under Metal5
# straps of the core grid unconnected (PDN-0179).
lassign $core_area core_x0 core_y0 core_x1 core_y1
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set halo [dbu $bank_halo]
set half_width [expr {$metal5_strap_width / 2.0}]
set nets [list [$block findNet VDD] [$block findNet VSS]]
set strap 0
for {set y [expr {$core_y0 + $metal5_strap_offset + $half_width}]} {$y + $half_width <= $core_y1} \
        {set y [expr {$y + $metal5_strap_pitch / 2.0}]} {
    set y0 [dbu [expr {$y - $half_width}]]
    set y1 [dbu [expr {$y + $half_width}]]
    set blocked {}
    foreach box $macro_boxes {
        if {$y1 > [$box yMin] - $halo && $y0 < [$box yMax] + $halo} {
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }
    set x [dbu $core_x0]
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list [dbu $core_x1] [dbu $core_x1]]]] {
        lassign $span from to
        if {$from - $x >= [dbu 10.0]} {
            add_strap [lindex $nets [expr {$strap % 2}]] $metal5 $x $y0 $from $y1
        }
        set x [expr {max($x, $to)}]
    }
    incr strap
}

# TopMetal1 supply shapes of the hardened blocks, in the block's frame
proc block_supply_shapes {} {
    set shapes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::sram_cell} {
            continue
        }
        set box [$inst getBBox]
        foreach net_name {VDD VSS} {
            set iterm [$inst findITerm $net_name]
            if {$iterm eq "NULL"} {
                continue
            }
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach shape [$pin getGeometry] {
                    if {[$shape getTechLayer] ne $::topmetal1} {
                        continue
                    }
                    if {[$inst getOrient] eq "MY"} {
                        set x0 [expr {[$box xMax] - [$shape xMax]}]
                        set x1 [expr {[$box xMax] - [$shape xMin]}]
                    } else {
                        set x0 [expr {[$box xMin] + [$shape xMin]}]
                        set x1 [expr {[$box xMin] + [$shape xMax]}]
                    }
                    set y0 [expr {[$box yMin] + [$shape yMin]}]
                    set y1 [expr {[$box yMin] + [$shape yMax]}]
                    lappend shapes [list $net_name $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $shapes
}

# The core grid's TopMetal1 stubs in the edge strips came within the layer's
# spacing of, or crossed, the hardened blocks' landing strap extensions
# drawn below, so the stubs and their top vias near an extension are taken
# out. The others stay, since they feed the strips' rails.
set windows {}
foreach shape [block_supply_shapes] {
    lassign $shape net_name x0 y0 x1 y1
    lappend windows [list [expr {$x0 - [dbu $topmetal1_extension_clearance]}] \
        [expr {$x1 + [dbu $topmetal1_extension_clearance]}]]
}
set cleared 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set doomed {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set top_layer [$box getTechLayer]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set top_layer [$via getTopLayer]
            }
            if {$top_layer ne $topmetal1} {
                continue
            }
            set in_strip 0
            foreach strip $edge_strip_spans {
                lassign $strip strip_y0 strip_y1
                if {[$box yMin] >= [dbu $strip_y0] && [$box yMax] <= [dbu $strip_y1]} {
                    set in_strip 1
                }
            }
            if {!$in_strip} {
                continue
            }
            foreach window $windows {
                if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
                    lappend doomed $box
                    break
                }
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
        incr cleared
    }
}
puts "grid: $cleared TopMetal1 shapes cleared beside the blocks' landing straps"

# Edge strips of the block: Metal5 straps the full width, reached from every
# hardened block's landing straps by TopMetal1 down to the strap
set edge_boxes {}
foreach edge_strap $edge_straps {
    lassign $edge_strap net_name centre
    set y0 [dbu [expr {$centre - $edge_strap_width / 2.0}]]
    set y1 [dbu [expr {$centre + $edge_strap_width / 2.0}]]
    add_strap [$block findNet $net_name] $metal5 [dbu $core_x0] $y0 [dbu $core_x1] $y1
    lappend edge_boxes [list $net_name $y0 $y1]
}

set block_pins {}
foreach shape [block_supply_shapes] {
    lassign $shape net_name x0 y0 x1 y1
    lappend block_pins $shape

    # One strap each way from the landing strap, which it overlaps by 2 um,
    # to the farthest edge strap of the net
    set south $y0
    set north $y1
    foreach edge $edge_boxes {
        lassign $edge edge_net edge_y0 edge_y1
        if {$edge_net eq $net_name && $edge_y1 <= $y0} {
            set south [expr {min($south, $edge_y0)}]
        } elseif {$edge_net eq $net_name && $edge_y0 >= $y1} {
            set north [expr {max($north, $edge_y1)}]
        }
    }
    set overlap [dbu 2.0]
    if {$south < $y0} {
        add_strap [$block findNet $net_name] $topmetal1 $x0 $south $x1 [expr {$y0 + $overlap}]
    }
    if {$north > $y1} {
        add_strap [$block findNet $net_name] $topmetal1 $x0 [expr {$y1 - $overlap}] $x1 $north
    }
}

# The top region's TopMetal1 straps, widened where they clear the landing
# pairs by the layer's spacing. They carry the region's current from the
# taps on the centreline to its north and south edges.
set widened {}
if {$region_strap_width > 0} {
    lassign $region_strap_area region_x0 region_y0 region_x1 region_y1
    set half_width [dbu [expr {$region_strap_width / 2.0}]]
    set clearance [dbu [expr {$landing_strap_width + $landing_strap_spacing / 2.0 + 1.64 + $region_strap_width / 2.0}]]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box getDX] != [dbu $topmetal1_strap_width]} {
                    continue
                }
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$centre < [dbu $region_x0] || $centre > [dbu $region_x1]} {
                    continue
                }
                set clear 1
                foreach tap $landing_strap_centres {
                    if {abs($centre - [dbu $tap]) < $clearance} {
                        set clear 0
                    }
                }
                if {$clear} {
                    lappend widened [list $net $centre [$box yMin] [$box yMax]]
                }
            }
        }
    }
    # A strap at the core's edge is widened inwards only
    foreach strap $widened {
        lassign $strap net centre y0 y1
        set x0 [expr {max($centre - $half_width, [dbu $core_x0])}]
        set x1 [expr {min($centre + $half_width, [dbu $core_x1])}]
        add_strap $net $topmetal1 $x0 $y0 $x1 $y1
    }
}
puts "grid: [llength $widened] TopMetal1 straps widened to $region_strap_width um"

pdngen -reset
define_pdn_grid -existing -name metal5_straps
add_pdn_connect -grid metal5_straps -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Supply pins on the landing straps, the own and those of the hardened blocks
set landing_width [dbu $landing_strap_width]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $topmetal1 && ![$box isVia] && [$box getDX] == $landing_width
                    && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {$pins != [llength $landing_strap_centres]} {
        error "$net_name has $pins landing straps, expected [llength $landing_strap_centres]"
    }
    foreach block_pin $block_pins {
        lassign $block_pin pin_net x0 y0 x1 y1
        if {$pin_net eq $net_name} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $topmetal1 $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
        }
    }
}

save_stage
