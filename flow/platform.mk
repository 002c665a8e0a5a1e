# asap7 kit, slow corner for synthesis and placement

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := R L SL
VT_NAMES := RVT LVT SLVT
export SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

lib_files = $(foreach vt,$(VT_NAMES),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES := $(call lib_files,SS)
export TYPICAL_LIB_FILES := $(call lib_files,TT)
export FAST_LIB_FILES := $(call lib_files,FF)

# memories have a typical view only, which stands for every corner
export MACRO_NAMES := fakeram7_64x256 fakeram7_128x64 fakeram_256x64
export MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TIE_CELLS := TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L

# no cell without a scan twin, no flop without a test mux until the swap
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# repairs in layout keep to the same cells, scan flops now among them
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*

# scan twins, by master name
export SCAN_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
