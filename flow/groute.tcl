set flow_input $::env(OUT)/3_place.def
source flow/load.tcl

set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  foreach {layers share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
  }
}
flow_hook before_global_route
# the overflow still falls after the default 50 rounds, so the router gets more
global_route -allow_congestion -verbose -congestion_iterations $::env(GLOBAL_ROUTE_ROUNDS) \
  -congestion_report_file $out/reports/5_1_congestion.rpt \
  -guide_file $out/5_1_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 20 > $out/reports/5_1_groute_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 2000 -format end > $out/reports/5_1_groute_setup_ends.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
write_figures 5_1_groute

write_def $out/5_1_groute.def
