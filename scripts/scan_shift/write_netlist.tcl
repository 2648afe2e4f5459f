# Netlist of one placed or routed level, from its DEF

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $sram_lef
if {[info exists ::env(EXTRA_LEF)]} {
    foreach lef $::env(EXTRA_LEF) {
        read_lef $lef
    }
}

read_def $::env(DEF)

# Fill, decap and antenna cells carry no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
