{
 "top": "temari_port",
 "files": [
  "rtl/common/temari_pkg.sv",
  "rtl/common/temari_clock_gate.sv",
  "rtl/common/temari_fifo_async.sv",
  "rtl/common/temari_fifo_reset.sv",
  "rtl/common/temari_reset_sync.sv",
  "rtl/common/temari_ring_node.sv",
  "rtl/common/temari_sync.sv",
  "rtl/port/temari_port.sv",
  "rtl/port/temari_port_builder.sv",
  "rtl/port/temari_port_capture.sv",
  "rtl/port/temari_port_compact.sv",
  "rtl/port/temari_port_compact_select.sv",
  "rtl/port/temari_port_crc_xor.sv",
  "rtl/port/temari_port_credit.sv",
  "rtl/port/temari_port_expand.sv",
  "rtl/port/temari_port_extract.sv",
  "rtl/port/temari_port_framer.sv",
  "rtl/port/temari_port_input.sv",
  "rtl/port/temari_port_lane_launch.sv",
  "rtl/port/temari_port_link.sv",
  "rtl/port/temari_port_link_control.sv",
  "rtl/port/temari_port_link_count_cross.sv",
  "rtl/port/temari_port_link_crc.sv",
  "rtl/port/temari_port_link_handshake.sv",
  "rtl/port/temari_port_link_receive.sv",
  "rtl/port/temari_port_packer.sv",
  "rtl/port/temari_port_plan.sv",
  "rtl/port/temari_port_prefix.sv",
  "rtl/port/temari_port_registers.sv",
  "rtl/port/temari_port_rotate.sv",
  "rtl/port/temari_port_serializer.sv",
  "rtl/port/temari_port_start.sv",
  "rtl/port/temari_port_up.sv"
 ],
 "inc": [
  "rtl/common"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "tx_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "tx_clk90",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "rx_fclk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "tx_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "temari_tb",
  "files": [
   "rtl/memory/fakeram7_128x64.sv",
   "rtl/memory/fakeram7_64x256.sv",
   "rtl/memory/fakeram_256x64.sv",
   "rtl/memory/temari_ram_128x64.sv",
   "rtl/memory/temari_ram_256x64.sv",
   "rtl/memory/temari_ram_64x256.sv",
   "rtl/top/temari_d2d.sv",
   "rtl/top/temari_down_station.sv",
   "rtl/top/temari_down_trunk.sv",
   "rtl/top/temari_egress.sv",
   "rtl/top/temari_egress_control.sv",
   "rtl/top/temari_entry_control.sv",
   "rtl/top/temari_ingress.sv",
   "rtl/top/temari_reassembly.sv",
   "rtl/top/temari_reassembly_arbiter.sv",
   "rtl/top/temari_reassembly_arrival.sv",
   "rtl/top/temari_reassembly_cross.sv",
   "rtl/top/temari_reassembly_default_map.sv",
   "rtl/top/temari_restart.sv",
   "rtl/top/temari_steering.sv",
   "rtl/top/temari_top_registers.sv",
   "rtl/top/temari_up_offer.sv",
   "rtl/top/temari_up_station.sv",
   "rtl/top/temari_window.sv",
   "tb/temari_tb_pkg.sv",
   "tb/temari_scoreboard_pkg.sv",
   "tb/temari_sibling.sv",
   "tb/temari_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=lowfill",
   "+test=reset_core",
   "+test=reset_tx",
   "+test=reset_rx",
   "+test=reset_ring",
   "+test=lane_errors",
   "+test=outage",
   "+test=idle_gap",
   "+test=backpressure",
   "+test=ring_collide"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/temari_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/temari_port.mk",
  "sdc": [
   "constraints/temari_port.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}