# ==============================================================================
# scan_netlist.tcl : top netlist for the scan run from a database
# ==============================================================================

foreach name {SCAN_ODB SCAN_TILE_LEF SCAN_NETLIST} {
    if {![info exists ::env($name)]} {
        error "scan_netlist.tcl: $name is not set"
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/fakeram7_128x64.lef \
               $::env(SCAN_TILE_LEF)]
foreach lef $lefs {
    if {![file exists $lef]} {
        error "scan_netlist.tcl: missing $lef"
    }
    read_lef $lef
}

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "Netlist of [[ord::get_db_block] getName] written to $::env(SCAN_NETLIST)"
