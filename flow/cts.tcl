set flow_input $::env(OUT)/3_place.def
source flow/load.tcl
source flow/cts_branches.tcl

source flow/cts_modes.tcl
define_modes

# the level's own steps around the tree builder
if {[file exists flow/cts_$::env(DESIGN_NAME).tcl]} {
  source flow/cts_$::env(DESIGN_NAME).tcl
}

set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# lane chains in the kit's fastest cells, each lane as its forwarded clock
if {[llength [get_ports -quiet tx_lane*]]} {
  match_lane_chains
}

# trees
estimate_parasitics -placement
set cts_tool_args {}
flow_hook before_cts
if {[llength [info procs before_trees]]} {
  before_trees
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -apply_ndr $::env(CLOCK_NDR) {*}$cts_tool_args
report_cts -out_file $out/reports/4_cts_trees.txt
if {[llength [info procs after_trees]]} {
  after_trees
}

# short branches of their own for the lane flops, straight from the clock pins
foreach {name clock flops} [lane_branch_sinks] {
  build_branch $name $clock $flops
}

# a level's own trees, after the stock trees and the lane branches
if {[info exists ::env(CTS_LEVEL_SCRIPT)]} {
  source $::env(CTS_LEVEL_SCRIPT)
}

remove_idle_clock_buffers
detailed_placement
connect_supplies

# port budgets follow the tree from here on, read as sign-off reads them,
# after the wires
set clock_tree_built 1
estimate_parasitics -placement
read_modes
report_clock_latency > $out/reports/4_cts_latency_built.txt
write_db $out/4_1_tree.odb

# setup, then hold at both corners in both modes; the lane chains and their
# branches are held as built, since only the trees centre the window. Hold
# repair may take the kit's delay cells, which give several buffers' delay
# apiece at the port inputs
hold_lane_chains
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

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded > $out/reports/4_cts_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 2000 -format end > $out/reports/4_cts_setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded > $out/reports/4_cts_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_cts_electrical.txt
write_figures 4_cts

write_db $out/4_cts.odb
write_def $out/4_cts.def
write_verilog $out/4_cts.v
