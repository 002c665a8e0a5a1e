# Temari-D2D flow: one level per call (LEVEL=temari_port or temari_d2d)

LEVEL ?= temari_d2d
BUILD := build
OUT := $(BUILD)/$(LEVEL)
STAMPS := $(OUT)/stamps

include flow/platform.mk
include flow/$(LEVEL).mk
include tools/tools.mk

PYTHON ?= python3
DB_PYTHON := openroad -python -no_splash -exit
STAMP := $(PYTHON) flow/stamp.py

export LEVEL OUT
export SDC_SOURCE_DIR := /opt/signoff
export SYNTH_LIB_FILES := $(SLOW_LIB_FILES) $(MACRO_LIBS)
export LIB_FILES := $(SLOW_LIB_FILES) $(MACRO_LIBS) $(BLOCK_LIBS)

# floorplan, scan, pins and grid time nothing, so they wait for no block's timing view
UNTIMED := LIB_FILES="$(SLOW_LIB_FILES) $(MACRO_LIBS)"

export LEF_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)
export SYNTH_LEF_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON) flow/design_files.py --inc $(DESIGN_JSON))
export VERILOG_FILES := $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) $(MACRO_NAMES))

# another level is made in a make of its own, which must not see the
# settings that this level's file exports
LEVEL_SETTINGS := $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/$(LEVEL).mk)
level_make = env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE) LEVEL=$(1)

# settings that each stage's stamp holds beside its files
values = $(foreach name,$(1),$(name)=$(subst $(space),+,$($(name))))
space := $(subst ,, )
upper = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

views: $(OUT)/views/$(DESIGN_NAME)_slow.lib

.PHONY: all flow synth floorplan scan io pdn place views groute cts grt route eco fill final check equiv early gate congestion picture sim sim-b16 bench model ci clean FORCE
all: place

# the furthest stage that this level reaches so far
flow: $(LAST_STAGE)

synth: $(OUT)/synth/synth.v
floorplan: $(OUT)/2_1_floorplan.def
scan: $(OUT)/2_2_scan.def
io: $(OUT)/2_3_io.def
pdn: $(OUT)/2_4_pdn.def
place: $(OUT)/3_place.def
groute: $(OUT)/5_1_groute.def
cts: $(OUT)/4_cts.def
grt: $(OUT)/5_2_grt.def
route: $(OUT)/5_3_route.def
eco: $(OUT)/5_4_eco.def
fill: $(OUT)/6_1_fill.def
final: $(OUT)/final/final.gds

$(OUT)/logs $(OUT)/reports $(STAMPS):
	mkdir -p $@

DIRS := | $(OUT)/logs $(OUT)/reports $(STAMPS)

# synthesis
SYNTH_VALUES := DESIGN_NAME VERILOG_TOP_PARAMS SYNTH_BLACKBOXES SYNTH_LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL \
  SYNTH_MEMORY_MAX_BITS SYNTH_CLOCK_GATE_MIN_BITS SYNTH_SCAN_DERATE
$(STAMPS)/synth: $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl FORCE $(DIRS)
	@test -n "$(VERILOG_FILES)" || { echo "no RTL files for $(LEVEL)"; exit 1; }
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,$(SYNTH_VALUES))
$(OUT)/synth/synth.v: $(STAMPS)/synth
	mkdir -p $(OUT)/synth
	$(call run_synthesis)

# floorplan: outline from the synthesized area, rows, tracks, keep-out
FLOORPLAN_VALUES := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN KEEPOUT_UM LANE_BAND_UM PORT_SPACING_UM \
  STATION_BAND_UM NORTH_BAND_UM LEF_FILES SCAN_MAP
