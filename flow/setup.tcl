# Kit views, the level's settings and the steps that open and save a stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_256x64_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_cell.lef]
set slow_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]

# Clock gates stay as synthesis instantiated them; the rest is the kit's own list
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Scan twins of the kit's flops, and their scan pins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_data_pin SCD
set scan_enable_pin SCE

# Clock domain of a flop, as the port at the root of its clock
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {net} {
    if {[info exists ::root_of($net)]} {
        return $::root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    set ::root_of($net) $root
    return $root
}

set level $::env(LEVEL)
set build $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir $level.tcl]

proc open_stage {} {
    set_thread_count $::env(THREADS)
    foreach library $::slow_libraries {
        read_liberty $library
    }
    read_db $::env(IN_DB)
    read_sdc $::env(SDC)
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
}

proc save_stage {} {
    write_db $::env(OUT_DB)
    write_def [file rootname $::env(OUT_DB)].def
}
