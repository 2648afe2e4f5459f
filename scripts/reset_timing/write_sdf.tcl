# SDF of one routed level at one corner, from its final DEF and extraction

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "CORNER must be slow or fast, not $corner"
}
set spef $::env(SPEF)
set libraries [set ${corner}_libraries]

# The block times its partitions on their timing view of the corner
if {[info exists partition_cell]} {
    set view [file join $partition_build ${partition_cell}_$corner.lib]
    if {$view ni $libraries} {
        lappend libraries $view
    }
}
foreach file [concat $lef_files $libraries [list $::env(DEF) $spef]] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

foreach lef $lef_files {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(DEF)
read_spef $spef

# Port drivers and loads as the constraints give them
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF)