$(STAMPS)/floorplan: $(OUT)/synth/synth.v $(SDC_FILE) $(BLOCK_LEFS) flow/floorplan.py flow/floorplan.tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,$(FLOORPLAN_VALUES))
$(OUT)/2_1_floorplan.def: $(STAMPS)/floorplan
	$(DB_PYTHON) flow/floorplan.py > $(OUT)/logs/2_1_outline.log 2>&1 || { tail -20 $(OUT)/logs/2_1_outline.log; exit 1; }
	@echo "$(LEVEL): $@" && $(UNTIMED) $(call run_layout,flow/floorplan.tcl,2_1_floorplan)

# scan: flops become scan flops, clock gates take the test enable
$(STAMPS)/scan: $(OUT)/2_1_floorplan.def flow/scan_replace.tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,SCAN_MAP)
$(OUT)/2_2_scan.def: $(STAMPS)/scan
	@echo "$(LEVEL): $@" && $(UNTIMED) $(call run_layout,flow/scan_replace.tcl,2_2_scan)

# pins and macros, placed from the data flow
IO_VALUES := PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_MIN_TRACKS LINK_BAND_UM LANE_ROWS KEEPOUT_UM LANE_BAND_UM \
  PORT_SPACING_UM STATION_BAND_UM NORTH_BAND_UM MIDDLE_GAP_UM PAIR_CHANNEL_UM MACRO_HALO_UM
$(STAMPS)/io: $(OUT)/2_2_scan.def $(BLOCK_LEFS) flow/place_io.py flow/io.tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,$(IO_VALUES))
$(OUT)/2_3_io.def: $(STAMPS)/io
	$(DB_PYTHON) flow/place_io.py > $(OUT)/logs/2_3_place_io.log 2>&1 || { tail -20 $(OUT)/logs/2_3_place_io.log; exit 1; }
	@echo "$(LEVEL): $@" && $(UNTIMED) $(call run_layout,flow/io.tcl,2_3_io)

# taps and power grid
$(STAMPS)/pdn: $(OUT)/2_3_io.def flow/pdn.tcl flow/pdn_$(LEVEL).tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,MAX_ROUTING_LAYER MACRO_HALO_UM)
$(OUT)/2_4_pdn.def: $(STAMPS)/pdn
	@echo "$(LEVEL): $@" && $(UNTIMED) $(call run_layout,flow/pdn.tcl,2_4_pdn)

# placement, timed at the slow corner
$(STAMPS)/place: $(OUT)/2_4_pdn.def $(SDC_FILE) $(BLOCK_LIBS) flow/place.tcl flow/place_lanes.py flow/scan_stitch.tcl flow/timing_summary.py \
  flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,PLACE_DENSITY PLACE_REPAIR_TIMING LANE_BUFFER PLACE_LEVEL_SCRIPT PORT_BUFFER LANE_PORT_BUFFER TX_TRUNK_BUFFER TX_TRUNK_LAYERS \
	  ARRIVAL_REGION_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_ROWS LINK_BAND_UM $(PLACE_LEVEL_VALUES))
$(OUT)/3_place.def: $(STAMPS)/place
	$(if $(LANE_ROWS),$(DB_PYTHON) flow/place_lanes.py > $(OUT)/logs/3_lanes.log 2>&1 || { tail -20 $(OUT)/logs/3_lanes.log; exit 1; })
	$(call run_layout,flow/place.tcl,3_place)
	$(PYTHON) flow/timing_summary.py $(OUT)/reports/3_place_setup_ends.txt > $(OUT)/reports/3_place_summary.txt

# reports of a stage ($(1)) from its database ($(2)), wires estimated or
# extracted ($(3)), in one session for each corner and mode
define corner_reports
	@$(foreach corner,slow fast,$(foreach mode,func shift,echo "$(1): $(corner) corner, $(mode)" && \
	  REPORT_STAGE=$(1) REPORT_DEF=$(2) REPORT_CORNER=$(corner) REPORT_MODE=$(mode) REPORT_PARASITICS=$(3) \
	    SDC_FILE=$(if $(filter shift,$(mode)),$(SHIFT_SDC_FILE),$(SDC_FILE)) \
	    LIB_FILES="$($(call upper,$(corner))_LIB_FILES) $(MACRO_LIBS) $(subst _slow.lib,_$(corner).lib,$(BLOCK_LIBS))" \
	    $(call run_layout,flow/corner_report.tcl,$(1)_$(corner)_$(mode)) &&)) true
	$(PYTHON) flow/route_figures.py $(OUT)/reports $(1)
