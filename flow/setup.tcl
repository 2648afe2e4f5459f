# Kit views, the level's settings and the steps that open and save a stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_256x64_c2_bm_bist

# Sign-off's extraction of the slow and fast corners against the nominal
# rules that the flow extracts with: capacitance times these factors
set extraction_scale {slow 1.12 fast 0.88}
set scale_spef_script [file join [file dirname [file normalize [info script]]] .. scripts scale_spef.py]

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_cell.lef]
set slow_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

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

# Spare cells, one cluster's mix. Every input is tied low through the
# cluster's own tie cells, at most eight loads each, but the flops' resets,
# which are tied high, the scan enables, which join scan_en, and the clock pins.
set spare_mix {
    sg13g2_inv_2 2
    sg13g2_buf_4 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 1
    sg13g2_nand3_1 1
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1
    sg13g2_mux2_1 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_sdfrbpq_1 2
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_loads 8
set spare_high_pins {RESET_B}
set spare_clock_pins {CLK}
set spare_scan_enable_pins {SCE}
set spare_prefix spare_

# The flops clock through a gate of the cluster, whose CLK joins a clock of
# the level and whose enable is tied low, so that they draw no clock power
# until a metal-only change moves the enable to the tie-high
set spare_clock_gate sg13g2_slgcp_1

# A cluster's cells by master, its clock gate and tie cells included
proc spare_cluster_mix {} {
    set low_pins 0
    set high_pins 0
    foreach {master_name count} [concat $::spare_mix [list $::spare_clock_gate 1]] {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name"
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] in $::spare_high_pins} {
                incr high_pins $count
            } elseif {[$mterm getName] ni [concat $::spare_clock_pins $::spare_scan_enable_pins]} {
                incr low_pins $count
            }
        }
    }
    set loads $::spare_tie_loads
    return [concat $::spare_mix [list \
        $::spare_clock_gate 1 \
        $::spare_tie_low [expr {($low_pins + $loads - 1) / $loads}] \
        $::spare_tie_high [expr {($high_pins + $loads - 1) / $loads}]]]
}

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

# Placement stages time the slow corner alone. From the clock tree on, the
# fast corner is loaded too, for hold.
proc open_stage {{corners slow}} {
    set_thread_count $::env(THREADS)
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach library [set ::${corner}_libraries] {
                read_liberty -corner $corner $library
            }
        }
    } else {
        foreach library $::slow_libraries {
            read_liberty $library
        }
    }
    read_db $::env(IN_DB)
    read_sdc $::env(SDC)
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
}

# Supply pins of cells and banks, also for cells added after the grid
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Extracted wires of the saved stage, beside its database. The timer takes
# them only through a SPEF.
# Extracted wires scaled per corner as sign-off's extraction reads them
proc read_signoff_wires {spef} {
    foreach {corner factor} $::extraction_scale {
        set scaled [file rootname $::env(OUT_DB)]_$corner.spef
        exec python3 $::scale_spef_script $spef --factor $factor -o $scaled
        read_spef -corner $corner $scaled
    }
}

# Extraction as sign-off's: the kit's rules, with the technology LEF's cut
# resistances in place of the tenth of them that the platform's setRC.tcl
# leaves in the database, restored afterwards for the estimates. On the
# platform's rules and cuts, release 3.0's partition clocked its port
# registers 0.07 to 0.20 ns earlier at slow than on sign-off's wires, by an
# amount of each register's own, so pins aligned on those wires came up to
# 0.11 ns off on sign-off's.
set signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set signoff_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc extract_signoff_wires {spef} {
    set tech [ord::get_db_tech]
    set kept {}
    dict for {layer ohms} $::signoff_cut_ohms {
        set cut [$tech findLayer $layer]
        dict set kept $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::signoff_extraction_rules
    write_spef $spef
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
    }
}

proc save_extracted_wires {} {
    set spef [file rootname $::env(OUT_DB)].spef
    extract_signoff_wires $spef
    read_spef $spef
}

