set flow_input $::env(OUT)/4_cts.odb
source flow/load.tcl
source flow/cts_branches.tcl
source flow/cts_modes.tcl
if {[file exists flow/cts_$::env(DESIGN_NAME).tcl]} {
  source flow/cts_$::env(DESIGN_NAME).tcl
}
set clock_tree_built 1
define_modes

set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  foreach {layers share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
  }
}
set route_args {}
if {[info exists ::env(GLOBAL_ROUTE_ROUNDS)]} {
  lappend route_args -congestion_iterations $::env(GLOBAL_ROUTE_ROUNDS)
}
# nets that the level keeps on given layers (flow/nets_LEVEL.tcl), set by
# the router's own command in a hook
if {[file exists flow/nets_$::env(DESIGN_NAME).tcl]} {
  source flow/nets_$::env(DESIGN_NAME).tcl
  set layer_nets [layer_nets]
  set layer_nets_done 0
  flow_hook net_layers
  if {!$layer_nets_done} {
    error "no layers set for the level's nets: the hook net_layers is missing for this router"
  }
}
flow_hook before_global_route
global_route -congestion_report_file $out/reports/5_2_grt_congestion.rpt -verbose {*}$route_args

# repair on the routes' wires, the lanes held as built
estimate_parasitics -global_routing
read_modes
find_lane_chains
hold_lane_chains
if {[llength [info procs hold_level_cells]]} {
  hold_level_cells
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
if {$::env(SHIFT_SDC_FILE) ne ""} {
  repair_shift_hold
}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -guide_file $out/5_2_grt.guide

# the incremental update after the top's repair has left up to ten times
# the overflow of a full route, and a full route of the repaired netlist
# up to six times that of the update; the top tries both and keeps the
# route with less, by the router's own trial in a hook
if {[info exists ::env(GLOBAL_ROUTE_AGAIN)]} {
  set route_again_report $out/reports/5_2_grt_congestion.rpt
  set route_again_guide $out/5_2_grt.guide
  set route_again_done 0
  flow_hook route_again
  if {!$route_again_done} {
    error "GLOBAL_ROUTE_AGAIN is set but the hook route_again is missing for this router"
  }
}

# the kit's LEF has no antenna rules, so this counts what a later kit would show
estimate_parasitics -global_routing
check_antennas -report_file $out/reports/5_2_grt_antenna.txt

report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded > $out/reports/5_2_grt_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 2000 -format end > $out/reports/5_2_grt_setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $out/reports/5_2_grt_hold.txt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_2_grt_electrical.txt
write_figures 5_2_grt

write_db $out/5_2_grt.odb
write_def $out/5_2_grt.def
