# port partition, hardened once and placed four times

export DESIGN_NAME := temari_port
DESIGN_JSON := designs/temari_port.json
# the RTL's own B unless a trial gives one (make B=8)
export VERILOG_TOP_PARAMS := $(if $(B),B=$(B))
export SYNTH_BLACKBOXES :=
export SDC_FILE := constraints/temari_port.func.sdc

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

# transmit and receive clock domains in the southern band, lane flops in the rows along the edge
export LINK_BAND_UM := 15
export LANE_ROWS := 3
export MACRO_HALO_UM := 2

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export MIN_CLOCK_ROUTING_LAYER := M4
export ROUTING_LAYER_ADJUSTMENT := 0.25

# placement
export PLACE_DENSITY := 0.70

# clocks for the equivalence check
export EQUIV_CLOCKS := core_clk tx_clk tx_clk90 rx_fclk ring_clk

# the furthest stage that the flow reaches so far
LAST_STAGE := views
LAST_FIGURES := 3_place