# Wires across a partition's edge are routed at one level and charge gates
# at the other, so neither level's antenna check sees all of them. The
# partition puts a diode beside each of its own inputs, where its rows reach
# the pin, and the block one beside each gate that a partition drives.
proc add_diode {net box} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] \
        "edge_diode_$::diode_count"]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr ::diode_count
}

proc protect_edge_pins {} {
    set ::diode_count 0
    if {![info exists ::partition_cell]} {
        foreach bterm [$::block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                add_diode $net [$bterm getBBox]
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {![info exists ::partition_cell] || [[$inst getMaster] getName] ne $::partition_cell} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isInputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] getName] ne $::partition_cell && [$load isInputSignal]} {
                    add_diode $net [$load getBBox]
                }
            }
        }
    }
    puts "edge pins: $::diode_count diodes"
    detailed_placement
    connect_supplies
}

# Fill, detailed route and the save. Fill goes in before detailed routing,
# and without decap cells, which break the kit's Metal1 rules. Extraction
# drops the router's patches, so it comes after the save.
proc fill_and_route {} {
    filler_placement $::fill_cells
    connect_supplies
    detailed_route -output_drc [stage_report drc] -verbose 1 {*}$::tool_route_args
    check_antennas -report_file [stage_report antennas]
    save_stage
    save_extracted_wires
    report_stage_timing
}

proc save_stage {} {
    write_db $::env(OUT_DB)
    write_def [file rootname $::env(OUT_DB)].def
}

# Options that only the router of tools/tools.mk takes come from its own
# settings file, named in PNR_SETTINGS
proc source_tool_settings {stage} {
    set ::tool_stage $stage
    set ::tool_cts_args {}
    set ::tool_route_args {}
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(PNR_SETTINGS)]
    }
}

proc stage_report {name} {
    return "[file rootname $::env(OUT_DB)]_$name.rpt"
}

# Latest arrival of a rising clock edge at a pin, in ns, at the slow corner
proc pin_arrival {name} {
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [expr {[$path arrival] * 1e9}]
}

# Mean clock arrival at the level's own flops, in ns at the slow corner
proc register_clock_mean {} {
    set total 0.0
    set count 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set total [expr {$total + [pin_arrival [$clock_pin getName]]}]
        incr count
    }
    return [expr {$total / $count}]
}

# The banks' clock pins lead the registers around them, so that the bank
# inputs' long hold time is met with fewer delay cells and the read path
# gains the lead. Each bank's clock pin moves up its branch of the tree,
# through buffers only, to the first net that is at least the lead earlier
# than its own leaf net and has room for one more load within the cells'
# fanout limit.
proc lead_bank_clocks {lead} {
    set report [open [stage_report bank_lead] w]
    puts $report [format "%-45s %9s %9s %9s" bank leaf_ns moved_ns lead_ns]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_cell} {
            continue
        }
        set clock_pin [$inst findITerm A_CLK]
        set pin_name "[$inst getName]/A_CLK"
        set leaf [pin_arrival $pin_name]
        set target [expr {$leaf - $lead}]
        set net [$clock_pin getNet]
        set chosen NULL
        while {$chosen eq "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            set input [$cell findITerm A]
            if {![string match *buf* [[$cell getMaster] getName]] || $input eq "NULL"} {
                break
            }
            set net [$input getNet]
            if {[pin_arrival "[$cell getName]/A"] <= $target && [llength [$net getITerms]] <= $::cts_cluster_size} {
                set chosen $net
            }
        }
        if {$chosen ne "NULL"} {
            $clock_pin disconnect
            $clock_pin connect $chosen
        }
        estimate_parasitics -placement
        set moved [pin_arrival $pin_name]
        puts $report [format "%-45s %9.3f %9.3f %9.3f" [$inst getName] $leaf $moved [expr {$leaf - $moved}]]
    }
    close $report
}

