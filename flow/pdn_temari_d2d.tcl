# rails on M1 and M2 and straps on M5 and M6 as in the port; M7 straps join
# the ports' M6 supply pins to the mesh of M8 and M9, which the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 5.0
# M9 straps alternate between the supplies every half bump pitch, so that
# each one runs under a column of its own supply's bumps
set bump_pitch $::env(BUMP_PITCH_UM)
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing [expr {$bump_pitch / 2 - 3.2}] -pitch $bump_pitch \
  -offset [expr {$bump_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: supply pins on M4, crossed by the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo $::env(MACRO_HALO_UM)
add_pdn_connect -grid memories -layers {M4 M5}

# ports: supply pins on M6, crossed by the M7 straps
define_pdn_grid -name ports -voltage_domains CORE -macro -cells {temari_port}
add_pdn_connect -grid ports -layers {M6 M7} -cut_pitch {0.34 0.08}

set pdn_check_options {}
set feed_layer M9
