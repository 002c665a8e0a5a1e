set flow_input $::env(OUT)/2_3_io.def
source flow/load.tcl

# taps every 25 um along each row, none within the macros' halo
set halo $::env(MACRO_HALO_UM)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$::env(LEVEL).tcl
pdngen
connect_supplies

foreach net {VDD VSS} {
  check_power_grid -net $net {*}$pdn_check_options
}

write_def $out/2_4_pdn.def
if {$::env(LEVEL) eq "temari_port"} {
  file mkdir $out/views
  write_abstract_lef -bloat_occupied_layers $out/views/temari_port.lef
}
