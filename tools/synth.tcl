# gatesyn script; every input comes from the environment that tools.mk exports

set results $::env(OUT)/synth
set reports $::env(OUT)/reports
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# libraries: the first sets the units, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# sources
set read_options [list -top $::env(DESIGN_NAME) -ignore_assertions]
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
  lappend read_options -include $dir
}
foreach pair $::env(VERILOG_TOP_PARAMS) {
  lappend read_options -parameter $pair
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)

# registers stay as written, so sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)

# flops are swapped for scan flops after the floorplan, whose setup is about
# 18 ps longer; a path margin would be an exception and stop clock gating, so
# the allowance is a derate on register paths instead
set_layout_estimate -figures [list derate $::env(SYNTH_SCAN_DERATE)]

set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SDC_FILE)


synthesize -stages $results/stages
write_hints $results/hints

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt

write_netlist $results/synth.v
