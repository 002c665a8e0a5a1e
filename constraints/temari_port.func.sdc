source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# transmit clocks
create_clock -name tx_clk -period 800 -waveform {0 400} [get_ports tx_clk]
create_clock -name tx_clk90 -period 800 -waveform {200 600} [get_ports tx_clk90]
set_clock_uncertainty -setup 24 [get_clocks {tx_clk tx_clk90}]
set_clock_uncertainty -hold 8 [get_clocks {tx_clk tx_clk90}]

# forwarded clock
# a Liberty view of the port is written with timing_view set, and then
# tx_fclk stays a plain output, so the view has its tx_clk90 arcs
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]
if {!$timing_view} {
  # the edges follow tx_clk90 edge for edge, so its rise is traced through
  # the rising-edge flop and its fall through the falling-edge flop
  create_generated_clock -name tx_fclk -source [get_ports tx_clk90] -edges {1 2 3} [get_ports tx_fclk]
  set_clock_uncertainty -setup 24 [get_clocks tx_fclk]
  set_clock_uncertainty -hold 8 [get_clocks tx_fclk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency -source [get_clocks tx_fclk]
    set_propagated_clock [get_clocks tx_fclk]
  } else {
    # an ideal tx_fclk would miss its own flop and XOR, which every lane
    # passes on tx_clk; about that much at the slow corner is added
    set_clock_latency -source 140 [get_clocks tx_fclk]
  }
}

# receive clock
create_clock -name rx_fclk -period 800 [get_ports rx_fclk]
set_clock_uncertainty -setup 24 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk]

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

# a view leaves the drivers out, because its arcs would count them twice
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
}
set_load 4 $core_outputs
set_load 4 $ring_outputs
set_load 4 $scan_outputs
set_load 2 $lane_outputs
set_load 2 [get_ports tx_fclk]

# down, up and credit buses
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 374 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 374 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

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
# domain a crossing and hold every chain's ends to core_clk across the port
set_max_delay 709 -ignore_clock_latency -from $scan_inputs
# hold has no meaning for an input that is static in this mode
set_false_path -hold -from $scan_inputs
# the same bound on the scan outputs, which follow each chain's last flop
set_max_delay 709 -ignore_clock_latency -to $scan_outputs
# hold has no meaning for an output that nothing reads in this mode
set_false_path -hold -to $scan_outputs

# transmit lanes, 200 ps from each tx_fclk edge within 30 ps at the pins
if {!$timing_view} {
  set_output_delay -clock tx_fclk -max 170 $lane_outputs
  set_output_delay -clock tx_fclk -min -170 $lane_outputs
  set_output_delay -clock tx_fclk -clock_fall -max 170 -add_delay $lane_outputs
  set_output_delay -clock tx_fclk -clock_fall -min -170 -add_delay $lane_outputs
}

# receive lanes, valid 125 ps either side of each rx_fclk edge at the pins
set_input_delay -clock rx_fclk -max 275 $lane_inputs
set_input_delay -clock rx_fclk -min 125 $lane_inputs
set_input_delay -clock rx_fclk -clock_fall -max 275 -add_delay $lane_inputs
set_input_delay -clock rx_fclk -clock_fall -min 125 -add_delay $lane_inputs

# asynchronous resets
# each reset input is taken only by the reset synchronizers of its domains;
# one core period bounds its spread over them, and hold has no meaning for
# an asynchronous input
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings out of core_clk
# transmit buffer words and write pointer, receive buffer read pointer, link
# state, node number and ring acknowledge, all through synchronizers or
# Gray-coded FIFOs; one core period bounds the skew between bits of a Gray
# pointer or a held word
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {tx_clk tx_clk90 rx_fclk ring_clk}]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {tx_clk tx_clk90 rx_fclk ring_clk}]

# crossings out of the transmit clocks
# transmit buffer read pointer and reset handshake, through synchronizers
set_max_delay 709 -ignore_clock_latency -from [get_clocks {tx_clk tx_clk90}] -to [get_clocks {core_clk rx_fclk ring_clk}]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks {tx_clk tx_clk90}] -to [get_clocks {core_clk rx_fclk ring_clk}]

# crossings out of rx_fclk
# receive buffer words and write pointer, finished count into tx_clk and
# reset handshakes, through synchronizers or Gray-coded FIFOs
set_max_delay 709 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks {core_clk tx_clk tx_clk90 ring_clk}]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks {core_clk tx_clk tx_clk90 ring_clk}]

# crossings out of ring_clk
# ring request fields and toggle, held stable while the toggle crosses
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk tx_clk tx_clk90 rx_fclk}]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk tx_clk tx_clk90 rx_fclk}]
