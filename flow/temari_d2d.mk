# top level: ingress, steering, reassembly, egress and the four port partitions

export DESIGN_NAME := temari_d2d
DESIGN_JSON := design.json
# the RTL's own B unless a trial gives one (make B=16), which the port's build takes too
export VERILOG_TOP_PARAMS := $(if $(B),B=$(B))
export SYNTH_BLACKBOXES := temari_port
export SDC_FILE := constraints/temari_d2d.func.sdc
export SHIFT_SDC_FILE := constraints/temari_d2d.shift.sdc

# the port partition as a block
PORT_OUT := $(BUILD)/temari_port
export BLOCK_LEFS := $(PORT_OUT)/views/temari_port.lef
export BLOCK_LIBS := $(PORT_OUT)/views/temari_port_slow.lib
export BLOCK_NAMES := temari_port

# synthesis
export SYNTH_MEMORY_MAX_BITS := 16384
export SYNTH_CLOCK_GATE_MIN_BITS := 8
export SYNTH_SCAN_DERATE := 0.025

# floorplan: the row of ports with the keep-out sets the width and the bands
# stacked over the ports the height, both more than 62 % of the measured
# area needs, the ports' footprints counted as used; the station band is
# sized for its horizontal wires at global route
export CORE_UTILIZATION := 62
export CORE_ASPECT_RATIO := 0.2
export CORE_MARGIN := 1.08
export KEEPOUT_UM := 40
export LANE_BAND_UM := 3
export PORT_SPACING_UM := 10
export STATION_BAND_UM := 70
export NORTH_BAND_UM := 10
export MIDDLE_GAP_UM := 150
export PAIR_CHANNEL_UM := 18
export MACRO_HALO_UM := 2

# pins
export PIN_LAYER_VERTICAL := M5 M7
export PIN_LAYER_HORIZONTAL := M4
export PIN_MIN_TRACKS := 2

# power: the mesh on M8 and M9 is fed at bumps of each supply on this pitch
export BUMP_PITCH_UM := 50

# routing; M8 and M9 carry the power mesh
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_ROUTING_LAYER := M4
# the edges over the kept share after the tree and its repairs had free
# tracks, one or two each on M2 and M4, so a fifth is kept there
export ROUTING_LAYER_ADJUSTMENT := 0.2
# M5 to M7 reach no cell or memory pin, so they keep less room for pin access
export LAYER_ADJUSTMENTS := M5-M7 0.15
# the overflow still falls after the router's default 50 rounds
export GLOBAL_ROUTE_ROUNDS := 100
# the incremental routes after repair keep more overflow than a new route
export GLOBAL_ROUTE_AGAIN := 1

# placement with setup repair for the long hops, and one lane buffer between
# each lane's pin and its port's pin
export PLACE_DENSITY := 0.65
export PLACE_REPAIR_TIMING := 1
export LANE_BUFFER := BUFx4_ASAP7_75t_SL

# the transmit trunks' buffers, layers and spacing from other wires, and the
# width of the arrival queues' regions. Both trunks run on M6 with M5 for
# the steps, because the router otherwise put some segments of one trunk on
# M4, whose resistance made that clock later at every port downstream
export TX_TRUNK_BUFFER := BUFx12f_ASAP7_75t_SL
export TX_TRUNK_LAYERS := M5-M6
export TX_TRUNK_SPACING_UM := 0.2
export ARRIVAL_REGION_UM := 25
# the clock gates' cell at the top
export CLOCK_GATE_TOP_CELL := ICGx1_ASAP7_75t_SL
PLACE_LEVEL_VALUES := CLOCK_GATE_TOP_CELL TX_TRUNK_SPACING_UM
$(STAMPS)/place: flow/place_temari_d2d.tcl flow/nets_temari_d2d.tcl tools/hooks/net_layers.tcl

# clock trees: SLVT buffers with a non-default rule on the upper levels; the
# ports' core_clk pins are balanced by the insertion that their views give
export CLOCK_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CLOCK_NDR := half
export CTS_MAX_SKEW := 30
# buffers in front of the leaves of the top's ring registers bring them to
# core_clk's mean arrival within half a buffer, or within this tolerance
# before the first; SLVT, as the core_clk tree, so that both scale alike
# between the corners
export RING_BALANCE_BUFFER := BUFx4_ASAP7_75t_SL
export RING_BALANCE_TOLERANCE_PS := 15
export RING_BALANCE_MOST := 12
$(STAMPS)/cts: flow/cts_temari_d2d.tcl
$(STAMPS)/grt: flow/cts_temari_d2d.tcl flow/nets_temari_d2d.tcl tools/hooks/net_layers.tcl

# repair after the tree and the global route, at both corners; the memories'
# inputs need about 50 ps of hold
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS := 5
export HOLD_BUFFER_PERCENT := 20
# shift's hold repair leaves the nets of paths within this much of func's
# setup as they are
export SHIFT_HOLD_GUARD_PS := 100
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# hold cells after detailed routing in front of the memory pins that it
# left short, counted at the cell's least fast delay and its slow delay
export ECO_HOLD_CELL := HB4xp67_ASAP7_75t_R
export ECO_HOLD_CELL_FAST_PS := 36
export ECO_HOLD_CELL_SLOW_PS := 85
# flavours of the lane and forwarded clock buffers, fastest first, from
# which the stage after routing centres each port's transmit window
export ECO_TRIM_FLAVOURS := SL L R
ECO_VALUES := ECO_HOLD_CELL ECO_HOLD_CELL_FAST_PS ECO_HOLD_CELL_SLOW_PS ECO_TRIM_FLAVOURS

# fill and the GDS: the cells', the port's own, and pin shapes (x/251)
# copied to the drawing datatype; the memories are abstracts with no layout
export FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(PORT_OUT)/final/final.gds
export GDS_ALLOW_EMPTY := $(MACRO_NAMES)
export GDS_PIN_LAYERS := 20/251:20/0 30/251:30/0 40/251:40/0 50/251:50/0 60/251:60/0
$(STAMPS)/final: $(PORT_OUT)/final/final.gds

# clocks for the equivalence check
export EQUIV_CLOCKS := core_clk tx_clk tx_clk90 rx0_fclk rx1_fclk rx2_fclk rx3_fclk ring_clk

# the furthest stage that the flow reaches so far
LAST_STAGE := eco
CHECK_DEF := $(OUT)/5_4_eco.def
EQUIV_STAGE := 5_4_eco
LAST_FIGURES := 5_4_eco
