# Picture of a stage's DEF, supply nets hidden unless GRID is 1
#   LEVEL=upam_part BUILD=build/upam_part DEF=build/upam_part/5_place_detail.def \
#   IMAGE=build/upam_part/5_place_detail.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)

set width 1600
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
set options {}
if {![info exists ::env(GRID)] || $::env(GRID) != 1} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width $width {*}$options $::env(IMAGE)