endef

# the layout stages after placement repair at both corners and in both modes
REPAIR := TIMING_CORNERS="slow fast"
CTS_VALUES := CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_NDR CTS_MAX_SKEW LANE_GATE_SIZE LANE_FLOP_SIZE LANE_SPLIT_BUFFER \
  LANE_BRANCH_ROOT LANE_BRANCH_LEAF LANE_BRANCH_FANOUT LANE_BRANCH_DELAY FORWARD_BRANCH_DELAY SETUP_MARGIN_PS HOLD_MARGIN_PS \
  HOLD_BUFFER_PERCENT HOLD_CELLS MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER CTS_LEVEL_SCRIPT RX_TREE_ROOTS RX_TREE_ROOT \
  RX_TREE_GATE RX_TREE_NARROW_GATE RX_TREE_DRIVER RX_TREE_DRIVER_FANOUT RX_TREE_LEAF RX_TREE_FANOUT RX_TREE_DELAY \
  RX_TREE_DELAY_PS RX_TREE_SPREAD_PS RX_TREE_CAPTURE_LEAD_PS RX_TREE_ROUNDS RX_LANE_DELAY RING_BALANCE_BUFFER \
  RING_BALANCE_TOLERANCE_PS RING_BALANCE_MOST SHIFT_HOLD_GUARD_PS
REPORT_FILES := flow/corner_report.tcl flow/cts_branches.tcl flow/load.tcl

# clock trees, the lanes' own branches, repair and legal placement
$(STAMPS)/cts: $(OUT)/3_place.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(BLOCK_LIBS) flow/cts.tcl flow/cts_modes.tcl $(REPORT_FILES) \
  tools/hooks/before_cts.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,$(CTS_VALUES))
$(OUT)/4_cts.def: $(STAMPS)/cts
	@echo "$(LEVEL): $@" && $(REPAIR) $(call run_layout,flow/cts.tcl,4_cts)
	$(call corner_reports,4_cts,$(OUT)/4_cts.def,placement)

# global route, repair on its wires, antenna count
$(STAMPS)/grt: $(OUT)/4_cts.def flow/route_global.tcl flow/cts_modes.tcl $(REPORT_FILES) flow/route_figures.py \
  $(wildcard tools/hooks/before_global_route.tcl) $(wildcard tools/hooks/route_again.tcl) FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	  ROUTING_LAYER_ADJUSTMENT LAYER_ADJUSTMENTS GLOBAL_ROUTE_ROUNDS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT HOLD_CELLS \
	  TX_TRUNK_LAYERS SHIFT_HOLD_GUARD_PS GLOBAL_ROUTE_AGAIN)
$(OUT)/5_2_grt.def: $(STAMPS)/grt
	@echo "$(LEVEL): $@" && $(REPAIR) $(call run_layout,flow/route_global.tcl,5_2_grt)
	$(call corner_reports,5_2_grt,$(OUT)/5_2_grt.odb,global_routing)

# detailed route, judged on extracted wires
$(STAMPS)/route: $(OUT)/5_2_grt.def flow/route_detail.tcl flow/route_count.py $(REPORT_FILES) flow/route_figures.py FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER)
$(OUT)/5_3_route.def: $(STAMPS)/route
	@echo "$(LEVEL): $@" && $(call run_layout,flow/route_detail.tcl,5_3_route)
	$(PYTHON) flow/route_count.py $(OUT)/reports/5_3_route_drc.rpt > $(OUT)/reports/5_3_route_drc.figures
	$(call corner_reports,5_3_route,$(OUT)/5_3_route.def,extract)

