# Flat timing of the block, the partition's netlist in each copy, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures {}

# Libraries of the corner, the same as the flow, the partition's views and
# sign-off read. The kit's own copy of the cell library is a later revision
# with other delays and pin loads, and gave up to 0.1 ns less hold slack.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "FAIL flat: CORNER must be slow or fast, not $corner"
    exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner

# CORNER in a SPEF path stands for the corner's full name, as in sign-off's
# parasitics folder (fast_1p32V_m40C.spef)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef [string map [list CORNER $cell_corner] $::env(TOP_SPEF)]
set part_spef [string map [list CORNER $cell_corner] $::env(PART_SPEF)]
set cell_library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
set sram_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib

foreach file [list $cell_library $sram_library $top_netlist $part_netlist $top_spef $part_spef] {
    if {![file readable $file]} {
        puts "FAIL flat $mode $corner: cannot read $file"
        exit 1
    }
}
read_liberty $cell_library
read_liberty $sram_library

# Both netlists, linked with no black box, so every copy is the partition's netlist
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes upam_top} message]} {
    puts "FAIL flat $mode $corner: $message"
    exit 1
}
foreach partition $partitions {
    set cell [get_cells $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "upam_part"} {
        puts "FAIL flat $mode $corner: no partition $partition"
        exit 1
    }
}

# Parasitics, the top's and each copy's
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

# Port budgets of the block count from the mean clock arrival at the top's
# own registers, since its sign-off times each partition by a Liberty view
# and takes no macro as a sink. The helper that the constraints source would
# take the partitions' registers too, so its at_mean_arrival is replaced
# as soon as the helper is sourced.
proc top_registers_reference {clock} {
    set clock [lindex [get_clocks $clock] 0]
    set name [get_full_name $clock]
    if {![$clock is_propagated]} {
        return [list -clock $name]
    }
    set latencies [::clock_arrival::latencies]
    set pins {}
    if {[dict exists $latencies $name]} {
        dict for {pin times} [dict get $latencies $name] {
            set cell [$pin instance]
            if {[regexp {^u_part\d/} [get_full_name $cell]] || [get_property $cell is_memory]} {
                continue
            }
            dict set pins $pin $times
        }
    }
    if {![dict size $pins]} {
        return [list -clock $name]
    }

    set sums {}
    dict for {pin times} $pins {
        dict for {scene time} $times {
            if {[dict exists $sums $scene]} {
                set time [expr {[dict get $sums $scene] + $time}]
            }
            dict set sums $scene $time
        }
    }
    set count [dict size $pins]
    set means [dict map {scene sum} $sums {expr {$sum / $count}}]

    set nearest {}
    dict for {pin times} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set offset 0
        dict for {scene time} [dict get $rising $name] {
            set offset [expr {max($offset, abs($time - [dict get $means $scene]))}]
        }
        lappend nearest [list $offset [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $nearest]] 0] offset label pin
    lappend ::port_references [format "%s %s, mean of %d registers %.3f ns" $name $label $count \
        [expr {[lindex [dict values $means] 0] * 1e9}]]
    return [list -clock $name -reference_pin $pin]
}

proc replace_port_reference {args} {
    if {[info procs ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} ::top_registers_reference
    }
}

# Constraints of the mode. IDEAL_CLOCKS serves placed layouts, before the tree.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/upam_top.sdc"}]
set ::SIGNOFF_MODE $mode
if {![info exists ::env(IDEAL_CLOCKS)]} {
    set ::clock_tree_built 1
}
set port_references {}
trace add execution source leave replace_port_reference
read_sdc $sdc
trace remove execution source leave replace_port_reference

