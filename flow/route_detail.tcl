set flow_input $::env(OUT)/5_2_grt.odb
source flow/load.tcl

# guides from the file where the database kept none
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
if {!$guided} {
  read_guides $out/5_2_grt.guide
}

set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out/reports/5_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

check_antennas -report_file $out/reports/5_3_route_antenna.txt
write_db $out/5_3_route.odb
write_def $out/5_3_route.def
