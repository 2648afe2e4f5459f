# Scan flops in place of the plain ones, before the power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

array set twin_of $scan_twins
set swapped 0
set missing {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin_of($master_name)]} {
        if {[[$inst getMaster] isSequential] && ![string match sg13g2_sdf* $master_name]
                && [string match sg13g2_df* $master_name]} {
            lappend missing [$inst getName]
        }
        continue
    }

    # A new cell takes over the nets and then the name, since the scan
    # twin has more pins than the master can swap.
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin_of($master_name)] ${name}_swap]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm $scan_enable_pin] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

if {[llength $missing] > 0} {
    error "[llength $missing] flops have no scan twin, such as [lindex $missing 0]"
}
puts "scan_swap: $swapped flops swapped"

save_stage
