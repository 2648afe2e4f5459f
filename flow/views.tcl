# Views of the routed partition for the block: the abstract, or the timing model of one corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# One corner a session. With several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the block.
set view $::env(VIEW)
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view eq "lef"} {
    set corner slow
} elseif {[dict exists $corners $view]} {
    set corner $view
} else {
    error "VIEW must be lef, slow, typ or fast, not $view"
}
lassign [dict get $corners $corner] cell_corner sram_corner

set_thread_count $::env(THREADS)
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_db $::env(IN_DB)

# Without port drivers, since the block's own cells drive these pins
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(IN_SPEF)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
} else {
    write_timing_model -library_name ${level}_$view $::env(OUT_VIEW)
}
