# Spare clusters of a routed level
#   LEVEL=upam_top BUILD=build/upam_top DEF=build/upam_top/final.def openroad -exit scripts/spare_check.tcl

set root_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source [file join $root_dir scripts floorplan_common.tcl]
source [file join $root_dir scripts floorplan_spares.tcl]

puts "$pending_count pending"
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
