include tools/flow.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD ?= build

# placement and routing
export PLACE_DENSITY ?= 0.75
agw_slice_TOP_LAYER = M5
agw_req_TOP_LAYER = M6
agw_top_TOP_LAYER = M7

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = R L SL
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
export SS_LIBS = $(strip $(call corner_libs,SS))
export FF_LIBS = $(strip $(call corner_libs,FF))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS = fakeram_256x128 fakeram7_64x256
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# cells: no flop without a scan twin, no scan flop before the swap, and the platform's own bars
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
export SYNTH_DONT_USE = $(KIT_DONT_USE) SDF*
export LAYOUT_DONT_USE = $(KIT_DONT_USE) DFFHQN* SDFL*

# rtl
PACKAGE = rtl/common/agw_pkg.sv
COMMON = $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard rtl/common/*.sv))
agw_slice_SOURCES ?= $(COMMON) $(wildcard rtl/slice/*.sv)
agw_req_SOURCES ?= $(COMMON) $(wildcard rtl/req/*.sv)
agw_top_SOURCES ?= $(COMMON) $(wildcard rtl/top/*.sv) rtl/req/agw_req.sv rtl/slice/agw_slice.sv
agw_top_BLACKBOXES = agw_req agw_slice

# the top's own scan ports move to the ends of their chains once these are stitched
agw_top_SCAN_PORTS = follow

# the top places the partitions by the views of their placed layouts
agw_top_BLOCK_LEFS = $(BUILD)/agw_req/abstract/agw_req.lef $(BUILD)/agw_slice/abstract/agw_slice.lef
agw_top_BLOCK_LIBS = $(BUILD)/agw_req/abstract/agw_req_ss.lib $(BUILD)/agw_slice/abstract/agw_slice_ss.lib

.PHONY: synth-slice synth-req synth-top place-slice place-req place-top abstract-slice abstract-req clean

synth-slice: $(BUILD)/agw_slice/synth/netlist.v
synth-req: $(BUILD)/agw_req/synth/netlist.v
synth-top: $(BUILD)/agw_top/synth/netlist.v

place-slice: $(BUILD)/agw_slice/9_detail_place.odb $(BUILD)/agw_slice/9_detail_place.png
place-req: $(BUILD)/agw_req/9_detail_place.odb $(BUILD)/agw_req/9_detail_place.png
place-top: $(BUILD)/agw_top/9_detail_place.odb $(BUILD)/agw_top/9_detail_place.png

abstract-slice: $(BUILD)/agw_slice/abstract/agw_slice.lef
abstract-req: $(BUILD)/agw_req/abstract/agw_req.lef

# synthesis
$(BUILD)/%/synth/netlist.v: $$($$*_SOURCES) constraints/%_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SOURCES="$($*_SOURCES)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=constraints/$*_func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# layout, one session a stage; each stage leaves a database and a DEF
level_env = LEVEL=$* LEVEL_DIR=$(BUILD)/$* STAGE_IN=$< TOP_LAYER=$($*_TOP_LAYER) SCAN_PORTS=$(or $($*_SCAN_PORTS),fixed) \
  BLOCK_LEFS="$($*_BLOCK_LEFS)" BLOCK_LIBS="$($*_BLOCK_LIBS)"
stage = mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports && \
  $(level_env) STAGE=$(basename $(@F)) SDC=constraints/$*_func.sdc \
  $(LAYOUT) $(1) 2>&1 | tee $(BUILD)/$*/logs/$(basename $(@F)).log

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth/netlist.v flow/%/floorplan.tcl flow/open.tcl $$($$*_BLOCK_LEFS)
	$(call stage,flow/$*/floorplan.tcl)

# the top's outline, and with it the request partition's width, follows from the slice
$(BUILD)/agw_req/1_floorplan.odb $(BUILD)/agw_top/1_floorplan.odb: $(BUILD)/agw_slice/1_floorplan.odb flow/outline.tcl

$(BUILD)/%/2_pins.odb: $(BUILD)/%/1_floorplan.odb flow/%/pins.tcl
	$(call stage,flow/$*/pins.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_pins.odb flow/%/pdn.tcl
	$(call stage,flow/$*/pdn.tcl)

$(BUILD)/%/4_taps.odb: $(BUILD)/%/3_pdn.odb flow/taps.tcl
	$(call stage,flow/taps.tcl)

$(BUILD)/%/5_scan_swap.odb: $(BUILD)/%/4_taps.odb flow/scan_swap.tcl
	$(call stage,flow/scan_swap.tcl)

$(BUILD)/%/6_global_place.odb: $(BUILD)/%/5_scan_swap.odb flow/global_place.tcl
	$(call stage,flow/global_place.tcl)

$(BUILD)/%/7_scan_stitch.odb: $(BUILD)/%/6_global_place.odb flow/scan_stitch.tcl
	$(call stage,flow/scan_stitch.tcl)

$(BUILD)/%/8_repair.odb: $(BUILD)/%/7_scan_stitch.odb flow/repair.tcl
	$(call stage,flow/repair.tcl)

$(BUILD)/%/9_detail_place.odb: $(BUILD)/%/8_repair.odb flow/detail_place.tcl
	$(call stage,flow/detail_place.tcl)

%.png: %.odb flow/image.tcl
	STAGE_DEF=$*.def BLOCK_LEFS="$($(notdir $(@D))_BLOCK_LEFS)" $(VIEW) flow/image.tcl 2>&1 | tee $(@D)/logs/$(notdir $*)_image.log

# views of a placed partition for the top, one corner a session
abstract = mkdir -p $(@D) && \
  grep -v set_driving_cell constraints/$(1)_func.sdc > $(@D)/model.sdc && \
  for corner in ss ff; do \
    LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$< TOP_LAYER=$($(1)_TOP_LAYER) STAGE=abstract CORNER=$$corner SDC=$(@D)/model.sdc \
    BLOCK_LEFS= BLOCK_LIBS= $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(@D)/$$corner.log || exit 1; \
  done

$(BUILD)/agw_slice/abstract/agw_slice.lef: $(BUILD)/agw_slice/9_detail_place.odb flow/abstract.tcl constraints/agw_slice_func.sdc
	$(call abstract,agw_slice)

$(BUILD)/agw_req/abstract/agw_req.lef: $(BUILD)/agw_req/9_detail_place.odb flow/abstract.tcl constraints/agw_req_func.sdc
	$(call abstract,agw_req)

$(BUILD)/agw_slice/abstract/agw_slice_ss.lib: $(BUILD)/agw_slice/abstract/agw_slice.lef ;
$(BUILD)/agw_req/abstract/agw_req_ss.lib: $(BUILD)/agw_req/abstract/agw_req.lef ;

clean:
	rm -rf $(BUILD)/agw_slice $(BUILD)/agw_req $(BUILD)/agw_top