# Clock gates opened by scan
# The timer holds a gate's output at 0 while its enable (GATE) is 0 and
# never reads its test enable (SCE). Where the mode leaves SCE free, scan_en
# opens such a gate on every shift edge, so its constant enable is taken as
# 1 and the shift clock reaches its flops. In shift these are the outer
# copies' relay gates (relay_in_valid tied low, reset held) and the spare
# gates. No path runs into a constant enable, so none is lost.
set opened_gates {}
foreach gate [get_cells -hierarchical * -filter "is_clock_gate"] {
    set name [get_full_name $gate]
    set test_enable [get_pins -quiet $name/SCE]
    if {![llength $test_enable]} {
        continue
    }
    set output [sta::pin_sim_logic_value [get_pins $name/GCLK]]
    set enable [sta::pin_sim_logic_value [get_pins $name/GATE]]
    set clock [sta::pin_sim_logic_value [get_pins $name/CLK]]
    if {$output eq "0" && $enable eq "0" && $clock eq "X" && [sta::pin_sim_logic_value $test_enable] ne "0"} {
        lappend opened_gates $name
    }
}
# The timer warns once for each that the held 1 differs from the
# propagated 0 (STA-1521), so the warning is silenced only until the
# constants are found again.
suppress_msg 1521
foreach name $opened_gates {
    set_case_analysis 1 [get_pins $name/GATE]
}
if {[llength $opened_gates]} {
    sta::pin_sim_logic_value [get_pins [lindex $opened_gates 0]/GCLK]
}
unsuppress_msg 1521
set opened_relays [llength [lsearch -all -glob $opened_gates u_part?/u_relay.*]]
set opened_spares [llength [lsearch -all -regexp $opened_gates {(^|/)spare_\d+_}]]
set opened_line [format "Clock gates opened by scan_en: %d (%d relay, %d spare, %d other)" [llength $opened_gates] \
    $opened_relays $opened_spares [expr {[llength $opened_gates] - $opened_relays - $opened_spares}]]

# No port budget counts from a register inside a partition
set effective_sdc [file rootname $out].sdc
write_sdc -no_timestamp $effective_sdc
set file [open $effective_sdc]
set inside [regexp -all {reference_pin \[get_pins \{?u_part\d/} [read $file]]
close $file
if {$inside} {
    lappend failures "$inside input delays count from a register inside a partition"
}

# Every loaded net annotated. A driver that nothing loads (a dangling
# buffer) gets no parasitics from extraction and is only listed.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded {}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count drivers partial]} {
    lappend failures "parasitic annotation not reported"
} else {
    set unannotated 0
    foreach driver [split [string trim $drivers] \n] {
        set name [string trim $driver]
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports $name]
        }
        set net [get_nets -of_objects $object]
        set ends [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends < 2} {
            lappend unloaded $name
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $partial > 0} {
        lappend failures "$unannotated loaded drivers without parasitics, $partial partly without"
    }
}

# Every endpoint constrained
sta::with_output_to_variable setup_issues {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_issues] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $setup_issues] \n] 0]"
}

# Slack
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
if {$setup_wns < 0} {
    lappend failures "negative setup slack"
}
if {$hold_wns < 0} {
    lappend failures "negative hold slack"
}
sta::with_output_to_variable pulse_issues {report_check_types -min_pulse_width -min_period -violators}
if {[string trim $pulse_issues] ne ""} {
    lappend failures "pulse width or period missed"
}

# Registers that no clock reaches. Each must match an entry for the mode
# (modes, instance pattern, reason), matched on the name inside its level.
set unreached_entries {
    {{func bist} spare_*_sdfrbpq_*
        "spare flop, behind its cluster's gate whose enable is tied low while scan_en is held at 0, until a metal ECO opens it"}
}
# A clock pin that no clock reaches can still hold an unclocked arrival
# from a port, so the clocks at the pin are asked first.
proc clock_reaches {pin} {
    if {![llength [get_property $pin clocks]]} {
        return 0
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set unreached_counts [lmap entry $unreached_entries {expr 0}]
set unnamed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate] || [clock_reaches $pin]} {
        continue
    }
    set leaf [lindex [split [get_full_name $cell] /] end]
    set index 0
    set named 0
    foreach entry $unreached_entries {
        lassign $entry modes pattern reason
        if {$mode in $modes && [string match $pattern $leaf]} {
            lset unreached_counts $index [expr {[lindex $unreached_counts $index] + 1}]
            set named 1
            break
        }
        incr index
    }
    if {!$named} {
        lappend unnamed [get_full_name $pin]
    }
}
set unreached_table [format "%8s  %s" registers reason]
foreach entry $unreached_entries count $unreached_counts {
    if {$count} {
        append unreached_table \n [format "%8d  %s" $count [lindex $entry 2]]
    }
}
append unreached_table \n [format "%8d  %s" [llength $unnamed] "named by no entry"]
if {[llength $unnamed]} {
    lappend failures "[llength $unnamed] registers that no clock reaches and no entry names: [join [lrange $unnamed 0 4] {, }]"
}

