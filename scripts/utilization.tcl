# Utilization of each region of a placed level
#   LEVEL=upam_part BUILD=build/upam_part DEF=build/upam_part/5_place_detail.def \
#   openroad -exit scripts/utilization.tcl
#
# Standard cells, with scan, clock tree and repair buffers but without fill
# and taps, over the core area that the macros leave free. A hardened block
# counts with the cells and macros that its own run wrote to utilization.tsv.
# The figures go to BUILD/utilization.tsv.

if {![info exists lef_files]} {
    source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $::env(DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns2 {area} {
    return [expr {double($area) / $::dbu / $::dbu}]
}

proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0
    }
    return [expr {wide($dx) * $dy}]
}

# Figures of hardened blocks, from their own runs
array set block_figures {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set record [file join [file dirname $build] $master utilization.tsv]
    if {[[$inst getMaster] isBlock] && [file exists $record] && ![info exists block_figures($master)]} {
        set channel [open $record]
        foreach line [split [read $channel] \n] {
            if {[lindex $line 0] eq $master} {
                set block_figures($master) [list [lindex $line 1] [lindex $line 2]]
            }
        }
        close $channel
    }
}

# The level's core as the floorplan set it. The rows' outline can be
# smaller, since the grid builder drops row pieces that no strap reaches.
lassign $core_area core_x0 core_y0 core_x1 core_y1
set regions [list [list $level [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]]
foreach region $utilization_regions {
    lassign $region name x0 y0 x1 y1
    lappend regions [list $name [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

array set utilization {}
set lines {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock] || [$master isPad]} {
            set master_name [$master getName]
            if {[info exists block_figures($master_name)]} {
                if {[overlap $box $x0 $y0 $x1 $y1] == [$master getArea]} {
                    set cell_area [expr {$cell_area + [lindex $block_figures($master_name) 0]}]
                    set macro_area [expr {$macro_area + [lindex $block_figures($master_name) 1]}]
                }
            } else {
                set macro_area [expr {$macro_area + [microns2 [overlap $box $x0 $y0 $x1 $y1]]}]
            }
            continue
        }
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cell_area [expr {$cell_area + [microns2 [$master getArea]]}]
        }
    }
    set region_area [microns2 [expr {wide($x1 - $x0) * ($y1 - $y0)}]]
    set free_area [expr {$region_area - $macro_area}]
    set percent [expr {100.0 * $cell_area / $free_area}]
    set utilization($name) $percent
    lappend lines [format "%s %.1f %.1f %.1f %.2f" $name $cell_area $macro_area $free_area $percent]
}

set channel [open $build/utilization.tsv w]
puts $channel "# region cell_area_um2 macro_area_um2 free_area_um2 utilization_pct"
foreach line $lines {
    puts $channel $line
}
close $channel

puts [format "%-12s %14s %14s %14s %8s" region cells_um2 macros_um2 free_um2 percent]
foreach line $lines {
    puts [format "%-12s %14.1f %14.1f %14.1f %8.2f" {*}$line]
}
puts "target $utilization_target %, limit $utilization_max %"