# Setup and hold over the loaded corners, then the worst paths of each
proc report_stage_timing {} {
    set report [file rootname $::env(OUT_DB)].rpt
    set channel [open $report w]
    puts $channel "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] TNS [sta::format_time [sta::total_negative_slack_cmd max] 3]"
    puts $channel "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] TNS [sta::format_time [sta::total_negative_slack_cmd min] 3]"
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    foreach corner [sta::corners] {
        set name [$corner name]
        report_checks -corner $name -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
        report_checks -corner $name -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 3 >> $report
    }
    report_clock_skew >> $report
    report_design_area >> $report
    puts [exec head -n 2 $report]
}

# Rows of a tab-separated table, without its comment lines
proc read_table {path columns} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set rows {}
    foreach line $lines {
        if {[string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != $columns} {
            error "$path: line not read: $line"
        }
        lappend rows $fields
    }
    return $rows
}

# Release 3.0's clock arrivals at this level (flow/clock_targets), keyed by
# kind and name. A release that renames a port register lists release
# 3.0's name and the new one, a pair a line, in the level's renames file
# there.
proc read_clock_targets {path {rename 1}} {
    set renames {}
    set rename_file [file join [file dirname $path] ${::level}_renames.tsv]
    if {$rename && [file exists $rename_file]} {
        foreach pair [read_table $rename_file 2] {
            dict set renames {*}$pair
        }
    }
    set targets {}
    foreach row [lrange [read_table $path 4] 1 end] {
        lassign $row kind name clock time
        if {![string is double -strict $time]} {
            error "$path: line not read: [join $row \t]"
        }
        if {$kind eq "register" && [dict exists $renames $name]} {
            set name [dict get $renames $name]
        }
        dict set targets [list $kind $name] [list $clock $time]
    }
    return $targets
}

# Register name as the RTL gives it, as scripts/clock_targets.tcl writes it
proc register_name {instance_name} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $instance_name] {} name
    return $name
}

# The clock pin of each register and macro row. A row whose register or
# macro is not in the layout is an error.
proc clock_target_pins {targets} {
    set by_name {}
    foreach inst [$::block getInsts] {
        dict set by_name [register_name [$inst getName]] $inst
    }
    set pins {}
    set missing {}
    dict for {key entry} $targets {
        lassign $key kind name
        if {$kind eq "register"} {
            set inst_name $name
            set pin_name CLK
        } elseif {$kind eq "macro"} {
            set inst_name [file dirname $name]
            set pin_name [file tail $name]
        } else {
            continue
        }
        set pin NULL
        if {[dict exists $by_name $inst_name]} {
            set pin [[dict get $by_name $inst_name] findITerm $pin_name]
        }
        if {$pin eq "NULL"} {
            lappend missing $name
            continue
        }
        dict set pins $key $pin
    }
    if {[llength $missing]} {
        error "[llength $missing] registers or macros of the clock targets are not in the layout: [lrange $missing 0 9]"
    }
    return $pins
}

# Flops' clock pins by the port at the root of their clock
proc flop_clock_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        dict lappend pins [clock_root [$pin getNet]] [$pin getName]
    }
    return $pins
}

proc mean_arrival {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [pin_arrival $name]}]
    }
    return [expr {$total / [llength $names]}]
}

proc pin_location {pin} {
    set box [$pin getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Latest arrival of a rising clock edge at a pin in one corner, in ns, or
# an empty string where no clock reaches it
proc corner_arrival {name corner} {
    sta::with_output_to_variable report {report_arrival -scene $corner -digits 5 $name}
    if {![regexp {\([^ ()]+ \^\) r [0-9.-]+:([0-9.-]+)} $report -> time]} {
        return ""
    }
    return $time
}

# Errors of clock target pins in each corner, and the cost of what lies
# beyond the tolerance
proc clock_errors {pins targets keys corners} {
    set errors {}
    foreach key $keys {
        set name [[dict get $pins $key] getName]
        foreach corner $corners {
            set time [corner_arrival $name $corner]
            if {$time eq ""} {
                error "no clock arrival at $name in the $corner corner"
            }
            dict lappend errors $key [expr {$time - [dict get $targets $corner $key]}]
        }
    }
    return $errors
}

proc clock_cost {pins targets keys corners tolerance} {
    set cost 0.0
    foreach errors [dict values [clock_errors $pins $targets $keys $corners]] {
        foreach error $errors {
            set excess [expr {abs($error) - $tolerance}]
            if {$excess > 0} {
                set cost [expr {$cost + $excess * $excess}]
            }
        }
    }
    return $cost
}

# Clock input of a buffer or clock gate
proc clock_input {inst} {
    set input [$inst findITerm A]
    return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
}

# Buffers and clock gates on a pin's clock path, from its leaf up
proc clock_path_cells {pin count} {
    set cells {}
    set net [$pin getNet]
    while {[llength $cells] < $count && $net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
            break
        }
        lappend cells [$driver getInst]
        set net [[clock_input [$driver getInst]] getNet]
    }
    return $cells
}

# Register and macro clock pins below a buffer or clock gate
proc clock_sinks {inst} {
    set count 0
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[regexp {buf|lgcp} [[$load getMaster] getName]] && [clock_input $load] eq $iterm} {
            incr count [clock_sinks $load]
        } else {
            incr count
        }
    }
    return $count
}

