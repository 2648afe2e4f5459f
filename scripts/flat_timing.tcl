# Flat timing of the block, the partition's netlist in each copy, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set part_spef [string map [list CORNER $corner] $::env(PART_SPEF)]
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures {}

foreach file [list $top_netlist $part_netlist $top_spef $part_spef] {
    if {![file readable $file]} {
        puts "FAIL flat $mode $corner: cannot read $file"
        exit 1
    }
}

# Libraries of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "FAIL flat: CORNER must be slow or fast, not $corner"
    exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib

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

# Constraints of the mode. IDEAL_CLOCKS serves placed layouts, before the tree.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/upam_top.sdc"}]
set ::SIGNOFF_MODE $mode
if {![info exists ::env(IDEAL_CLOCKS)]} {
    set ::clock_tree_built 1
}
read_sdc $sdc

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

set report [open $out w]
puts $report $annotation
puts $report "Unloaded drivers, not counted: [llength $unloaded]"
puts $report $setup_issues
puts $report $pulse_issues
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $out

set line [format "flat %-5s %-4s setup WNS %8.3f TNS %10.3f hold WNS %8.3f TNS %10.3f" $mode $corner \
    [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] [expr {$hold_tns * 1e9}]]
if {[llength $failures]} {
    puts "FAIL $line: [join $failures {; }]"
    exit 1
}
puts "PASS $line"
exit 0