# the level's edits and repair on the routed database
$(STAMPS)/eco: $(OUT)/5_3_route.def flow/eco.tcl $(wildcard flow/eco_$(LEVEL).tcl) flow/cts_modes.tcl $(REPORT_FILES) \
  flow/route_figures.py FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	  SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS $(ECO_VALUES))
$(OUT)/5_4_eco.def: $(STAMPS)/eco
	@echo "$(LEVEL): $@" && $(REPAIR) $(call run_layout,flow/eco.tcl,5_4_eco)
	$(PYTHON) flow/route_count.py $(OUT)/reports/5_4_eco_drc.rpt > $(OUT)/reports/5_4_eco_drc.figures
	$(call corner_reports,5_4_eco,$(OUT)/5_4_eco.def,extract)

# filler cells in the gaps of the rows
$(STAMPS)/fill: $(OUT)/5_4_eco.def flow/final_fill.tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,FILL_CELLS)
$(OUT)/6_1_fill.def: $(STAMPS)/fill
	@echo "$(LEVEL): $@" && $(call run_layout,flow/final_fill.tcl,6_1_fill)

# final DEF, netlist, parasitics and the GDS with the cells' layouts
$(STAMPS)/final: $(OUT)/6_1_fill.def flow/final.tcl flow/final_gds.py $(REPORT_FILES) flow/route_figures.py FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,GDS_FILES GDS_PIN_LAYERS GDS_ALLOW_EMPTY)
$(OUT)/final/final.gds: $(STAMPS)/final
	mkdir -p $(OUT)/final
	@echo "$(LEVEL): $(OUT)/final" && $(call run_layout,flow/final.tcl,6_final)
	$(PYTHON) flow/final_gds.py > $(OUT)/logs/6_final_gds.log 2>&1 || { tail -20 $(OUT)/logs/6_final_gds.log; exit 1; }
	$(call corner_reports,6_final,$(OUT)/final/final.def,extract)

$(OUT)/final/final.def $(OUT)/final/final.v: $(OUT)/final/final.gds

# a block's LEF abstract and timing views from its final layout, one session
# a corner; the views leave the outside drivers out, since the parent's own
# cells drive the pins
$(STAMPS)/views: $(OUT)/final/final.gds $(SDC_FILE) flow/views.tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(OUT)/views/$(DESIGN_NAME)_slow.lib: $(STAMPS)/views
	mkdir -p $(OUT)/views
	@$(foreach corner,slow typical fast,echo "views: $(corner)" && \
	  VIEW_CORNER=$(corner) TIMING_CORNERS=$(corner) $(call run_layout,flow/views.tcl,7_views_$(corner)) &&) true


# first global route, with the congestion map
$(STAMPS)/groute: $(OUT)/3_place.def flow/groute.tcl flow/timing_summary.py flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT \
	  LAYER_ADJUSTMENTS GLOBAL_ROUTE_ROUNDS)
$(OUT)/5_1_groute.def: $(STAMPS)/groute
	$(call run_layout,flow/groute.tcl,5_1_groute)
	$(PYTHON) flow/timing_summary.py $(OUT)/reports/5_1_groute_setup_ends.txt > $(OUT)/reports/5_1_groute_summary.txt

# the top reads the port as a block, from its final layout
$(PORT_OUT)/views/temari_port.lef: FORCE
	$(call level_make,temari_port) views

$(PORT_OUT)/views/temari_port_slow.lib: FORCE
	$(call level_make,temari_port) views

FORCE:

# own check of the placed design against the floorplan and scan targets
CHECK_DEF ?= $(OUT)/3_place.def
check: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(DB_PYTHON) flow/check_floorplan.py

