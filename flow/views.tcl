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

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
    exit
}

# Wires as sign-off extracts them, with the capacitance scaled to the corner
set nominal_spef $build/views_$view.nominal.spef
extract_signoff_wires $nominal_spef

# The kit's rules are nominal only. Slow takes 1.12 times the capacitance,
# fast 0.88, as sign-off does.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $view]
set file [open $nominal_spef]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance_scale PF\n" text]} {
    error "no *C_UNIT 1 PF in $nominal_spef"
}
set corner_spef $build/views_$view.spef
set file [open $corner_spef w]
puts -nonewline $file $text
close $file
file delete $nominal_spef
read_spef $corner_spef

write_timing_model -library_name ${level}_$view $::env(OUT_VIEW)