# Worst slew at the loads of a clock net, in ns at the slow corner
proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
        }
    }
    return $worst
}

# Whether the nets at a cell's pins keep within a slew limit, where one is
# given
proc clock_slews_kept {inst limit} {
    if {$limit eq ""} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [clock_net_slew $net] > $limit} {
            return 0
        }
    }
    return 1
}

# Cells of a buffer's kind, from the list
proc cell_family {cells master} {
    return [lsearch -all -inline -regexp $cells "^[regsub {_[0-9]+$} $master {}]_\[0-9\]+\$"]
}

# Drivers of clock nets over the slew limit are sized up within their kind
# to the smallest size that keeps it, bottom up and twice over, so that a
# parent sees its children's new loads. Nets in the kept set stay as they
# are. The walk from the port passes the cells that match the pattern.
# Returns the count of cells sized.
proc repair_clock_slews {port cells limit {kept {}} {passes {buf|lgcp}}} {
    set sized {}
    for {set round 0} {$round < 2} {incr round} {
        set nets [list [[$::block findBTerm $port] getNet]]
        set order {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            lappend order $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || $iterm ne [clock_input $inst] ||
                        ![regexp $passes [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach net [lreverse $order] {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [dict exists $kept $net] ||
                    [clock_net_slew $net] <= $limit} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set family [cell_family $cells $master]
            foreach cell [lrange $family [expr {[lsearch $family $master] + 1}] end] {
                replace_cell [$inst getName] $cell
                dict set sized [$inst getName] 1
                if {[clock_net_slew $net] <= $limit} {
                    break
                }
            }
        }
    }
    return [dict size $sized]
}

# Sizes a cell to the one of its kind with the least clock cost over the
# given pins, keeping its own where none does better, and passing over
# sizes that break the slew limit
proc size_for_clock_cost {inst cells pins targets keys corners tolerance slew_limit} {
    set master [[$inst getMaster] getName]
    set best [list [clock_cost $pins $targets $keys $corners $tolerance] $master]
    if {![clock_slews_kept $inst $slew_limit]} {
        set best [list Inf $master]
    }
    foreach cell [cell_family $cells $master] {
        replace_cell [$inst getName] $cell
        if {![clock_slews_kept $inst $slew_limit]} {
            continue
        }
        set cost [clock_cost $pins $targets $keys $corners $tolerance]
        if {$cost < [lindex $best 0] - 1e-9} {
            set best [list $cost $cell]
        }
    }
    replace_cell [$inst getName] [lindex $best 1]
    return [expr {[lindex $best 1] ne $master}]
}

proc group_location {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    return [list $x $y]
}

# A late pin that is the only load of a buffer takes the buffer's input
# net instead, where that lowers the cost. A split cannot offer this,
# since the buffer already fills that net's fanout. Returns 1 where the
# buffer is taken out.
proc bypass_clock_buffer {member pins targets below corners tolerance slew_limit} {
    set output [$member getNet]
    set driver [driver_of $output]
    if {$driver eq "NULL" || [llength [$output getITerms]] != 2} {
        return 0
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match *buf* [[$buffer getMaster] getName]]} {
        return 0
    }
    # remove_buffers takes a pattern, and one that matches nothing strips
    # every buffer
    if {[regexp {[*?\[\]\\]} [$buffer getName]]} {
        return 0
    }
    set above [$input getNet]
    set top [driver_of $above]
    set keys [list [lindex [dict filter $pins value $member] 0]]
    if {$top ne "NULL" && [dict exists $below [[$top getInst] getName]]} {
        lappend keys {*}[dict get $below [[$top getInst] getName]]
    }
    set keys [lsort -unique $keys]
    set before [clock_cost $pins $targets $keys $corners $tolerance]
    $member disconnect
    $member connect $above
    estimate_parasitics -placement
    set better [expr {[clock_cost $pins $targets $keys $corners $tolerance] < $before - 1e-9}]
    if {$better && $top ne "NULL"} {
        set better [clock_slews_kept [$top getInst] $slew_limit]
    }
    $member disconnect
    $member connect $output
    if {$better} {
        remove_buffers [$buffer getName]
    }
    estimate_parasitics -placement
    return $better
}

# Clock nets of the tree below a port, by the clock gate that heads their
# branch (or the port where no gate lies between), spare cells left out
proc clock_domain_nets {port} {
    set domains {}
    set queue [list [list [[$::block findBTerm $port] getNet] $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net head
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $iterm ne [clock_input $inst] ||
                    [string first $::spare_prefix [$inst getName]] == 0} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                set output [$inst findITerm GCLK]
                set next [$inst getName]
            } elseif {[string match *buf* $master]} {
                set output [$inst findITerm X]
                set next $head
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                dict lappend domains $next [$output getNet]
                lappend queue [list [$output getNet] $next]
            }
        }
    }
    return $domains
}