# the last netlist against the RTL
EQUIV_STAGE ?= 3_place
equiv: $(OUT)/$(EQUIV_STAGE).def
	$(call run_equivalence,$(OUT)/$(EQUIV_STAGE).v,$(OUT)/$(EQUIV_STAGE).def)

# sign-off's early checks on the placed design
early: $(OUT)/3_place.def
	signoff run signoff/$(LEVEL).toml --early $(OUT)/3_place.def -j $(NUM_CORES)

# negative slack of the last stage, by group, mode and corner, against the
# figures that the pending list carries; it reads the reports that the flow
# left, and fails where there are none
gate:
	$(PYTHON) flow/slack_gate.py $(LEVEL) $(OUT)/reports $(LAST_FIGURES) signoff/pending

# congestion map and the cut beside the middle gap
congestion: $(OUT)/5_1_groute.def
	$(DB_PYTHON) flow/congestion.py

# a picture of the level's last DEF
PICTURE_DEF ?= $(OUT)/3_place.def
picture:
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_WIDTH=2000 PICTURE_PNG=$(OUT)/reports/picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(OUT)/logs/picture.log 2>&1

# one bench run in the simulator, as TEST names it
TEST ?= workload
BENCH_FILES = $(shell $(PYTHON) flow/design_files.py --bench $(DESIGN_JSON))
BENCH_INCLUDE_DIRS = $(shell $(PYTHON) flow/design_files.py --bench-inc $(DESIGN_JSON))
BENCH_TOP = $(shell $(PYTHON) flow/design_files.py --bench-top $(DESIGN_JSON))
# the clock gate wrapper instantiates a kit cell, which the simulator takes from the kit's model
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim:
	$(call run_simulation,$(TEST))

# the same run with every port built at B = 16, which sign-off's bench does
# not build; the log is build/sim/TEST_b16.log
sim-b16:
	$(call run_simulation,$(TEST),TEMARI_BENCH_B=16,$(TEST)_b16)

# sign-off's lock, design, bench, mutant and coverage checks of this level,
# and at the top the low-fill run with the ports built at B = 16 and one
# port's rate by vector shape at B = 16 and B = 8
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(OUT)/signoff_bench
	$(if $(filter temari_d2d,$(LEVEL)),$(MAKE) sim-b16 TEST=lowfill)
	$(if $(filter temari_d2d,$(LEVEL)),$(MAKE) sim-b16 TEST=port_rate)
	$(if $(filter temari_d2d,$(LEVEL)),$(MAKE) sim TEST=port_rate)

model:
	$(MAKE) -C model/murphi

# continuous integration: at each level the bench, the flow at full size as
# far as it goes, the early checks, the floorplan check, equivalence and the
# slack gate, after the reference model's tests; the levels are made without
# this level's settings
ci:
	@env $(addprefix -u ,$(LEVEL_SETTINGS)) $(PYTHON) flow/ci.py $(NUM_CORES)

# the bump feed points of sign-off's IR check, written from the power grid
# stage; run again whenever the outline changes
power-sources: $(OUT)/2_4_pdn.def
	{ echo "# generated by make LEVEL=$(LEVEL) power-sources from the power grid stage (flow/pdn.tcl)"; \
	  echo "[power]"; cat $(OUT)/reports/feed_points.toml; } > signoff/$(LEVEL).power.toml

# hand-off views of a level: GDS, LEF, Liberty per corner, netlist, SPEF and
# the constraints of each mode
HANDOFF := $(OUT)/handoff
handoff: $(OUT)/views/$(DESIGN_NAME)_slow.lib
	mkdir -p $(HANDOFF)
	cp $(OUT)/final/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(OUT)/final/final.v $(HANDOFF)/$(DESIGN_NAME).v
	cp $(OUT)/final/final.def $(HANDOFF)/$(DESIGN_NAME).def
	cp $(OUT)/final/final.spef $(HANDOFF)/$(DESIGN_NAME).spef
	cp $(OUT)/views/$(DESIGN_NAME).lef $(OUT)/views/$(DESIGN_NAME)_*.lib $(HANDOFF)/
	cp $(SDC_FILE) $(SHIFT_SDC_FILE) $(HANDOFF)/
	ls -l $(HANDOFF)

