# changes on the routed database, judged on extracted wires: the level's own
# edits, routed incrementally
set clock_tree_built 1
set flow_input $::env(OUT)/5_3_route.odb
source flow/load.tcl
source flow/cts_branches.tcl
source flow/cts_modes.tcl
if {[file exists flow/cts_$::env(DESIGN_NAME).tcl]} {
  source flow/cts_$::env(DESIGN_NAME).tcl
}
define_modes
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the lane chains and the level's trunks keep their cells and wires
find_lane_chains
hold_lane_chains
if {[llength [info procs hold_level_cells]]} {
  hold_level_cells
}

if {[file exists flow/eco_$::env(DESIGN_NAME).tcl]} {
  source flow/eco_$::env(DESIGN_NAME).tcl
}

connect_supplies
check_placement -verbose
drt::check_drc -output_file $out/reports/5_4_eco_drc.rpt

write_db $out/5_4_eco.odb
write_def $out/5_4_eco.def
write_verilog $out/5_4_eco.v
