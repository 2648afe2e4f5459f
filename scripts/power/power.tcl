# Power of one level at the typical corner, from the activity of one window

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set saif $::env(SAIF)
set scope $::env(SCOPE)
set period $::env(PERIOD_NS)
set minimum_annotated $::env(MIN_ANNOTATED)
set out $::env(OUT)

# Libraries, with the partition's own view at the block. The standard
# cells are the flow platform's copy, as in sign-off's power.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
if {$level eq "upam_top"} {
    lappend libraries $::env(PART_LIB)
} elseif {$level ne "upam_part"} {
    puts "FAIL power: LEVEL must be upam_part or upam_top, not $level"
    exit 1
}
foreach file [concat $libraries [list $netlist $spef $saif constraints/$level.sdc]] {
    if {![file readable $file]} {
        puts "FAIL power $level: cannot read $file"
        exit 1
    }
}
foreach library $libraries {
    read_liberty $library
}

# Netlist and wires
read_verilog $netlist
if {[catch {link_design -no_black_boxes $level} message]} {
    puts "FAIL power $level: $message"
    exit 1
}
read_spef $spef
report_parasitic_annotation

# Functional mode with the tree's own clock arrival, at the run's period
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/$level.sdc
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# Activity
read_saif -scope $scope $saif
report_activity_annotation > $out.annotation
set annotation [read [set channel [open $out.annotation]]]
close $channel
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missed]} {
    puts "FAIL power $level: no annotation counts in $out.annotation"
    exit 1
}
set fraction [expr {100.0 * $annotated / max(1, $annotated + $missed)}]
puts [format "annotated %.2f %% of %d pins" $fraction [expr {$annotated + $missed}]]

# Power by group
report_power
report_power -format json -digits 6 > $out
if {$fraction < $minimum_annotated} {
    puts [format "FAIL power $level: activity on %.2f %% of the pins, under %s %%" $fraction $minimum_annotated]
    exit 1
}
puts "PASS power $level $scope"