# every level from its RTL to GDS, then the sign-off command and the
# project's own scripts at each level; failures here are the next work
SIGNOFF_LEVELS := temari_port temari_d2d
.PHONY: handoff signoff power-sources
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(call level_make,$$level) final views || status=1; \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --out $(BUILD)/signoff/$$level || status=1; \
	  $(call level_make,$$level) scan-shift reset-x targets || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(OUT)

# scan shift through every chain of the placed netlist, the port's chains
# included at the top
SHIFT_DIR := $(OUT)/scan_shift
SHIFT_NETLISTS = $(OUT)/3_place.v $(if $(BLOCK_NAMES),$(PORT_OUT)/3_place.v)
.PHONY: scan-shift reset-x
scan-shift: $(OUT)/3_place.def
	$(PYTHON) flow/scan_shift.py prepare --top $(DESIGN_NAME) --chains $(OUT)/reports/scan_chains.txt \
	  $(foreach netlist,$(SHIFT_NETLISTS),--netlist $(netlist)) $(foreach name,$(MACRO_NAMES),--model rtl/memory/$(name).sv) \
	  --clocks $(EQUIV_CLOCKS) --platform $(PLATFORM_DIR) --out $(SHIFT_DIR)
	$(call run_scan_shift,$(SHIFT_DIR))
	$(PYTHON) flow/scan_shift.py check $(SHIFT_DIR)

# four-state run of the RTL from reset: no control output may stay unknown.
# Every reset is held for 32 core cycles and all other inputs are low; the
# clocks run at their functional periods.
PORT_CONTROL := dn_ready up_valid cr_beat_ret cr_slot_ret cr_peer_valid cr_peer_rnum cr_peer_prop cr_peer_release \
  cr_seen_next cr_report_valid ring_out_valid u_link.u_control.state
RESET_X_CLOCKS.temari_port := core_clk=709 tx_clk=800 tx_clk90=800@200 rx_fclk=800 ring_clk=4000
RESET_X_OUTPUTS.temari_port := dn_ready up_valid cr_* ring_out_valid tx_fclk
RESET_X_PROBES.temari_port := u_link.u_control.state
RESET_X_CLOCKS.temari_d2d := core_clk=709 tx_clk=800 tx_clk90=800@200 $(foreach port,0 1 2 3,rx$(port)_fclk=800) ring_clk=4000
RESET_X_OUTPUTS.temari_d2d := in_ready out_valid ring_out_valid tx*_fclk
RESET_X_PROBES.temari_d2d := $(foreach port,0 1 2 3,$(addprefix u_port$(port).,$(PORT_CONTROL)))
RESET_X_DIR := $(OUT)/reset_x
RESET_X_FILES ?= $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON))
CLOCK_GATE_MODEL := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
reset-x:
	$(PYTHON) flow/reset_x.py prepare --top $(DESIGN_NAME) --file $(RESET_X_FILES) --model $(CLOCK_GATE_MODEL) \
	  $(if $(VERILOG_INCLUDE_DIRS),--inc $(VERILOG_INCLUDE_DIRS)) $(if $(VERILOG_TOP_PARAMS),--param $(VERILOG_TOP_PARAMS)) \
	  --clock $(RESET_X_CLOCKS.$(LEVEL)) --output $(foreach name,$(RESET_X_OUTPUTS.$(LEVEL)),'$(name)') \
	  $(if $(RESET_X_PROBES.$(LEVEL)),--probe $(RESET_X_PROBES.$(LEVEL))) --out $(RESET_X_DIR)
	$(call run_reset_x,$(RESET_X_DIR))
	$(PYTHON) flow/reset_x.py check $(RESET_X_DIR)

