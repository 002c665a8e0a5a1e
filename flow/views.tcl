# a block's timing view at one corner, the only one of the session; the SDC
# leaves out the outside drivers and keeps the forwarded clock a plain output
set timing_view 1
set clock_tree_built 1
set flow_input $::env(OUT)/final/final.odb
source flow/load.tcl

set corner $::env(VIEW_CORNER)
set_propagated_clock [all_clocks]

# the parent derates the block's arcs with its own cells, so the view holds
# none
set_timing_derate -early 1.0
set_timing_derate -late 1.0

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/views/$::env(DESIGN_NAME)_$corner.spef
read_spef $out/views/$::env(DESIGN_NAME)_$corner.spef
report_clock_latency > $out/reports/7_views_${corner}_latency.txt
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$::env(DESIGN_NAME).lef
}
