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

.PHONY: all flow synth floorplan scan io pdn place views groute check equiv early gate congestion picture sim bench model ci clean FORCE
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
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_ROWS LINK_BAND_UM)
$(OUT)/3_place.def: $(STAMPS)/place
	$(if $(LANE_ROWS),$(DB_PYTHON) flow/place_lanes.py > $(OUT)/logs/3_lanes.log 2>&1 || { tail -20 $(OUT)/logs/3_lanes.log; exit 1; })
	$(call run_layout,flow/place.tcl,3_place)
	$(PYTHON) flow/timing_summary.py $(OUT)/reports/3_place_setup_ends.txt > $(OUT)/reports/3_place_summary.txt

# timing views of a block, one session a corner; the outside drivers stay out,
# since the parent's own cells drive the pins
$(STAMPS)/views: $(OUT)/3_place.def $(SDC_FILE) flow/views.tcl flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,CLOCK_BUFFERS)
$(OUT)/views/$(DESIGN_NAME)_slow.lib: $(STAMPS)/views
	mkdir -p $(OUT)/views
	grep -v set_driving_cell $(SDC_FILE) > $(OUT)/views/views.sdc
	@$(foreach corner,slow typical fast,echo "views: $(corner)" && \
	  VIEW_CORNER=$(corner) SDC_FILE=$(OUT)/views/views.sdc LIB_FILES="$($(call upper,$(corner))_LIB_FILES)" \
	    $(call run_layout,flow/views.tcl,4_views_$(corner)) &&) true

# first global route, with the congestion map
$(STAMPS)/groute: $(OUT)/3_place.def flow/groute.tcl flow/timing_summary.py flow/load.tcl FORCE $(DIRS)
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call values,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT)
$(OUT)/5_1_groute.def: $(STAMPS)/groute
	$(call run_layout,flow/groute.tcl,5_1_groute)
	$(PYTHON) flow/timing_summary.py $(OUT)/reports/5_1_groute_setup_ends.txt > $(OUT)/reports/5_1_groute_summary.txt

# the top reads the port as a block, from the port's pin stage
$(PORT_OUT)/views/temari_port.lef: FORCE
	$(call level_make,temari_port) pdn

$(PORT_OUT)/views/temari_port_slow.lib: FORCE
	$(call level_make,temari_port) views

FORCE:

# own check of the placed design against the floorplan and scan targets
check: $(OUT)/3_place.def
	$(DB_PYTHON) flow/check_floorplan.py

# the last netlist against the RTL
equiv: $(OUT)/3_place.def
	$(call run_equivalence,$(OUT)/3_place.v,$(OUT)/3_place.def)

# sign-off's early checks on the placed design
early: $(OUT)/3_place.def
	signoff run signoff/$(LEVEL).toml --early $(OUT)/3_place.def -j $(NUM_CORES)

# negative slack of the last stage that the pending list does not carry; it
# reads the figures that the flow left, and fails where there are none
gate:
	$(PYTHON) flow/slack_gate.py $(LEVEL) $(OUT)/reports/$(LAST_FIGURES).figures signoff/pending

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
sim:
	$(call run_simulation,$(TEST))

# sign-off's lock, design and bench checks of this level
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j $(NUM_CORES) --out $(OUT)/signoff_bench

model:
	$(MAKE) -C model/murphi

# continuous integration: at each level the bench, the flow at full size as
# far as it goes, the early checks, the floorplan check, equivalence and the
# slack gate, after the reference model's tests; the levels are made without
# this level's settings
ci:
	@env $(addprefix -u ,$(LEVEL_SETTINGS)) $(PYTHON) flow/ci.py $(NUM_CORES)

clean:
	rm -rf $(OUT)