# Worst slack by class of path, each endpoint counted by its worst path.
# Ports and the top compare with the block's sign-off, paths inside a
# partition with the partition's. Paths across a partition's edge are seen
# with the wires on both sides only here.
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[regexp {^(u_part\d)/} [get_full_name $pin] -> partition]} {
        return $partition
    }
    return top
}

proc path_class {from to} {
    if {$from eq "port" || $to eq "port"} {
        regsub {u_part\d} "$from->$to" partition class
        return [expr {$class eq "port->port" ? "port" : $class}]
    }
    if {$from eq $to} {
        return [expr {$from eq "top" ? "top" : "partition"}]
    }
    if {$from eq "top"} {
        return top->partition
    }
    if {$to eq "top"} {
        return partition->top
    }
    return partition->partition
}

set classes {port->top top->port port->partition partition->port top partition top->partition partition->top
    partition->partition}
set worst {}
set setup_ends {}
foreach side {min max} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set to [$end pin]
        set from [sta::get_property $end startpoint]
        set class [path_class [owner $from] [owner $to]]
        set slack [$end slack]
        if {$side eq "max"} {
            lappend setup_ends [list $slack [get_full_name $from] [get_full_name $to]]
        }
        if {![dict exists $worst $side $class] || $slack < [lindex [dict get $worst $side $class] 0]} {
            dict set worst $side $class [list $slack [get_full_name $from] [get_full_name $to]]
        }
    }
}
foreach side {min max} {
    foreach class [dict keys [dict get $worst $side]] {
        if {$class ni $classes} {
            lappend classes $class
        }
    }
}
set class_table [format "%-22s %9s %9s  %s" class "hold ns" "setup ns" "worst hold path"]
foreach class $classes {
    set columns {}
    set path ""
    foreach side {min max} {
        if {[dict exists $worst $side $class]} {
            lassign [dict get $worst $side $class] slack from to
            lappend columns [format %.3f [expr {$slack * 1e9}]]
            if {$side eq "min"} {
                set path "$from -> $to"
            }
        } else {
            lappend columns -
        }
    }
    append class_table \n [format "%-22s %9s %9s  %s" $class {*}$columns $path]
}

