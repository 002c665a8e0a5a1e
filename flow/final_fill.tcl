set flow_input $::env(OUT)/5_4_eco.odb
source flow/load.tcl

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

write_db $out/6_1_fill.odb
write_def $out/6_1_fill.def
