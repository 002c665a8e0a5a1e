set flow_input $::env(OUT)/2_4_pdn.def
source flow/load.tcl

# port: transmit and receive registers in the band along the south edge,
# lane cells fixed in the rows under their pins
if {[info exists ::env(LINK_BAND_UM)]} {
  set core [$block getCoreArea]
  set band [odb::dbRegion_create $block link_band]
  odb::dbBox_create $band [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [um $::env(LINK_BAND_UM)]}]
  $band setRegionType INCLUSIVE
  set group [odb::dbGroup_create $band link_band]
  set link_clocks [get_clocks -quiet {tx_clk tx_clk90 rx_fclk}]
  set members 0
  foreach cell [all_registers -cells -clock $link_clocks] {
    $group addInst [sta::sta_to_db_inst $cell]
    incr members
  }
  puts "link band: $members registers"
}
if {[file exists $out/3_lanes.tcl]} {
  source $out/3_lanes.tcl
}

flow_hook before_place
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded > $out/reports/3_place_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 2000 -format end > $out/reports/3_place_setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $out/reports/3_place_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place_electrical.txt
write_figures 3_place

write_def $out/3_place.def
write_verilog $out/3_place.v