# targets of the specification that sign-off does not measure. The physical
# and clock targets read each level's final or latest DEF after placement in
# TARGETS_FROM, the interface table, flat timing and latency the final
# netlists and parasitics; the die is read flat with every port copy.
# TARGETS_ESTIMATE=1 guesses wires from placement, for work on unrouted
# layouts, and is never judged.
TARGETS_FROM ?= $(BUILD)
TARGETS_OUT := $(BUILD)/targets
TARGETS_THREADS ?= 2
export TARGETS_TIMER := $(LAYOUT_EXE)
TARGETS_STAGES := final/final 6_1_fill 5_4_eco 5_3_route 5_2_grt 4_cts 3_place
targets_def = $(firstword $(wildcard $(foreach stage,$(TARGETS_STAGES),$(TARGETS_FROM)/$(1)/$(stage).def)))
TARGETS_PORT_DEF ?= $(call targets_def,temari_port)
TARGETS_TOP_DEF ?= $(call targets_def,temari_d2d)
TARGETS_PORT_LEF ?= $(TARGETS_FROM)/temari_port/views/temari_port.lef
TARGETS_START_DEF ?= $(TARGETS_FROM)/$(LEVEL)/2_2_scan.def
TARGETS_BENCH_LOG ?= $(BUILD)/sim/latency.log
TARGETS_CORNERS := slow fast
TARGETS_DIE := $(filter temari_d2d,$(LEVEL))
TARGETS_DEF = $(if $(TARGETS_DIE),$(TARGETS_TOP_DEF),$(TARGETS_PORT_DEF))
EXTRACT_ARGS = --threads $(TARGETS_THREADS) $(if $(TARGETS_ESTIMATE),--estimate)
TARGETS_STEPS := physical clocks interface $(if $(TARGETS_DIE),flat latency)

# a command ($(2)) for each of a list ($(1)), ending with the worst status
each = status=0; for item in $(1); do $(2) || { code=$$?; [ $$code -gt $$status ] && status=$$code; }; done; \
  exit $$status

.PHONY: targets targets-extract targets-probe $(addprefix targets-,physical clocks interface flat latency)
targets:
	@$(call each,$(TARGETS_STEPS),$(MAKE) --no-print-directory targets-$$item)

targets-extract:
	@test -n "$(TARGETS_PORT_DEF)" || { echo "targets: $(TARGETS_FROM)/temari_port has no DEF from placement on"; exit 2; }
	@test -z "$(TARGETS_DIE)" -o -n "$(TARGETS_TOP_DEF)" || \
	  { echo "targets: $(TARGETS_FROM)/temari_d2d has no DEF from placement on"; exit 2; }
	$(PYTHON) flow/targets/extract.py --def "$(TARGETS_PORT_DEF)" --out $(TARGETS_OUT)/temari_port $(EXTRACT_ARGS)
	$(if $(TARGETS_DIE),$(PYTHON) flow/targets/extract.py --def "$(TARGETS_TOP_DEF)" --lef $(TARGETS_PORT_LEF) \
	  --out $(TARGETS_OUT)/temari_d2d $(EXTRACT_ARGS))

targets-probe: targets-extract
	$(call each,$(TARGETS_CORNERS),$(PYTHON) flow/targets/probe.py --level $(LEVEL) --corner $$item \
	  --extracted $(TARGETS_OUT)/$(LEVEL) $(if $(TARGETS_DIE),--port-extracted $(TARGETS_OUT)/temari_port) \
	  --sdc constraints/$(LEVEL).func.sdc --out $(TARGETS_OUT)/$(LEVEL)/$$item --threads $(TARGETS_THREADS))