# Ten worst setup end points. The partitions' scan ports sat among them
# while their wires ran along the south strip, so in func at slow, where
# setup is closed, none may. At fast the half-period port budgets leave the
# ports as the worst of large slacks.
set ten_worst [lrange [lsort -real -index 0 $setup_ends] 0 9]
set worst_table [format "%9s  %s" "setup ns" "start point -> end point"]
set scan_ports 0
foreach end $ten_worst {
    lassign $end slack from to
    append worst_table \n [format "%9.3f  %s -> %s" [expr {$slack * 1e9}] $from $to]
    if {[regexp {^scan_(in|out)\[} $from] || [regexp {^scan_(in|out)\[} $to]} {
        incr scan_ports
    }
}
if {$mode eq "func" && $corner eq "slow" && $scan_ports > 0} {
    lappend failures "$scan_ports scan ports among the ten worst setup paths"
}

# Named end points (REPORT_PINS, INSTANCE/PIN of the top), for the paths
# that a change made: worst setup and hold slack to each, and the path
set named_table ""
if {[info exists ::env(REPORT_PINS)] && $::env(REPORT_PINS) ne ""} {
    set named_table [format "%-48s %9s %9s" "end point" "setup ns" "hold ns"]
    foreach name $::env(REPORT_PINS) {
        set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
        if {[llength $pin] != 1} {
            lappend failures "no pin $name"
            continue
        }
        set columns {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
            if {$path eq ""} {
                lappend failures "no $side path to $name"
                lappend columns -
            } else {
                lappend columns [format %.3f [get_property $path slack]]
            }
        }
        append named_table \n [format "%-48s %9s %9s" $name {*}$columns]
    }
}

# In shift the tester switches scan_en between the last shift edge and the
# capture edge, so its paths to the scan enables must be timed there
set scan_en_line ""
if {$mode eq "shift"} {
    set columns {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            lappend failures "no [expr {$side eq "max" ? "setup" : "hold"}] path from scan_en is timed"
            lappend columns - -
        } else {
            lappend columns [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
        }
    }
    set scan_en_line [format "scan_en: worst setup %s ns at %s, worst hold %s ns at %s" {*}$columns]
}

# Every bank: its read slack (macro to its output registers), the hold
# slack into its pins, and the lead of its clock pin on the mean of the
# flops that capture its output
proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [get_property $path arrival]
}

set bank_table [format "%-46s %9s %9s %8s %8s" bank "read ns" "hold ns" "clock ns" "lead ns"]
set banks [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
foreach bank [lsort [lmap cell $banks {get_full_name $cell}]] {
    # A search frees the paths of the one before, so each slack is read at once
    set read [lindex [find_timing_paths -from [get_cells $bank] -path_delay max -group_path_count 1] 0]
    if {$read ne ""} {
        set read [get_property $read slack]
    }
    set hold [lindex [find_timing_paths -to [get_pins $bank/*] -path_delay min -group_path_count 1] 0]
    if {$hold ne ""} {
        set hold [get_property $hold slack]
    }
    set clock [rise_arrival [get_pins $bank/A_CLK]]
    set sum 0.0
    set flops 0
    foreach output [get_pins $bank/A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "is_clock"] {
                set arrival [rise_arrival $pin]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr flops
                }
            }
        }
    }
    if {$read eq "" || $hold eq "" || $clock eq "" || !$flops} {
        lappend failures "bank $bank: no read path, hold path or capture flop"
        continue
    }
    append bank_table \n [format "%-46s %9.3f %9.3f %8.3f %8.3f" $bank $read $hold $clock [expr {$sum / $flops - $clock}]]
}
if {[llength $banks] != 19} {
    lappend failures "[llength $banks] banks found, 19 expected"
}

set report [open $out w]
puts $report "Libraries: $cell_library $sram_library"
puts $report "Port references: [expr {[llength $port_references] ? [join $port_references {; }] : {none}}]"
puts $report \n$class_table\n
puts $report "Banks\n$bank_table\n"
puts $report "Ten worst setup end points\n$worst_table\n"
puts $report $annotation
puts $report "Unloaded drivers, not counted: [llength $unloaded]"
puts $report $setup_issues
puts $report "$opened_line\n"
puts $report "Registers that no clock reaches\n$unreached_table\n"
foreach name $unnamed {
    puts $report "  $name"
}
puts $report $pulse_issues
if {$named_table ne ""} {
    puts $report "Named end points\n$named_table\n"
}
if {$scan_en_line ne ""} {
    puts $report "$scan_en_line\n"
}
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $out
if {$named_table ne ""} {
    foreach name $::env(REPORT_PINS) {
        set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
        if {[llength $pin] == 1} {
            report_checks -to $pin -path_delay min_max -format full_clock_expanded -digits 3 >> $out
        }
    }
}

# Every setup end point under ENDPOINTS_BELOW ns, its worst path each, for
# the table of path classes (scripts/endpoint_classes.py)
if {[info exists ::env(ENDPOINTS_JSON)]} {
    sta::with_output_to_variable endpoint_paths {
        report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
            -slack_max $::env(ENDPOINTS_BELOW) -format json
    }
    set file [open $::env(ENDPOINTS_JSON) w]
    puts $file $endpoint_paths
    close $file
}

puts $class_table
puts $bank_table
puts $opened_line
puts "Registers that no clock reaches\n$unreached_table"
puts $worst_table
if {$named_table ne ""} {
    puts $named_table
}
if {$scan_en_line ne ""} {
    puts $scan_en_line
}
set line [format "flat %-5s %-4s setup WNS %8.3f TNS %10.3f hold WNS %8.3f TNS %10.3f" $mode $corner \
    [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] [expr {$hold_tns * 1e9}]]
if {[llength $failures]} {
    puts "FAIL $line: [join $failures {; }]"
    exit 1
}
puts "PASS $line"
exit 0
