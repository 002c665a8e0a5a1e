# top level: ingress, steering, reassembly, egress and the four port partitions

export DESIGN_NAME := temari_d2d
DESIGN_JSON := design.json
export VERILOG_TOP_PARAMS :=
export SYNTH_BLACKBOXES := temari_port
export SDC_FILE := constraints/temari_d2d.func.sdc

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
export ROUTING_LAYER_ADJUSTMENT := 0.25
# M5 to M7 reach no cell or memory pin, so they keep less room for pin access
export LAYER_ADJUSTMENTS := M5-M7 0.15

# placement with setup repair for the long hops, and one lane buffer between
# each lane's pin and its port's pin
export PLACE_DENSITY := 0.65
export PLACE_REPAIR_TIMING := 1
export LANE_BUFFER := BUFx4_ASAP7_75t_SL

# clocks for the equivalence check
export EQUIV_CLOCKS := core_clk tx_clk tx_clk90 rx0_fclk rx1_fclk rx2_fclk rx3_fclk ring_clk

# the furthest stage that the flow reaches so far
LAST_STAGE := congestion
LAST_FIGURES := 5_1_groute
