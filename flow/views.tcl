# a block's timing views, one session a corner; the first session builds a
# trial clock tree on the placed block, since a view of its unbuffered clock
# nets would show the whole tree's load at each clock pin
if {$::env(VIEW_CORNER) eq "slow"} {
  set flow_input $::env(OUT)/3_place.def
} else {
  set flow_input $::env(OUT)/views/trial_tree.def
}
source flow/load.tcl

if {$::env(VIEW_CORNER) eq "slow"} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end]
  detailed_placement
  connect_supplies
  write_def $out/views/trial_tree.def
} else {
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
report_clock_latency > $out/reports/4_views_$::env(VIEW_CORNER)_latency.txt
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $out/views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
