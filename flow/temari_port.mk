# port partition, hardened once and placed four times

export DESIGN_NAME := temari_port
DESIGN_JSON := designs/temari_port.json
# the RTL's own B unless a trial gives one (make B=8)
export VERILOG_TOP_PARAMS := $(if $(B),B=$(B))
export SYNTH_BLACKBOXES :=
export SDC_FILE := constraints/temari_port.func.sdc
export SHIFT_SDC_FILE := constraints/temari_port.shift.sdc

# synthesis
export SYNTH_MEMORY_MAX_BITS := 16384
export SYNTH_CLOCK_GATE_MIN_BITS := 8
export SYNTH_SCAN_DERATE := 0.025

# floorplan: 200 x 78 um at 64 % in the architecture's estimate
export CORE_UTILIZATION := 64
export CORE_ASPECT_RATIO := 0.39
export CORE_MARGIN := 1.08

# pins: buses on vertical layers at north and south, the ring and scan on a horizontal one
export PIN_LAYER_VERTICAL := M5
export PIN_LAYER_HORIZONTAL := M4
export PIN_MIN_TRACKS := 2

# lane flops in the rows along the south edge
export LANE_ROWS := 3
export MACRO_HALO_UM := 2

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export MIN_CLOCK_ROUTING_LAYER := M4
export ROUTING_LAYER_ADJUSTMENT := 0.25

# placement, after a buffer on every switching port
export PLACE_DENSITY := 0.70
export PLACE_LEVEL_SCRIPT := flow/port_buffers.tcl
export PORT_BUFFER := BUFx2_ASAP7_75t_R
export LANE_PORT_BUFFER := BUFx2_ASAP7_75t_SL

# placement reruns when the buffer script changes; the rule must not become
# the default goal, which stays with the Makefile
$(STAMPS)/place: $(PLACE_LEVEL_SCRIPT)
.DEFAULT_GOAL :=

# clock trees: SLVT buffers, a non-default rule on the upper levels
export CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CLOCK_NDR := half
export CTS_MAX_SKEW := 30

# lane chains and their branches; the lanes' branch is delayed to about the
# mean arrival of tx_clk, which the shift mode's pin budget counts from, and
# the forwarded clock's branch so that the lanes' setup and hold slacks at
# the slow corner come out even
export LANE_FLOP_SIZE := x4
export LANE_GATE_SIZE := x2
export LANE_SPLIT_BUFFER := BUFx2_ASAP7_75t_SL
export LANE_BRANCH_ROOT := BUFx16f_ASAP7_75t_SL
export LANE_BRANCH_LEAF := BUFx8_ASAP7_75t_SL
export LANE_BRANCH_FANOUT := 16
export LANE_BRANCH_DELAY := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export FORWARD_BRANCH_DELAY := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL

# the receive tree, built again over the whole rx_fclk domain after the
# stock trees and the lane branches: two roots in the middle of the domain,
# the wide clock gates beside them in SLVT and driving their leaves directly,
# the narrow gates in SLVT on one leaf, the ungated registers behind a buffer
# and one driver for each part of at most eight leaves, and delay cells
# wherever a group runs early. The capture branch is brought as near to the
# tree's earliest register as its delay cells allow, never past the latest,
# and each lane gets one cell more on its data path for its hold margin
export CTS_LEVEL_SCRIPT := flow/rx_tree.tcl
export RX_TREE_ROOTS := 2
export RX_TREE_ROOT := BUFx16f_ASAP7_75t_SL
export RX_TREE_GATE := ICGx8DC_ASAP7_75t_SL
export RX_TREE_NARROW_GATE := ICGx2_ASAP7_75t_SL
export RX_TREE_DRIVER := BUFx16f_ASAP7_75t_SL
export RX_TREE_DRIVER_FANOUT := 8
export RX_TREE_LEAF := BUFx12f_ASAP7_75t_SL
export RX_TREE_FANOUT := 16
export RX_TREE_DELAY := BUFx2_ASAP7_75t_SL
export RX_TREE_DELAY_PS := 20
export RX_TREE_SPREAD_PS := 14
export RX_TREE_CAPTURE_LEAD_PS := 0
export RX_TREE_ROUNDS := 8
export RX_LANE_DELAY := BUFx2_ASAP7_75t_R

# the tree stage reruns when the receive tree's script changes; the rule
# must not become the default goal either
$(STAMPS)/cts: $(CTS_LEVEL_SCRIPT)
.DEFAULT_GOAL :=

# repair after the tree and the global route, at both corners
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS := 5
export HOLD_BUFFER_PERCENT := 20
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# transmit lanes whose data leaves early: the pin buffer, then the XOR, steps
# to the next slower flavour while the lane's setup slack at every corner
# stays this far above the worst lane's before the edit. The room covers the
# gap between the stage's timing and sign-off's, which was up to 0.3 ps wider
# on some lanes than on the worst one (run ci11). The steps stop at LVT,
# because the kit's fast RVT Liberty gives the XOR an A to Y arc that its
# slow one lacks, and the timer passes that arc by
export ECO_LANE_CELLS := buffer gate
export ECO_LANE_FLAVOURS := SL L
export ECO_LANE_SETUP_ROOM_PS := 0.3
ECO_VALUES := ECO_LANE_CELLS ECO_LANE_FLAVOURS ECO_LANE_SETUP_ROOM_PS

# fill and the GDS: pin shapes (x/251) copied to the drawing datatype
export FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_PIN_LAYERS := 20/251:20/0 30/251:30/0 40/251:40/0 50/251:50/0 60/251:60/0

# clocks for the equivalence check
export EQUIV_CLOCKS := core_clk tx_clk tx_clk90 rx_fclk ring_clk

# the furthest stage that the flow reaches so far. The floorplan check and
# the equivalence check both read the final stage, so the flow builds it and
# they never build it side by side
LAST_STAGE := final
CHECK_DEF := $(OUT)/final/final.def
EQUIV_STAGE := final/final
LAST_FIGURES := 5_4_eco
