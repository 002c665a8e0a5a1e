# The four tools and their command lines. The Makefile and flow/ name only
# synthesis, the router (layout), the simulator and the equivalence checker.

NUM_CORES ?= 8
export NUM_CORES

SYNTH_EXE := gatesyn
LAYOUT_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# layout scripts reach tool-specific steps through these hooks
export HOOK_DIR := $(CURDIR)/tools/hooks

# synthesis of one level into $(OUT)
define run_synthesis
	$(SYNTH_EXE) --run-record $(OUT)/reports/synth.run.json tools/synth.tcl > $(OUT)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(OUT)/logs/1_synth.log; exit 1; }
endef

# a layout script ($(1)) with its log ($(2))
define run_layout
	$(LAYOUT_EXE) -exit -no_splash -threads $(NUM_CORES) $(1) > $(OUT)/logs/$(2).log 2>&1 \
	  || { tail -30 $(OUT)/logs/$(2).log; exit 1; }
endef

# equivalence of the last netlist ($(1), with its DEF $(2)) against the RTL;
# the checker refuses paths through links, so it runs in the real folder
EQUIV_DIR = $(OUT)/equiv
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
	  $(foreach dir,$(VERILOG_INCLUDE_DIRS),-I $(dir)) \
	  $(foreach pair,$(VERILOG_TOP_PARAMS),-G $(pair)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings \
	  -o $(EQUIV_DIR)/in/reference.v $(VERILOG_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/reference.log; exit 1; }
	EQUIV_DEF=$(2) EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(call run_layout,flow/equiv_netlist.tcl,equiv_netlist)
	cp -r $(OUT)/synth/hints $(EQUIV_DIR)/in/hints
	python3 tools/equiv_job.py $(EQUIV_DIR) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef

# one run of the level's bench in the simulator, four-state; $(2) holds
# defines (NAME=VALUE), $(3) the log's name where it is not the run's
define run_simulation
	mkdir -p $(BUILD)/sim
	$(SIM_EXE) sim --threads $(NUM_CORES) $(foreach dir,$(BENCH_INCLUDE_DIRS),-I $(dir)) $(foreach define,$(2),-D $(define)) \
	  $(foreach model,$(SIM_CELL_MODELS),-v $(model)) --top $(BENCH_TOP) \
	  $(BENCH_FILES) +test=$(1) > $(BUILD)/sim/$(or $(3),$(1)).log 2>&1 || { tail -30 $(BUILD)/sim/$(or $(3),$(1)).log; exit 1; }
	tail -3 $(BUILD)/sim/$(or $(3),$(1)).log
endef

# scan shift through every chain of a placed netlist, from X with the kit's
# cell models; $(1) is the folder that flow/scan_shift.py prepared
define run_scan_shift
	$(SIM_EXE) sim -nospecify --threads $(NUM_CORES) -f $(1)/files.f --top scan_shift_tb > $(1)/shift.log 2>&1 \
	  || { tail -30 $(1)/shift.log; exit 1; }
endef

# four-state run of the RTL from reset; $(1) is the folder that
# flow/reset_x.py prepared. The RTL's assertions are left out, since they
# fire on the unknowns that reach them before the reset synchronizers do.
define run_reset_x
	$(SIM_EXE) sim -nospecify --no-assert --threads $(NUM_CORES) -f $(1)/files.f --top reset_x_tb > $(1)/reset_x.log 2>&1 \
	  || { tail -30 $(1)/reset_x.log; exit 1; }
endef
