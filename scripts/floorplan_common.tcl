# Reads a level's DEF with its settings, for the floorplan and spare checks

set root_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source [file join $root_dir flow setup.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set pending_count 0

# Known misses, from signoff/pending: lines of a key and its reason. A key
# floorplan/LEVEL/ITEM names one item of this check.
set pending_file [file join $root_dir signoff pending]
if {[info exists ::env(PENDING)]} {
    set pending_file $::env(PENDING)
}
array set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set key [lindex [split $line] 0]
        if {[string first floorplan/$level/ $key] == 0} {
            set pending([string range $key [string length floorplan/$level/] end]) \
                [string trim [string range $line [string length $key] end]]
        }
    }
    close $channel
}
array set seen {}

# A failed item listed as pending is printed and not counted; a listed item
# that passes is a stale row and fails.
proc key {args} {
    regsub -all {[^A-Za-z0-9]+} [join $args _] _ item
    return [string trim $item _]
}

proc check {item text ok {detail ""}} {
    set ::seen($item) 1
    set listed [info exists ::pending($item)]
    if {$ok && $listed} {
        incr ::failed
        puts "FAIL  $item: $text passes, but signoff/pending still lists floorplan/$::level/$item"
    } elseif {$ok} {
        incr ::passed
        puts "pass  $item: $text"
    } elseif {$listed} {
        incr ::pending_count
        puts "PEND  $item: $text: $detail (pending: $::pending($item))"
    } else {
        incr ::failed
        puts "FAIL  $item: $text: $detail (key floorplan/$::level/$item)"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.01}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc ports_matching {prefix} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[string first $prefix [plain [$bterm getName]]] == 0} {
            lappend ports $bterm
        }
    }
    return $ports
}

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# A cell of one input and one output, such as a buffer or an inverter
proc passes_through {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || ![$master isCore]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
