source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# transmit clocks
# they reach only the ports' clock pins, so they are propagated before the
# tree too, and each forwarded clock then runs through its port's tx_clk90
# arc as the lanes run through the tx_clk arc
create_clock -name tx_clk -period 800 -waveform {0 400} [get_ports tx_clk]
create_clock -name tx_clk90 -period 800 -waveform {200 600} [get_ports tx_clk90]
set_clock_uncertainty -setup 24 [get_clocks {tx_clk tx_clk90}]
set_clock_uncertainty -hold 8 [get_clocks {tx_clk tx_clk90}]
set_propagated_clock [get_clocks {tx_clk tx_clk90}]

# forwarded clocks
# a Liberty view of the die is written with timing_view set, and then the
# forwarded clocks stay plain outputs, so the view has their tx_clk90 arcs
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]
if {!$timing_view} {
  # the edges follow tx_clk90 edge for edge, so each rise is traced through
  # the port's rising-edge flop and each fall through its falling-edge flop
  foreach port {0 1 2 3} {
    create_generated_clock -name tx${port}_fclk -source [get_ports tx_clk90] -edges {1 2 3} [get_ports tx${port}_fclk]
  }
  set_clock_uncertainty -setup 24 [get_clocks tx*_fclk]
  set_clock_uncertainty -hold 8 [get_clocks tx*_fclk]
  set_propagated_clock [get_clocks tx*_fclk]
}

# receive clocks
foreach port {0 1 2 3} {
  create_clock -name rx${port}_fclk -period 800 [get_ports rx${port}_fclk]
}
set_clock_uncertainty -setup 24 [get_clocks rx*_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx*_fclk]

# ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode
# scan_en also drives the clock gates' test enable, which is off in operation
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, which stands for every corner
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# drivers and loads
set clock_inputs [get_ports {core_clk tx_clk tx_clk90 rx*_fclk ring_clk}]
set reset_inputs [get_ports {core_rst_n tx_rst_n rx*_rst_n ring_rst_n}]
set ingress_inputs [get_ports {in_valid in_data[*] in_bitmap[*] in_profile[*]}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_bitmap[*] out_profile[*] out_err}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set lane_outputs [get_ports {tx*_lane[*] tx*_fclk}]
set lane_inputs [get_ports {rx*_lane[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# a view leaves the drivers out, because its arcs would count them twice
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ingress_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $egress_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
}
set_load 4 $ingress_outputs
set_load 4 $egress_outputs
set_load 4 $ring_outputs
set_load 4 $scan_outputs
# bump and its stub, the same on every lane and forwarded clock
set_load 10 $lane_outputs

# vector ingress
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 320 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 320 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# vector egress
set_input_delay {*}$core_outside -max 285 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 285 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports
# scan_en is held low in this mode, so no flop takes a scan input and no scan
# output is read. They are bounded as static ports by one core period, and not
# timed against core_clk, which would make every chain's first flop in another
# domain a crossing and hold every chain's ends to core_clk across the die
set_max_delay 709 -ignore_clock_latency -from $scan_inputs
# hold has no meaning for an input that is static in this mode
set_false_path -hold -from $scan_inputs
# the same bound on the scan outputs, which follow each chain's last flop
set_max_delay 709 -ignore_clock_latency -to $scan_outputs
# hold has no meaning for an output that nothing reads in this mode
set_false_path -hold -to $scan_outputs

# transmit lanes, 200 ps from each forwarded clock edge within 35 ps at the bump
if {!$timing_view} {
  foreach port {0 1 2 3} {
    set lanes [get_ports tx${port}_lane[*]]
    set_output_delay -clock tx${port}_fclk -max 165 $lanes
    set_output_delay -clock tx${port}_fclk -min -165 $lanes
    set_output_delay -clock tx${port}_fclk -clock_fall -max 165 -add_delay $lanes
    set_output_delay -clock tx${port}_fclk -clock_fall -min -165 -add_delay $lanes
  }
}

# receive lanes, valid 130 ps either side of each forwarded clock edge at the bump
foreach port {0 1 2 3} {
  set lanes [get_ports rx${port}_lane[*]]
  set_input_delay -clock rx${port}_fclk -max 270 $lanes
  set_input_delay -clock rx${port}_fclk -min 130 $lanes
  set_input_delay -clock rx${port}_fclk -clock_fall -max 270 -add_delay $lanes
  set_input_delay -clock rx${port}_fclk -clock_fall -min 130 -add_delay $lanes
}

# asynchronous resets
# each reset input is taken only by the reset synchronizers of its domains;
# one core period bounds its spread over them, and hold has no meaning for
# an asynchronous input
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# the same bound on the ports' own reset pins, which the top only buffers
set ports [get_cells -filter "ref_name == temari_port" *]
set port_resets [get_pins -of_objects $ports -filter "name =~ *_rst_n"]
set_max_delay 709 -ignore_clock_latency -to $port_resets
# hold has no meaning for an asynchronous reset pin
set_false_path -hold -to $port_resets

# crossing from core_clk to ring_clk
# ring acknowledge and read data of the top's ring node, held stable while
# the toggle crosses through a synchronizer; one core period bounds them
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# crossing from ring_clk to core_clk
# ring request fields and toggle of the top's ring node, the same scheme
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
