run,level,stage,rtl,B,cells,area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,record
s0,temari_port,synthesis,earlier draft,16,104817,15585,,-452 (estimate),,,,,first_synthesis.rst
1,temari_port,synthesis,96a9f61b8048,16,64428,12667,,-289 (estimate),,,,,first_synthesis.rst
1,temari_port,synthesis,96a9f61b8048,8,61820,12256,,-269 (estimate),,,,,first_synthesis.rst
1,temari_d2d,synthesis,96a9f61b8048,,68265,38513,,-24 (estimate),,,,,first_synthesis.rst
1,temari_port,placement,96a9f61b8048,16,73724 instances,15351,66.5,-185.5,-15546,-6.7,,,port_placement.rst
1,temari_d2d,placement,edited after 96a9f61b8048,,155798 instances,142247,64.7,-2311.3,-3836417,-3798.4,,,top_first_global_route.rst
1,temari_d2d,global route,edited after 96a9f61b8048,,155798 instances,142247,64.7,-2684.7,-5062683,-1836.9,2317,,top_first_global_route.rst
2,temari_d2d,global route,edited after 96a9f61b8048,,154546 instances,142158,,-2856.4,-4435159,-1840.0,6000,,top_first_global_route.rst
3,temari_d2d,placement,edited after 96a9f61b8048,,165150 instances,142916,,-2334.0,-2129421,-3782.7,,,top_first_global_route.rst
3,temari_d2d,global route,edited after 96a9f61b8048,,165150 instances,142916,,-2737.9,-2821499,-1627.7,598,,top_first_global_route.rst
4,temari_d2d,placement,edited after 96a9f61b8048,,163894 instances,142835,64.5,-2346.0,-2834929,-3788.0,,,top_first_global_route.rst
4,temari_d2d,global route,edited after 96a9f61b8048,,163894 instances,142835,64.5,-2750.3,-3702747,-1630.4,3294,,top_first_global_route.rst
5,temari_d2d,placement,96a9f61b8048,,152822 instances,142033,64.4,-2370.9,-3274571,-3788.0,,,top_first_global_route.rst
5,temari_d2d,global route,96a9f61b8048,,152822 instances,142033,64.4,-2742.6,-4075370,-1630.3,3924,,top_first_global_route.rst
6,temari_port,placement,96a9f61b8048,16,73724 instances,15351,66.8,-185.5,-15546,-6.7,,,functional_scan_bound.rst
6,temari_d2d,placement,96a9f61b8048,,153888 instances,142099,64.6,-2171.9,-3413253,-254.4,,,functional_scan_bound.rst
6,temari_d2d,global route,96a9f61b8048,,153888 instances,142099,64.6,-2510.7,-4386273,-69.1,703,,functional_scan_bound.rst
ci2,temari_port,placement,94c83db3802b,16,76719 instances,15963,66.0,-112.3,-3726,-27.6,,,first_ci.rst
ci2,temari_d2d,placement,94c83db3802b,,163262 instances,148259,64.8,-1836.9,-2658512,-603.1,,,first_ci.rst
ci2,temari_d2d,global route,94c83db3802b,,163262 instances,148259,64.8,-2089.2,-3502130,-212.3,1496,,first_ci.rst
ci3,temari_port,placement,8098f9442e7b,8,70859 instances,15099,65.8,-103.8,-3323,-28.0,,,first_ci.rst
ci3,temari_d2d,placement,8098f9442e7b,,185079 instances,147357,64.9,-1885.8,-1332669,-647.9,,,first_ci.rst
ci3,temari_d2d,global route,8098f9442e7b,,185079 instances,147357,64.9,-2120.9,-1833979,-234.3,1645,,first_ci.rst
ci4,temari_port,placement,11bf6d6cd6f4,8,70859 instances,15099,65.8,-103.8,-3323,-28.0,,,first_ci.rst
ci4,temari_d2d,placement,11bf6d6cd6f4,,181626 instances,147128,64.8,-1352.5,-1117313,-647.5,,,first_ci.rst
ci4,temari_d2d,global route,11bf6d6cd6f4,,181626 instances,147128,64.8,-1504.1,-1441883,-232.9,671,,first_ci.rst
ci5,temari_port,placement,dc59326d438b,8,70859 instances,15099,65.8,-103.8,-3323,-28.0,,,first_ci.rst
ci5,temari_d2d,placement,dc59326d438b,,183467 instances,147274,64.8,-1860.5,-1586063,-648.0,,,first_ci.rst
ci5,temari_d2d,global route,dc59326d438b,,183467 instances,147274,64.8,-2081.2,-2099919,-233.1,2834,,first_ci.rst
r1,temari_port,detailed route,9c40ff9 (port RTL) with the layout scripts of port_first_route.rst,8,85768 instances,16504,72.3,-27.1,,-28.3,55,0,port_first_route.rst
scan1,temari_port,placement,779a2cbb5f14,8,71589 instances,15189,66.1,-82.9,-3017,-28.5,,,scan_chains.rst
scan1,temari_d2d,placement,779a2cbb5f14,,171105 instances,145469,64.6,-915.0,-973842,-564.4,,,scan_chains.rst
toprtl-0,temari_d2d,synthesis,top pipelining after 9c40ff9,8,91450,42556.8,,-2 (estimate),,,,,top_size_and_wires.rst
toprtl-0,temari_d2d,placement,top pipelining after 9c40ff9,8,181626 instances,147128.4,64.6,-1352.5,-1117313,-647.5,,,top_size_and_wires.rst
toprtl-0,temari_d2d,global route,top pipelining after 9c40ff9,8,181626 instances,147128.4,64.6,-1504.1,-1441883,-232.9,1126,,top_size_and_wires.rst
toprtl-1,temari_d2d,synthesis,top size and wires,8,83008,41215.5,,-1 (estimate),,,,,top_size_and_wires.rst
toprtl-1,temari_d2d,placement,top size and wires,8,173787 instances,145638.7,64.6,-1481.5,-1077154,-645.0,,,top_size_and_wires.rst
toprtl-1,temari_d2d,global route,top size and wires,8,173787 instances,145638.7,64.6,-1583.3,-1461349,-233.8,980,,top_size_and_wires.rst
o15,temari_d2d,placement,16f2854cf57c,8,171647 instances,145962,60.6,-2202.8,-947465,-642.6,,,top_global_route_overflow.rst
o15,temari_d2d,global route,16f2854cf57c,8,171647 instances,145962,60.6,-2619.3,-1215425,-236.2,26,,top_global_route_overflow.rst
portrtl0,temari_port,placement,9c40ff9 (port RTL) on the flow of port_lowfill_timing.rst,8,70366 instances,15065,65.9,-32.3,-1019,-46.4,,,port_lowfill_timing.rst
portrtl1,temari_port,placement,port RTL of port_lowfill_timing.rst,8,70215 instances,15102,65.9,-27.6,-932,-43.7,,,port_lowfill_timing.rst
ring1,temari_d2d,bench,9c40ff9 with the ring node of ring_node_reset.rst,,,,,,,,,,ring_node_reset.rst
xing1,temari_port,detailed route (crossings),routed layout of run r1,8,,,,,,,,,clock_crossings.rst
xing1,temari_d2d,placement (crossings),placed layout of run toprtl-1,,,,,,,,,,clock_crossings.rst
mut5,temari_d2d,mutants,4fbfd19,8,,,,,,,,,bench_mutant_survivors.rst
mut5,temari_port,mutants,4fbfd19,8,,,,,,,,,bench_mutant_survivors.rst
ci6,both,CI (17 steps),4fbfd19,8,,,,,,,,,ci_side_by_side.rst
ci7,both,CI (17 steps),988ef41,8,,,,,,,,,ci_side_by_side.rst
portrtl3-1,temari_port,synthesis (rtl check),e2e2e70 with one register per FIFO entry,8,63844,12548.6,,-187 (estimate),,,,,port_fifo_storage.rst
portrtl3-2,temari_port,synthesis,e2e2e70 with the receive FIFO,8,63966,12564.8,,-177 (estimate),,,,,port_receive_fifo.rst
toprtl3,temari_d2d,synthesis,e2e2e70 with the egress of top_egress_read_data.rst,8,88530,42784,,-323 (estimate),,,,,top_egress_read_data.rst
toprtl3,both,bench,e2e2e70 with the egress of top_egress_read_data.rst,8,,,,,,,,,top_egress_read_data.rst
ring3,temari_d2d,bench (ring unit testbench and sign-off bench),e2e2e70 with the ring edits of ring_reset_outcomes.rst,8,,,,,,,,,ring_reset_outcomes.rst
restart3,temari_d2d,unit testbench and link model,e2e2e70 with the serial-order table,8,,,,,,,,,restart_serial_order.rst
r2,temari_port,final (detailed route),e2e2e70 with pin buffers (netlist and floorplan of the earlier build),8,85990 instances,16462,72.2,-32.1,-1891.1,-28.2,14,0,port_buffers.rst
so2,temari_port,sign-off electrical slack parasitics,layout of run r2,8,,,,-32.5,,-27.9,,,port_buffers.rst
t2,temari_port,targets interface,layout of run r2,8,,,,,,,,,lane_table_scripts.rst
t3,temari_d2d,targets flat (estimated wires; not judged),placed top of CI 988ef41 with the port before r2,8,,,,,,,,,lane_table_scripts.rst
verif3,both,bench mutants coverage,9b01f58 with the serial-order table and the bench of bench_link_skew_stall_ring.rst,8,,,,,,,,,bench_link_skew_stall_ring.rst
r3,temari_port,final (detailed route),221d59e,8,63936,,72.3,-33.3,-2309.0,-26.9,,0,port_receive_fifo.rst
so3,temari_port,whole sign-off (drc and gate-level still running at the time of writing),layout of run r3,8,,,,-33.2,,-26.8,,,port_receive_fifo.rst
fz1,both,floorplan (outline at RTL freeze),1c7349b,8,88068 top / 63993 port,19613.1 top / 14673.4 port,58.4 (estimate) / 63.8,,,,,,rtl_freeze.rst
tp1,temari_d2d,placement,e2e2e70,8,160240 instances,145518.1,,-713.3,-168338,-661.6,,,top_place_trunks.rst
tp1,temari_d2d,global route,e2e2e70,8,160240 instances,145518.1,,-309.6,-142887,-267.1,52,,top_place_trunks.rst
tp2,temari_d2d,placement,e2e2e70,8,160317 instances,145984.5,,-89.3,-19487,-127.8,,,top_place_trunks.rst
tp2,temari_d2d,global route,e2e2e70,8,160317 instances,145984.5,,-108.1,-58675,-68.4,48,,top_place_trunks.rst
tp3,temari_d2d,placement,e2e2e70,8,164980 instances,145814.6,,-615.3,-529550,-127.8,,,top_place_trunks.rst
tp3,temari_d2d,global route,e2e2e70,8,164980 instances,145814.6,,-653.6,-697487,-57.1,93,,top_place_trunks.rst
tp4,temari_d2d,placement,e2e2e70,8,160326 instances,145699.5,,-89.3,-19244,-127.8,,,top_place_trunks.rst
tp4,temari_d2d,global route,e2e2e70,8,160326 instances,145699.5,,-146.2,-68800,-59.0,35,,top_place_trunks.rst
c1,temari_d2d,clock trees,e2e2e70,8,,,,-741.2 (shift; func -239.0),,-124.2,,,top_first_route.rst
c1,temari_d2d,global route,e2e2e70,8,,,,-651.3 (shift; func -226.4),,-81.4,638,,top_first_route.rst
c2,temari_d2d,clock trees,e2e2e70,8,,,,-771.4 (shift; func -345.0),,-124.2,,,top_first_route.rst
c2,temari_d2d,global route,e2e2e70,8,,,,-668.6 (shift; func -301.9),,-83.1,273,,top_first_route.rst
c2,temari_d2d,detailed route,e2e2e70,8,210933 instances,152488.5,63.2,-571.7 (shift; func -224.8),,-101.2,,0,top_first_route.rst
r4,temari_port,final (detailed route),1c7349b with flow/rx_tree.tcl,8,,,71.6 (after the trees),-31.7,,-28.5,,0,port_receive_tree.rst
ci8,temari_d2d,detailed route (CI),718e343 (rtl-freeze),8,166151 instances (placed),147954 (placed),,-475.8 (shift; func -291.4),,-112.3,31,0,ci_frozen_rtl.rst
so4,temari_port,whole sign-off (mutants, gate-level and DRC unfinished at the time of writing),layout of run r4,8,63993,,,-32.2,,-28.0,,,port_signoff_r4.rst
ci9,temari_port,detailed route (CI),0a12160 (repairs after the freeze),8,66531,12924.7 (synthesis),,-33.1 (tx_fclk; core_clk +17.2),,-28.4,,0,repairs_after_freeze.rst
ci9,temari_d2d,detailed route (CI),0a12160 (repairs after the freeze),8,88091 (synthesis),42735.6 (synthesis),,-553.8 (shift; func -315.7),,-83.9 (tx0_fclk; core_clk -43.7 fast),310,0,repairs_after_freeze.rst
so5,temari_port,sign-off without DRC gate-level and bench group,layout of run ci9,8,66466,,,-34.0,,-27.3,,,repairs_after_freeze.rst
so6,temari_port,sign-off DRC (50 of 250 windows) and gate-level runs,layout of run ci9,8,,,,,,,,0,repairs_after_freeze.rst
rx1,temari_port,final (detailed route of the flow on 06b0b18; fill and final after it),06b0b18 (as run ci9),8,,,72.6,-33.1 (tx_fclk; core_clk +17.2),,-28.4,,0,port_receive_spread.rst
rx2,temari_port,final (trees to final from the placement of run rx1),06b0b18 with the receive tree of the record,8,,,72.6,-33.0 (tx_fclk; core_clk +30.8),,-28.6,,0,port_receive_spread.rst
rx3,temari_port,final,830f780 (frozen RTL) with the flow and constraints of 06b0b18,8,,,72.5,-1499.1 (cr_port_id timed as a ring input),,-92.3 (shift),,0,port_receive_spread.rst
rx4,temari_port,trees (the same 4_cts.def as run rx2),06b0b18 with the receive tree of the record,8,,,,-37.7 (tx_fclk),,-25.6,,,port_receive_spread.rst
rx5,temari_port,trees (the same 4_cts.def as run rx2),06b0b18 with the receive tree of the record as committed,8,,,,-37.7 (tx_fclk),,-25.6,,,port_receive_spread.rst
rx6,temari_port,final (the port build of CI on 5607a28; make targets only),5607a28,8,,,72.2,-29.3 (tx_fclk; core_clk +22.6),,-29.6,,0,port_receive_spread.rst
rx7,temari_port,final (trees to final from the placement of run rx6 at 4 threads),5607a28 with the capture balance and triggering edges of the record,8,,,72.2,-29.4 (tx_fclk; core_clk +49.4),,-29.7,,0,port_receive_spread.rst
rx8,temari_port,trees (the same 4_cts.def as run rx7 at 4 threads),5607a28 with the receive tree of the record as committed,8,,,,-34.8 (tx_fclk),,-26.8,,,port_receive_spread.rst
rx9,temari_port,trees at 8 threads (the same 4_cts.def as run rx7),5607a28 with the receive tree of the record as committed,8,,,,-34.8 (tx_fclk),,-26.8,,,port_receive_spread.rst
ci10,temari_port,detailed route (CI),8d1d50f (packer rate fix; first tree mend),8,66386,12914.9 (synthesis),,-29.3 (tx_fclk; core_clk +22.6),,-29.6,,,ci_port_rate_receive_tree.rst
ci10,temari_d2d,detailed route (CI),8d1d50f (packer rate fix; first tree mend),8,88091 (synthesis),42735.6 (synthesis),,-514.8 (shift; func -366.9),,-125.0 (tx0_fclk; core_clk -58.0 fast),,,ci_port_rate_receive_tree.rst
ci11,temari_port,detailed route (CI),3cb18f3 (capture balance of the receive tree),8,66386,12914.9 (synthesis),72.2,-29.4 (tx_fclk; core_clk +49.4),,-29.7,,0,ci_port_rate_receive_tree.rst
ci11,temari_d2d,detailed route (CI),3cb18f3 (capture balance of the receive tree),8,88091 (synthesis),42735.6 (synthesis),,-532.6 (shift; func -311.1),,-116.9 (tx0_fclk; core_clk -61.5 fast),151,0,ci_port_rate_receive_tree.rst
so7,temari_port,sign-off without the bench group (one partial run),layout of run ci11,8,66386,,,-31.2,,-28.1,,0,ci_port_rate_receive_tree.rst
t4,temari_d2d,targets (clocks interface flat latency),route of run ci11 with its final stage,8,,,,-823.3 (flat func slow),,-344.6 (flat),,,ci_port_rate_receive_tree.rst
eco1,temari_port,ECO after detailed route (pin buffer flavours; fill and final after it; sign-off slack),route of run ci11 (92024b8),8,66386,,,-31.2 (SS; -17.2 FF),,-27.5 (SS; -0.3 FF),,0,port_lane_hold_eco.rst
tr1,temari_d2d,stage after detailed route (router's repair on extracted wires),trunks on M6 and ring balance at the root (port of run ci11),8,88091 (synthesis),,,-530.0 (shift; func -468.7),,-79.9 (shift rx2_fclk; tx0_fclk -73.7),,0,top_trunks_ring_repair.rst
tr2,temari_d2d,stage after detailed route (router's repair; rounds undone),inverter trunks at twice the width; out_ready and scan inputs on M6 and M7; held nets in shift's hold repair,8,88091 (synthesis),,,-681.0 (shift; func -335.2),,-123.8 (tx0_fclk),,0,top_trunks_ring_repair.rst
tr3,temari_d2d,stage after detailed route (hold cells at the memories),trunks on M6; ring balance at the top's leaves; held nets in shift's hold repair (port of run eco1),8,88091 (synthesis),,,-490.7 (shift; func -348.0),,-87.9 (tx0_fclk; core_clk +5.9 fast),461,0,top_trunks_ring_repair.rst
t5,temari_d2d,targets (physical clocks interface flat latency),layout of run tr3 with its final stage,8,,,,-821.2 (flat func slow),,-343.1 (flat),,,top_trunks_ring_repair.rst
ci12,temari_port,stage after detailed route (CI),ac43506 (lane flavours after routing),8,66386,12914.9 (synthesis),72.2,-29.4 (tx_fclk; core_clk +49.4),,-28.9 (tx_fclk),,0,top_trunks_ring_repair.rst
ci12,temari_d2d,stage after detailed route (CI),ac43506 (matched trunks; ring balance; hold cells at the memories),8,88091 (synthesis),42735.6 (synthesis),,-490.7 (shift; func -348.0),,-87.9 (tx0_fclk; core_clk +5.9 fast),461,0,top_trunks_ring_repair.rst
b0,temari_d2d,stage after detailed route,ac43506 rebuilt,8,88091 (synthesis),,,-490.7 (shift; func -348.0),,-87.9 (tx0_fclk),461,0,top_egress_gates_window.rst
eg1,temari_d2d,stage after detailed route,out_bitmap over the pairs,8,88091 (synthesis),,,-523.9 (shift; func -294.1),,-97.5 (tx0_fclk),,0,top_egress_gates_window.rst
eg2,temari_d2d,stage after detailed route,eg1 with clock gates split by place (dropped),8,88091 (synthesis),,,-502.0 (shift; func -282.4),,-99.1 (tx0_fclk),,0,top_egress_gates_window.rst
eg3,temari_d2d,stage after detailed route,eg1 with SLVT clock gates and a full global route after repair,8,88091 (synthesis),,,-230.7 (func; shift not read),,-106.5 (tx0_fclk),262,0,top_egress_gates_window.rst
eg4,temari_d2d,stage after detailed route,eg2 with SLVT clock gates and a full global route after repair,8,88091 (synthesis),,,-527.5 (shift; func -247.3),,-105.2 (tx0_fclk),60,0,top_egress_gates_window.rst
eg5,temari_d2d,stage after detailed route,eg4 with the transmit window trim,8,88091 (synthesis),,,-527.5 (shift; func -247.3),,-89.8 (tx0_fclk),60,0,top_egress_gates_window.rst
t6,temari_d2d,targets (physical clocks interface flat latency),layout of run eg5 with its final stage,8,,,,-799.9 (flat func slow),,-324.8 (flat),,,top_egress_gates_window.rst
eg6,temari_d2d,stage after detailed route,eg3 with the better of two global routes and the window trim,8,88091 (synthesis),,,-517.1 (shift; func -237.7),,-84.0 (tx0_fclk),45,0,top_egress_gates_window.rst
eg7,temari_d2d,stage after detailed route,eg6 with the trunks' spacing rule,8,88091 (synthesis),,,-463.8 (shift; func -267.6),,-81.0 (tx0_fclk),34,0,top_egress_gates_window.rst
eg8,temari_d2d,stage after detailed route,eg7 with RVT tx_clk taps (dropped),8,88091 (synthesis),,,-463.8 (shift; func -267.6),,-80.0 (shift rx1_fclk; tx0_fclk -76.5),34,0,top_egress_gates_window.rst
eg9,temari_d2d,stage after detailed route,eg7 with LVT tx_clk taps (dropped),8,88091 (synthesis),,,-463.8 (shift; func -267.6),,-80.0 (shift rx1_fclk; tx0_fclk -76.8),34,0,top_egress_gates_window.rst
t7,temari_d2d,targets (physical clocks interface flat latency),layout of run ci13 with its final stage,8,,,,-784.0 (flat func slow),,-308.9 (flat),,,top_egress_gates_window.rst
ci13,temari_port,stage after detailed route (CI),7dfefe8,8,66386,12914.9 (synthesis),72.2,-29.4 (tx_fclk; core_clk +49.4),,-28.9 (tx_fclk),,0,top_egress_gates_window.rst
ci13,temari_d2d,stage after detailed route (CI),7dfefe8 (bitmap pins over the pairs; SLVT gates; spaced trunks; better of two routes; window trim),8,88091 (synthesis),42735.6 (synthesis),,-463.8 (shift; func -267.6),,-81.0 (tx0_fclk; core_clk +1.9 fast),34,0,top_egress_gates_window.rst
t8,temari_d2d,targets (clocks interface flat latency),layout of run eg8 with its final stage,8,,,,-772.3 (flat func slow),,-308.9 (flat),,,top_egress_gates_window.rst
t9,temari_d2d,targets (clocks interface flat latency),layout of run eg9 with its final stage,8,,,,-779.7 (flat func slow),,-308.9 (flat),,,top_egress_gates_window.rst
ci14,temari_port,stage after detailed route (CI),ed64ab1,8,66386,12914.9 (synthesis),72.2,-29.4 (tx_fclk; core_clk +49.4),,-28.9 (tx_fclk),,0,top_egress_gates_window.rst
ci14,temari_d2d,stage after detailed route (CI),ed64ab1 (documents after ci13; the same DEF),8,88091 (synthesis),42735.6 (synthesis),,-463.8 (shift; func -267.6),,-81.0 (tx0_fclk; core_clk +1.9 fast),34,0,top_egress_gates_window.rst
