source /opt/signoff/sdc.tcl

# test clock at every root
# one tester clock drives every root in phase, so paths between the roots
# are timed like paths inside one clock
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name tx_clk -period 5000 -waveform {0 2500} [get_ports tx_clk]
create_clock -name tx_clk90 -period 5000 -waveform {0 2500} [get_ports tx_clk90]
create_clock -name rx_fclk -period 5000 -waveform {0 2500} [get_ports rx_fclk]
create_clock -name ring_clk -period 5000 -waveform {0 2500} [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -setup 24 [get_clocks {tx_clk tx_clk90 rx_fclk}]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set clock_inputs [get_ports {core_clk tx_clk tx_clk90 rx_fclk ring_clk}]
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n ring_rst_n}]
set core_inputs [get_ports {dn_valid dn_beat[*] dn_seq[*] dn_profile[*] dn_bitmap[*] dn_data[*]
  up_ready cr_release[*] cr_next_seq[*] cr_rnum[*] cr_prop cr_flush}]
set core_outputs [get_ports {dn_ready up_valid up_beat[*] up_seq[*] up_profile[*] up_bitmap[*]
  up_data[*] up_last up_err cr_beat_ret cr_slot_ret[*] cr_peer_valid cr_peer_rnum[*]
  cr_peer_prop cr_peer_release[*] cr_seen_next[*] cr_report_valid}]
# cr_port_id is tied at the top and sets the ring node number, which the
# ring node decodes on ring_clk, so it is timed as a ring input
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid cr_port_id[*]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set lane_outputs [get_ports {tx_lane[*]}]
set lane_inputs [get_ports {rx_lane[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_load 4 $core_outputs
set_load 4 $ring_outputs
set_load 4 $scan_outputs
set_load 2 $lane_outputs
set_load 2 [get_ports tx_fclk]

# scan chains
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# down, up and credit buses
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

# transmit lanes and forwarded clock, plain outputs of their flops
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 2000 $lane_outputs
set_output_delay {*}$tx_outside -min 0 $lane_outputs
set tx90_outside [at_mean_arrival tx_clk90]
set_output_delay {*}$tx90_outside -max 2000 [get_ports tx_fclk]
set_output_delay {*}$tx90_outside -min 0 [get_ports tx_fclk]

# receive lanes
set rx_outside [at_mean_arrival rx_fclk]
set_input_delay {*}$rx_outside -max 2000 $lane_inputs
set_input_delay {*}$rx_outside -min 0 $lane_inputs

# asynchronous resets
# each reset input is taken only by the reset synchronizers of its domains;
# the bound is the functional one, and hold has no meaning for an
# asynchronous input
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