targets-physical:
	$(DB_PYTHON) flow/targets/physical.py --level $(LEVEL) --def "$(TARGETS_DEF)" --start-def $(TARGETS_START_DEF) \
	  $(if $(TARGETS_DIE),--port-def "$(TARGETS_PORT_DEF)" --lef $(TARGETS_PORT_LEF))

targets-clocks: targets-probe
	$(call each,$(TARGETS_CORNERS),$(PYTHON) flow/targets/clocks.py $(TARGETS_OUT)/$(LEVEL)/$$item)

# the per-lane table from the final netlists and parasitics of the flow; the
# die's holds every port copy
TARGETS_FINAL_PORT ?= $(TARGETS_FROM)/temari_port/final/final
TARGETS_FINAL_TOP ?= $(TARGETS_FROM)/temari_d2d/final/final
TARGETS_FINAL = $(if $(TARGETS_DIE),$(TARGETS_FINAL_TOP),$(TARGETS_FINAL_PORT))
TARGETS_WITH_PORT = $(if $(TARGETS_DIE),--port-netlist $(TARGETS_FINAL_PORT).v --port-spef $(TARGETS_FINAL_PORT).spef)
TARGETS_INTERFACE = $(PYTHON) flow/targets/interface.py --level $(LEVEL) --netlist $(TARGETS_FINAL).v \
  --spef $(TARGETS_FINAL).spef $(TARGETS_WITH_PORT) --sdc constraints/$(LEVEL).func.sdc \
  --out $(TARGETS_OUT)/$(LEVEL)/interface --threads $(TARGETS_THREADS)
targets-interface:
	$(TARGETS_INTERFACE)

# the die's flat timing in both modes at both corners, from the final
# netlists and parasitics; TARGETS_ESTIMATE=1 takes the top's latest placed
# DEF with wires estimated from placement instead, which is never judged
TARGETS_FLAT_TOP = $(if $(TARGETS_ESTIMATE),$(TARGETS_OUT)/temari_d2d/estimate/netlist.v,$(TARGETS_FINAL_TOP).v)
TARGETS_FLAT_SPEF = $(if $(TARGETS_ESTIMATE),$(TARGETS_OUT)/temari_d2d/estimate/parasitics.spef,$(TARGETS_FINAL_TOP).spef)
targets-flat:
	@test -n "$(TARGETS_DIE)" || { echo "targets-flat reads the die: make LEVEL=temari_d2d targets-flat"; exit 2; }
	$(if $(TARGETS_ESTIMATE),$(PYTHON) flow/targets/extract.py --def "$(TARGETS_TOP_DEF)" --lef $(TARGETS_PORT_LEF) \
	  --out $(TARGETS_OUT)/temari_d2d/estimate $(EXTRACT_ARGS))
	$(call each,$(foreach corner,$(TARGETS_CORNERS),func/$(corner) shift/$(corner)),$(PYTHON) flow/targets/flat.py \
	  --mode $${item%/*} --sdc constraints/temari_d2d.$${item%/*}.sdc --corner $${item#*/} \
	  --netlist $(TARGETS_FLAT_TOP) --spef $(TARGETS_FLAT_SPEF) $(if $(TARGETS_ESTIMATE),--estimated) \
	  --port-netlist $(TARGETS_FINAL_PORT).v --port-spef $(TARGETS_FINAL_PORT).spef \
	  --out $(TARGETS_OUT)/temari_d2d/flat_$${item%/*}_$${item#*/} --threads $(TARGETS_THREADS))

# the testbench's latency run (make sim TEST=latency) and the pin paths of
# the level's interface table, made afresh; a lane outside its window (status
# 1) does not stop it. Judged at the die's pins only.
targets-latency:
	$(TARGETS_INTERFACE) || [ $$? -eq 1 ]
	$(PYTHON) flow/targets/latency.py --bench-log $(TARGETS_BENCH_LOG) --level $(LEVEL) \
	  --interface $(TARGETS_OUT)/$(LEVEL)/interface