# A pin still beyond the tolerance may take its clock from another net of
# its own branch, within a leaf cluster's diameter and with room for one
# more load, whose driver's arrival differs from its own driver's by about
# the pin's error at slow. The three nearest in arrival are tried, and a
# move stays where it lowers the cost. Returns the count of moves.
proc move_clock_pins {pins targets corners tolerance slew_limit paths_name below_name levels} {
    upvar $paths_name paths $below_name below
    set domains {}
    set head_of {}
    foreach port [lsort -unique [lmap pin [dict values $pins] {clock_root [$pin getNet]}]] {
        dict for {head nets} [clock_domain_nets $port] {
            dict lappend domains $head {*}$nets
            foreach net $nets {
                dict set head_of $net $head
            }
        }
    }
    set moved 0
    dict for {key pair} [clock_errors $pins $targets [dict keys $pins] $corners] {
        if {![llength [lsearch -all -inline -exact [lmap error $pair {expr {abs($error) > $tolerance}}] 1]]} {
            continue
        }
        set pin [dict get $pins $key]
        set old [$pin getNet]
        if {![dict exists $head_of $old] || [llength [$old getITerms]] <= 2} {
            continue
        }
        set old_driver [driver_of $old]
        set wanted [expr {[pin_arrival [$old_driver getName]] - [lindex $pair 0]}]
        lassign [pin_location $pin] x y
        set trials {}
        foreach net [dict get $domains [dict get $head_of $old]] {
            if {$net eq $old || [llength [$net getITerms]] > $::cts_cluster_size} {
                continue
            }
            set driver [driver_of $net]
            lassign [pin_location $driver] driver_x driver_y
            set gap [expr {abs([pin_arrival [$driver getName]] - $wanted)}]
            if {abs($driver_x - $x) + abs($driver_y - $y) <= $::cts_cluster_diameter && $gap < 0.05} {
                lappend trials [list $gap $net]
            }
        }
        foreach trial [lrange [lsort -real -index 0 $trials] 0 2] {
            set net [lindex $trial 1]
            set driver [driver_of $net]
            set touched [list $key]
            foreach inst [list [$old_driver getInst] [$driver getInst]] {
                if {[dict exists $below [$inst getName]]} {
                    lappend touched {*}[dict get $below [$inst getName]]
                }
            }
            set touched [lsort -unique $touched]
            set before [clock_cost $pins $targets $touched $corners $tolerance]
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
            if {[clock_cost $pins $targets $touched $corners $tolerance] < $before - 1e-9 &&
                    [clock_slews_kept [$driver getInst] $slew_limit]} {
                dict set paths $key [clock_path_cells $pin [expr {$levels + 2}]]
                foreach inst [dict get $paths $key] {
                    dict lappend below [$inst getName] $key
                }
                incr moved
                break
            }
            $pin disconnect
            $pin connect $old
            estimate_parasitics -placement
        }
    }
    return $moved
}

