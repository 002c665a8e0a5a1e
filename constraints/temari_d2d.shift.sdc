source /opt/signoff/sdc.tcl

# test clock at every root
# one tester clock drives every root in phase, so paths between the roots
# are timed like paths inside one clock
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name tx_clk -period 5000 -waveform {0 2500} [get_ports tx_clk]
create_clock -name tx_clk90 -period 5000 -waveform {0 2500} [get_ports tx_clk90]
foreach port {0 1 2 3} {
  create_clock -name rx${port}_fclk -period 5000 -waveform {0 2500} [get_ports rx${port}_fclk]
}
create_clock -name ring_clk -period 5000 -waveform {0 2500} [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -setup 24 [get_clocks {tx_clk tx_clk90 rx*_fclk}]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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
set core_inputs [get_ports {in_valid in_data[*] in_bitmap[*] in_profile[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_bitmap[*] out_profile[*] out_err}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set lane_outputs [get_ports {tx*_lane[*]}]
set fclk_outputs [get_ports {tx*_fclk}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rx*_lane[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_load 4 $core_outputs
set_load 4 $ring_outputs
set_load 4 $scan_outputs
# bump and its stub, the same on every lane and forwarded clock
set_load 10 $lane_outputs
set_load 10 $fclk_outputs

# scan chains
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# vector ingress and egress
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# transmit lanes and forwarded clocks, plain outputs of the ports' flops
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 2000 $lane_outputs
set_output_delay {*}$tx_outside -min 0 $lane_outputs
set tx90_outside [at_mean_arrival tx_clk90]
set_output_delay {*}$tx90_outside -max 2000 $fclk_outputs
set_output_delay {*}$tx90_outside -min 0 $fclk_outputs

# receive lanes
foreach port {0 1 2 3} {
  set lanes [get_ports rx${port}_lane[*]]
  set rx_outside [at_mean_arrival rx${port}_fclk]
  set_input_delay {*}$rx_outside -max 2000 $lanes
  set_input_delay {*}$rx_outside -min 0 $lanes
}

# asynchronous resets
# each reset input is taken only by the reset synchronizers of its domains;
# the bound is the functional one, and hold has no meaning for an
# asynchronous input
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# the same bound on the ports' own reset pins, which the top only buffers
set ports [get_cells -filter "ref_name == temari_port" *]
set port_resets [get_pins -of_objects $ports -filter "name =~ *_rst_n"]
set_max_delay 709 -ignore_clock_latency -to $port_resets
# hold has no meaning for an asynchronous reset pin
set_false_path -hold -to $port_resets
