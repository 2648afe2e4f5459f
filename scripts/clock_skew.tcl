# Spread of clock arrival at the registers and banks, of the partition alone or of the flat block

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set part_target [expr {[info exists ::env(PART_TARGET)] ? $::env(PART_TARGET) : 0.6}]
set block_target [expr {[info exists ::env(BLOCK_TARGET)] ? $::env(BLOCK_TARGET) : 0.8}]
set partitions {u_part0 u_part1 u_part2 u_part3}
set sram_cell RM_IHPSG13_1P_256x64_c2_bm_bist

set files [list $::env(PART_NETLIST) [string map [list CORNER $corner] $::env(PART_SPEF)]]
if {$level eq "upam_top"} {
    lappend files $::env(TOP_NETLIST) [string map [list CORNER $corner] $::env(TOP_SPEF)]
} elseif {$level ne "upam_part"} {
    puts "FAIL skew: LEVEL must be upam_part or upam_top, not $level"
    exit 1
}
foreach file $files {
    if {![file readable $file]} {
        puts "FAIL skew $level $corner: cannot read $file"
        exit 1
    }
}
lassign $files part_netlist part_spef top_netlist top_spef

# Libraries of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "FAIL skew: CORNER must be slow or fast, not $corner"
    exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_cell}_$sram_corner.lib

# Netlists and parasitics, the partition's in each copy at the block
read_verilog $part_netlist
if {$level eq "upam_top"} {
    read_verilog $top_netlist
}
if {[catch {link_design -no_black_boxes $level} message]} {
    puts "FAIL skew $level $corner: $message"
    exit 1
}
if {$level eq "upam_top"} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $part_spef
    }
} else {
    read_spef $part_spef
}

# Functional mode with the tree's own delays
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Early and late arrival of the active edge at a clock pin, in ns, from the
# rise or fall of the clock at the source
proc arrivals {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
            return {}
        }
        lappend times [expr {[$path arrival] * 1e9}]
    }
    return $times
}

# Sinks of each clock. Clock gates drive the tree and are no sinks of it.
set banks [get_cells -hierarchical -quiet -filter "ref_name == $sram_cell"]
set failures {}
set report [open $out w]
puts $report [format "%-8s %-10s %-8s %6s %9s %9s %9s %9s" clock group kind sinks late_min late_max spread mean]

# Late arrivals' range, the larger of the early and late spreads, and the
# mean of early and late
proc summary {times} {
    set early [lmap pair $times {lindex $pair 0}]
    set late [lmap pair $times {lindex $pair 1}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
    return [list $low $high [expr {max($high - $low, $early_spread)}] $mean]
}

set clocked {}

# Spare flops wait behind their cluster's closed gate, so no clock reaches
# them until an ECO opens it
proc spare_flop {pin} {
    return [string match spare_* [lindex [split [get_full_name [$pin instance]] /] end]]
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]

    # Register clock pins and bank clock pins, keyed by their group
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property [$pin instance] ref_name]
            if {[string match *lgcp* $cell]} {
                continue
            }
            set kind [expr {$cell eq $::sram_cell ? "bank" : "register"}]
            dict set sinks [get_full_name $pin] [list $kind $edge]
            dict set clocked [get_full_name $pin] 1
        }
    }
    foreach bank $banks {
        set pin [get_pins -of_objects $bank -filter "name == A_CLK"]
        if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
            dict set sinks [get_full_name $pin] {bank rise}
        }
    }

    set groups {}
    set unreached 0
    set closed_spares 0
    dict for {pin_name entry} $sinks {
        lassign $entry kind edge
        set times [arrivals [get_pins $pin_name] $edge]
        if {![llength $times] && [spare_flop [get_pins $pin_name]]} {
            incr closed_spares
            continue
        }
        if {![llength $times]} {
            incr unreached
            continue
        }
        if {$edge eq "fall"} {
            set times [lmap time $times {expr {$time - $period / 2.0}}]
        }
        set group $level
        foreach partition $partitions {
            if {[string match $partition/* $pin_name]} {
                set group $partition
            }
        }
        if {$level eq "upam_top" && $group eq $level} {
            set group top_region
        }
        dict lappend groups [list $group $kind] $times
        dict lappend groups [list $group all] $times
        if {$level eq "upam_top"} {
            dict lappend groups [list $level $kind] $times
            dict lappend groups [list $level all] $times
        }
    }
    if {$closed_spares} {
        puts "$name: $closed_spares spare flops behind closed gates left out"
    }
    if {$unreached} {
        lappend failures "$name: $unreached sinks that the clock does not reach"
    }
    if {![dict exists $groups [list $level all]]} {
        lappend failures "$name: no sink measured"
        continue
    }

    # The spread over every sink of a group is judged: inside each partition
    # against the partition's target, over the whole level against the
    # level's. The banks are measured apart, since they lead their flops.
    foreach key [lsort [dict keys $groups]] {
        lassign $key group kind
        lassign [summary [dict get $groups $key]] low high spread mean
        set count [llength [dict get $groups $key]]
        puts $report [format "%-8s %-10s %-8s %6d %9.3f %9.3f %9.3f %9.3f" $name $group $kind $count $low $high $spread $mean]
        if {$kind ne "all"} {
            continue
        }
        if {$group eq "upam_top"} {
            set target $block_target
        } elseif {$group eq "top_region"} {
            continue
        } else {
            set target $part_target
        }
        set verdict [expr {$spread <= $target ? "met" : "MISSED"}]
        puts [format "%-8s %-10s %-4s spread %6.3f ns over %6d sinks, target %.3f ns %s" \
            $name $group $corner $spread $count $target $verdict]
        if {$spread > $target} {
            lappend failures [format "%s %s: %.3f ns against %.3f ns" $name $group $spread $target]
        }
    }
    if {[dict exists $groups [list $level bank]] && [dict exists $groups [list $level register]]} {
        set bank_mean [lindex [summary [dict get $groups [list $level bank]]] 3]
        set register_mean [lindex [summary [dict get $groups [list $level register]]] 3]
        puts [format "%-8s banks lead the registers by %.3f ns on average at %s" $name [expr {$register_mean - $bank_mean}] $corner]
    }
}
close $report

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match *lgcp* [get_property [$pin instance] ref_name]] && ![spare_flop $pin]
            && ![dict exists $clocked [get_full_name $pin]]} {
        incr unclocked
    }
}
if {$unclocked} {
    lappend failures "$unclocked register clock pins without a clock"
}

if {[llength $failures]} {
    puts "FAIL skew $level $corner: [join $failures {; }]"
    exit 1
}
puts "PASS skew $level $corner"
exit 0