# Port registers and macro clock pins are brought to their targets in the
# given corners on the current wire estimate, in a few steps. The last
# buffers of their paths are sized among their own kind. Then a late pin,
# or the clock gate or buffer above it whose sinks are all target pins and
# all late, the highest first, takes its clock one or two levels further
# up through a buffer of its own. The gated groups need this, since the
# tree builder balances each gate's branch against the mean of the tree,
# where release 3.0 had these registers up to 0.09 ns earlier. Early pins
# then get a delay buffer for their net, pins still beyond the tolerance
# may move to another net of their branch (where moves are asked for),
# and the sizing runs twice more.
# A change stays only where it lowers the cost over the pins below the
# cells it touches. Returns the count of each kind of change.
proc align_clock_targets {pins targets corners cells delay_cells tolerance levels {slew_limit ""} {moves 0}} {
    set keys [dict keys $pins]
    set below {}
    set paths {}
    dict for {key pin} $pins {
        dict set paths $key [clock_path_cells $pin [expr {$levels + 2}]]
        foreach inst [dict get $paths $key] {
            dict lappend below [$inst getName] $key
        }
    }
    set counts {sized 0 split 0 delayed 0}
    set steps {size split delay size size}
    if {$moves} {
        set steps {size split delay move size size}
        dict set counts moved 0
    }

    foreach step $steps {
        set errors [clock_errors $pins $targets $keys $corners]
        set late {}
        set early {}
        dict for {key pair} $errors {
            set beyond [lmap error $pair {expr {$error > $tolerance ? 1 : $error < -$tolerance ? -1 : 0}}]
            if {1 in $beyond && -1 ni $beyond} {
                lappend late $key
            } elseif {-1 in $beyond && 1 ni $beyond} {
                lappend early $key
            }
        }

        # Sizing
        if {$step eq "size"} {
            set candidates {}
            dict for {key pair} $errors {
                if {[lsearch -not -exact [lmap error $pair {expr {abs($error) > $tolerance}}] 0] >= 0} {
                    # The branch to the hardened blocks keeps its sizes: the
                    # estimate reads its long wires 0.1 to 0.2 ns slower than
                    # extraction, and more so behind a smaller driver
                    foreach inst [lrange [dict get $paths $key] 0 [expr {$levels - 1}]] {
                        if {[$inst findITerm A] ne "NULL" && ![string match block_clock* [$inst getName]]} {
                            dict set candidates $inst 1
                        }
                    }
                }
            }
            foreach inst [dict keys $candidates] {
                set affected [dict get $below [$inst getName]]
                set driver [driver_of [[$inst findITerm A] getNet]]
                if {$driver ne "NULL" && [dict exists $below [[$driver getInst] getName]]} {
                    lappend affected {*}[dict get $below [[$driver getInst] getName]]
                }
                dict incr counts sized [size_for_clock_cost $inst $cells $pins $targets [lsort -unique $affected] \
                    $corners $tolerance $slew_limit]
            }
            continue
        }

        if {$step eq "move"} {
            dict incr counts moved [move_clock_pins $pins $targets $corners $tolerance $slew_limit paths below $levels]
            continue
        }

        # Late pins and branches split off one or two levels up
        if {$step eq "split"} {
            if {[info exists ::clock_split_bypass] && $::clock_split_bypass} {
                foreach key $late {
                    if {[bypass_clock_buffer [dict get $pins $key] $pins $targets $below $corners $tolerance $slew_limit]} {
                        dict set paths $key [lrange [dict get $paths $key] 1 end]
                        dict incr counts split
                    }
                }
            }
            set candidates {}
            foreach key $late {
                # A hardened block's clock pin keeps its own branch
                if {[info exists ::partition_cell]
                        && [[[[dict get $pins $key] getInst] getMaster] getName] eq $::partition_cell} {
                    continue
                }
                foreach inst [dict get $paths $key] {
                    if {[clock_sinks $inst] == [llength [dict get $below [$inst getName]]]} {
                        dict set candidates [clock_input $inst] [llength [dict get $below [$inst getName]]]
                    }
                }
                dict set candidates [dict get $pins $key] 1
            }
            foreach {member count} [lsort -stride 2 -index 1 -integer -decreasing $candidates] {
                set inst [$member getInst]
                if {[dict exists $below [$inst getName]]} {
                    set affected [dict get $below [$inst getName]]
                } else {
                    set affected [list [lindex [dict filter $pins value $member] 0]]
                }
                if {![llength [lsearch -all -inline -exact [lmap key $affected {expr {$key in $late}}] 1]]} {
                    continue
                }

                # Nets above, through buffers only, with room for one more
                # load within the cells' fanout limit
                set old [$member getNet]
                set net $old
                set trials {}
                for {set up 0} {$up < 2} {incr up} {
                    set source [driver_of $net]
                    if {$source eq "NULL" || [[$source getInst] findITerm A] eq "NULL"
                            || ![string match *buf* [[[$source getInst] getMaster] getName]]} {
                        break
                    }
                    set net [[[$source getInst] findITerm A] getNet]
                    if {[llength [$net getITerms]] <= $::cts_cluster_size} {
                        lappend trials $net
                    }
                }
                foreach above $trials {
                    set top [driver_of $above]
                    set touched $affected
                    if {$top ne "NULL" && [dict exists $below [[$top getInst] getName]]} {
                        lappend touched {*}[dict get $below [[$top getInst] getName]]
                    }
                    set touched [lsort -unique $touched]
                    set before [clock_cost $pins $targets $touched $corners $tolerance]
                    $member disconnect
                    $member connect $above
                    set buffer [insert_buffer -buffer_cell [lindex [lsearch -all -inline $cells *buf*] end] \
                        -load_pins [list [$member getName]] \
                        -location [pin_location $member] -buffer_name clock_split -net_name clock_split]
                    estimate_parasitics -placement
                    size_for_clock_cost $buffer $cells $pins $targets $touched $corners $tolerance $slew_limit
                    if {[clock_cost $pins $targets $touched $corners $tolerance] < $before - 1e-9} {
                        dict incr counts split
                        dict set below [$buffer getName] $affected
                        break
                    }
                    remove_buffers $buffer
                    $member disconnect
                    $member connect $old
                    estimate_parasitics -placement
                }
            }
            continue
        }

        # Delay buffers for early pins
        set groups {}
        foreach key $early {
            dict lappend groups [[dict get $pins $key] getNet] $key
        }
        dict for {net group} $groups {
            set members [lmap key $group {dict get $pins $key}]
            set affected $group
            set driver [driver_of $net]
            if {$driver ne "NULL" && [dict exists $below [[$driver getInst] getName]]} {
                lappend affected {*}[dict get $below [[$driver getInst] getName]]
            }
            set affected [lsort -unique $affected]
            set before [clock_cost $pins $targets $affected $corners $tolerance]
            set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] \
                -load_pins [lmap member $members {$member getName}] -location [group_location $members] \
                -buffer_name clock_target_delay -net_name clock_target_delay]
            estimate_parasitics -placement
            size_for_clock_cost $buffer $delay_cells $pins $targets $affected $corners $tolerance $slew_limit
            if {[clock_cost $pins $targets $affected $corners $tolerance] < $before - 1e-9} {
                dict incr counts delayed
                dict set below [$buffer getName] $group
                continue
            }
            remove_buffers $buffer
            estimate_parasitics -placement
        }
    }
    return $counts
}
