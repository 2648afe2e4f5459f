# Metal-only ECO, second step: in a session of its own, from the DEF in
# which every net but the changed ones is held as special shapes, route the
# changed nets alone, below TopMetal1, so that every other wire and the top
# masks stay as they were. The routed DEF goes to the splice.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_thread_count $::env(THREADS)
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set changed {}
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco route: $name is not an unrouted net of the held DEF"
    }
    lappend changed $name
}
close $channel
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed [$net getName]] < 0} {
        # Nets of one pin (unread outputs) have no wires to hold
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open_nets
        }
    }
}
if {$open_nets} {
    error "eco route: $open_nets signal nets of two pins or more are neither held nor changed"
}

# The changed nets stay off TopMetal1, where the grid's straps lie
set eco_signal_layers Metal2-Metal5
set_routing_layers -signal $eco_signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    if {$layer ne "TopMetal1"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -verbose
# The router reports the held nets' own shapes too: where its special view
# of a held wire leaves a notch, a one-net spacing violation. The splice
# fails on any violation that names a changed net.
detailed_route -output_drc $::env(OUT_DRC) -verbose 1
write_def $::env(OUT_DEF)

# Wires of the changed nets, by layer
set lengths {}
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "eco route: $name has one pin left and no wires"
        continue
    }
    if {$wire eq "NULL"} {
        error "eco route: $name has no wires after routing"
    }
    puts [format "eco route: %s %.2f um" $name [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]]
}
