set flow_input $::env(OUT)/6_1_fill.odb
source flow/load.tcl

# the DEF and database are written before extraction, which drops the
# router's patches
write_db $out/final/final.odb
write_def $out/final/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final/final.v
write_verilog -include_pwr_gnd $out/final/final_power.v

# the kit gives M8 and M9, which carry the mesh, no resistance; these are
# the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final/final.spef
