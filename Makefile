include tools/flow.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

BUILD ?= build
LEVELS = agw_slice agw_req agw_top
PARTITIONS = agw_slice agw_req
PYTHON ?= python3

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
export TT_LIBS = $(strip $(call corner_libs,TT))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS = fakeram_256x128 fakeram7_64x256
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# cells: no flop without a scan twin, no scan flop before the swap, and the platform's own bars
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* $(SLOW_CELLS)

# XOR trees mapped onto the full adder's inverted outputs ran 40 to 60 ps slower than on XOR and MAJ cells (the
# parser's checksum, the learn queue's hash, the slice's parity), so the full adder is left out
SLOW_CELLS = FAx1_*
export SYNTH_DONT_USE = $(KIT_DONT_USE) SDF*
export LAYOUT_DONT_USE = $(KIT_DONT_USE) DFFHQN* SDFL*
# hold repair alone may use the kit's delay cells, which KIT_DONT_USE bars with the other weak cells
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# rtl
PACKAGE = rtl/common/agw_pkg.sv
COMMON = $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard rtl/common/*.sv))
agw_slice_SOURCES ?= $(COMMON) $(wildcard rtl/slice/*.sv)
agw_req_SOURCES ?= $(COMMON) $(wildcard rtl/req/*.sv)
agw_top_SOURCES ?= $(COMMON) $(wildcard rtl/top/*.sv) rtl/req/agw_req.sv rtl/slice/agw_slice.sv
agw_top_BLACKBOXES = agw_req agw_slice

# layout: routing layers, scan port edges and threads of each level
agw_slice_TOP_LAYER = M5
agw_req_TOP_LAYER = M6
agw_top_TOP_LAYER = M7
agw_slice_SCAN_EDGE = bottom
agw_req_SCAN_EDGE = left
agw_top_SCAN_EDGE = bottom

# rounds of repair at global route, each on the routes of the one before: the request partition's global
# routes overflow, and a second round crowded them further
agw_req_REPAIR_ROUNDS = 1

# the top's own scan ports move to the ends of their chains once these are stitched
agw_top_SCAN_PORTS = follow

# Leaf clock buffers get a copy on the far side of an SRAM, and the route ECO repairs hold to 8 ps whenever an
# end is under it, in the request partition and the top. The slice is built without copies, with hold repaired
# to 5 ps only below zero in its route ECO and to 10 ps in its hold ECO.
agw_req_CTS_MACRO_COPIES = 1
agw_top_CTS_MACRO_COPIES = 1
agw_req_ROUTE_HOLD_MARGIN = 8
agw_top_ROUTE_HOLD_MARGIN = 8
agw_req_ROUTE_HOLD_TRIGGER = 8
agw_top_ROUTE_HOLD_TRIGGER = 8

# The trap inputs' capture registers get 30 ps more hold margin in the request partition's route ECO. The top's
# clock reaches the partition some 220 ps deep and is derated there without reconvergence credit against the
# port budgets' reference register, so flat timing read these inputs up to 27 ps worse than the partition alone
# (trap_tdata[405] at FF: +26.5 ps alone, -0.8 ps flat). Their hold uncertainty there is the constraints' 10 ps
# and those 30.
agw_req_ROUTE_INPUT_HOLD_PORTS = trap_*
agw_req_ROUTE_INPUT_HOLD_UNCERTAINTY = 40

# slice and request partition are laid out side by side, and share the machine with other work
$(BUILD)/agw_slice/%: THREADS = 4
$(BUILD)/agw_req/%: THREADS = 4
$(BUILD)/agw_top/%: THREADS = 8

# placement; the slice's cells stand only in its spine and north strip, and spread wider there so that the
# wires into the channels find room
export PLACE_DENSITY ?= 0.75
$(BUILD)/agw_slice/%: PLACE_DENSITY = 0.5

# the top is built on the views of the routed partitions, and its GDS takes in theirs
agw_top_BLOCK_GDS = $(BUILD)/agw_req/final.gds $(BUILD)/agw_slice/final.gds
agw_top_BLOCK_LEFS = $(BUILD)/agw_req/abstract/agw_req.lef $(BUILD)/agw_slice/abstract/agw_slice.lef
agw_top_BLOCK_LIBS = $(BUILD)/agw_req/abstract/agw_req_ss.lib $(BUILD)/agw_slice/abstract/agw_slice_ss.lib

.PHONY: synth-slice synth-req synth-top place-slice place-req place-top abstract-slice abstract-req place clean
.PHONY: route-slice route-req route-top abstract-top signoff-rc handoff signoff
.PHONY: flow-ci early-ci floorplan-check floorplan-check-selftest

synth-slice: $(BUILD)/agw_slice/synth/netlist.v
synth-req: $(BUILD)/agw_req/synth/netlist.v
synth-top: $(BUILD)/agw_top/synth/netlist.v

place-slice: $(BUILD)/agw_slice/9_detail_place.odb $(BUILD)/agw_slice/9_detail_place.png
place-req: $(BUILD)/agw_req/9_detail_place.odb $(BUILD)/agw_req/9_detail_place.png
place-top: $(BUILD)/agw_top/9_detail_place.odb $(BUILD)/agw_top/9_detail_place.png
place: place-slice place-req place-top
route-slice: $(BUILD)/agw_slice/final.gds $(BUILD)/agw_slice/final.png
route-req: $(BUILD)/agw_req/final.gds $(BUILD)/agw_req/final.png
route-top: $(BUILD)/agw_top/final.gds $(BUILD)/agw_top/final.png

abstract-slice: $(BUILD)/agw_slice/abstract/agw_slice.lef
abstract-req: $(BUILD)/agw_req/abstract/agw_req.lef
abstract-top: $(BUILD)/agw_top/abstract/agw_top.lef

# content stamps
# A stage is redone when the content of its inputs changes, not their dates, so that a build folder kept
# across fresh checkouts stays valid. Each target depends on a stamp: the hash of the files and settings
# that the stage reads, rewritten only when it differs from the one in the file. Inputs that the build
# itself makes are plain prerequisites, whose dates stay in step inside the build folder.
FORCE:

stamp_level = $(firstword $(subst /, ,$(1)))
stamp_kind = $(notdir $(1))

$(BUILD)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach name,$(call $(call stamp_kind,$*)_SETTINGS,$(call stamp_level,$*)),'$(name)=$($(name))'); \
	  sha256sum $(call $(call stamp_kind,$*)_INPUTS,$(call stamp_level,$*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

kit_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS
synth_INPUTS = $($(1)_SOURCES) constraints/$(1)_func.sdc tools/synth.tcl tools/flow.mk
synth_SETTINGS = $(kit_SETTINGS) SYNTH_DONT_USE $(1)_BLACKBOXES

stage_INPUTS = flow/open.tcl flow/save.tcl constraints/$(1)_func.sdc tools/flow.mk tools/layout.tcl
stage_SETTINGS = $(kit_SETTINGS) LAYOUT_DONT_USE HOLD_CELLS $(1)_TOP_LAYER
1_floorplan_INPUTS = $(stage_INPUTS) flow/$(1)/floorplan.tcl $(if $(filter agw_slice,$(1)),,flow/outline.tcl)
1_floorplan_SETTINGS = $(stage_SETTINGS)
2_pins_INPUTS = $(stage_INPUTS) flow/$(1)/pins.tcl $(if $(filter agw_top,$(1)),flow/outline.tcl)
2_pins_SETTINGS = $(stage_SETTINGS)
3_pdn_INPUTS = $(stage_INPUTS) flow/$(1)/pdn.tcl flow/macro_edge_vias.tcl
3_pdn_SETTINGS = $(stage_SETTINGS)
4_taps_INPUTS = $(stage_INPUTS) flow/taps.tcl
4_taps_SETTINGS = $(stage_SETTINGS)
5_scan_swap_INPUTS = $(stage_INPUTS) flow/scan_swap.tcl
5_scan_swap_SETTINGS = $(stage_SETTINGS)
6_global_place_INPUTS = $(stage_INPUTS) flow/global_place.tcl
6_global_place_SETTINGS = $(stage_SETTINGS) PLACE_DENSITY
7_scan_stitch_INPUTS = $(stage_INPUTS) flow/scan_stitch.tcl
7_scan_stitch_SETTINGS = $(stage_SETTINGS) $(1)_SCAN_EDGE $(1)_SCAN_PORTS
8_repair_INPUTS = $(stage_INPUTS) flow/repair.tcl
8_repair_SETTINGS = $(stage_SETTINGS)
9_detail_place_INPUTS = $(stage_INPUTS) flow/detail_place.tcl
9_detail_place_SETTINGS = $(stage_SETTINGS)
10_cts_INPUTS = $(stage_INPUTS) flow/cts.tcl $(if $(filter agw_top,$(1)),flow/agw_top/htree.tcl)
10_cts_SETTINGS = $(stage_SETTINGS) TT_LIBS $(1)_CTS_MACRO_COPIES
11_global_route_INPUTS = $(stage_INPUTS) flow/global_route.tcl $(if $(filter agw_top,$(1)),flow/agw_top/htree.tcl)
11_global_route_SETTINGS = $(stage_SETTINGS) $(1)_REPAIR_ROUNDS
12_detail_route_INPUTS = $(stage_INPUTS) flow/detail_route.tcl
12_detail_route_SETTINGS = $(stage_SETTINGS)
13_route_eco_INPUTS = $(stage_INPUTS) flow/route_eco.tcl
13_route_eco_SETTINGS = $(stage_SETTINGS) $(1)_ROUTE_SETUP_MARGIN $(1)_ROUTE_HOLD_MARGIN $(1)_ROUTE_HOLD_TRIGGER \
  $(1)_ROUTE_INPUT_HOLD_PORTS $(1)_ROUTE_INPUT_HOLD_UNCERTAINTY
extract_INPUTS = flow/extract.tcl tools/flow.mk
extract_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS
signoff_rc_INPUTS = $(extract_INPUTS)
signoff_rc_SETTINGS = $(extract_SETTINGS) RC_CORNERS $(1)_BLOCK_LEFS
14_vt_eco_INPUTS = $(stage_INPUTS) flow/vt_eco.tcl
14_vt_eco_SETTINGS = $(stage_SETTINGS) $(1)_VT_ECO_MARGIN VT_ECO_HOLD_ROOM
14_hold_eco_INPUTS = $(stage_INPUTS) flow/hold_eco.tcl
14_hold_eco_SETTINGS = $(stage_SETTINGS) $(1)_HOLD_ECO_MARGIN $(1)_HOLD_ECO_REDO_PORTS
final_INPUTS = $(stage_INPUTS) flow/final.tcl flow/macro_edge_vias.tcl
final_SETTINGS = $(stage_SETTINGS) VT_ECO_LEVELS HOLD_ECO_LEVELS
gds_INPUTS = flow/gds.py tools/flow.mk
gds_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS SC_GDS
image_INPUTS = flow/image.tcl tools/flow.mk
image_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS
abstract_INPUTS = $(stage_INPUTS) flow/abstract.tcl
abstract_SETTINGS = $(stage_SETTINGS) TT_LIBS

# synthesis
$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.sha
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SOURCES="$($*_SOURCES)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_SDC=constraints/$*_func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# layout, one session a stage; each stage leaves a database and a DEF
level_env = LEVEL=$* LEVEL_DIR=$(BUILD)/$* STAGE_IN=$< TOP_LAYER=$($*_TOP_LAYER) \
  SCAN_EDGE=$($*_SCAN_EDGE) SCAN_PORTS=$(or $($*_SCAN_PORTS),fixed) REPAIR_ROUNDS=$(or $($*_REPAIR_ROUNDS),2) \
  ROUTE_SETUP_MARGIN=$(or $($*_ROUTE_SETUP_MARGIN),25) VT_ECO_MARGIN=$($*_VT_ECO_MARGIN) \
  ROUTE_HOLD_MARGIN=$(or $($*_ROUTE_HOLD_MARGIN),5) ROUTE_HOLD_TRIGGER=$(or $($*_ROUTE_HOLD_TRIGGER),0) \
  ROUTE_INPUT_HOLD_PORTS="$($*_ROUTE_INPUT_HOLD_PORTS)" ROUTE_INPUT_HOLD_UNCERTAINTY=$(or $($*_ROUTE_INPUT_HOLD_UNCERTAINTY),0) \
  CTS_MACRO_COPIES=$(or $($*_CTS_MACRO_COPIES),0) \
  HOLD_ECO_MARGIN=$($*_HOLD_ECO_MARGIN) HOLD_ECO_REDO_PORTS="$($*_HOLD_ECO_REDO_PORTS)" \
  STAGE_SPEF=$(BUILD)/$*/$(stage_spef) \
  BLOCK_LEFS="$($*_BLOCK_LEFS)" BLOCK_LIBS="$($*_BLOCK_LIBS)"
stage_spef = 13_route_eco.spef
stage = mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports && \
  $(level_env) STAGE=$(basename $(@F)) SDC=constraints/$*_func.sdc CORNERS="$(CORNERS)" CLOCK_TREE=$(CLOCK_TREE) \
  $(LAYOUT) $(1) 2>&1 | tee $(BUILD)/$*/logs/$(basename $(@F)).log

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth/netlist.v $(BUILD)/%/1_floorplan.sha $$($$*_BLOCK_LEFS)
	$(call stage,flow/$*/floorplan.tcl)

# the top's outline, and with it the request partition's width, follows from the slice
$(BUILD)/agw_req/1_floorplan.odb $(BUILD)/agw_top/1_floorplan.odb: $(BUILD)/agw_slice/1_floorplan.odb

$(BUILD)/%/2_pins.odb: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pins.sha
	$(call stage,flow/$*/pins.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_pins.odb $(BUILD)/%/3_pdn.sha
	$(call stage,flow/$*/pdn.tcl)

$(BUILD)/%/4_taps.odb: $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_taps.sha
	$(call stage,flow/taps.tcl)

$(BUILD)/%/5_scan_swap.odb: $(BUILD)/%/4_taps.odb $(BUILD)/%/5_scan_swap.sha
	$(call stage,flow/scan_swap.tcl)

$(BUILD)/%/6_global_place.odb: $(BUILD)/%/5_scan_swap.odb $(BUILD)/%/6_global_place.sha
	$(call stage,flow/global_place.tcl)

$(BUILD)/%/7_scan_stitch.odb: $(BUILD)/%/6_global_place.odb $(BUILD)/%/7_scan_stitch.sha
	$(call stage,flow/scan_stitch.tcl)

$(BUILD)/%/8_repair.odb: $(BUILD)/%/7_scan_stitch.odb $(BUILD)/%/8_repair.sha
	$(call stage,flow/repair.tcl)

$(BUILD)/%/9_detail_place.odb: $(BUILD)/%/8_repair.odb $(BUILD)/%/9_detail_place.sha
	$(call stage,flow/detail_place.tcl)

# from the tree on, sessions time the slow and fast corners together, so that hold is repaired at both
$(BUILD)/%/10_cts.odb $(BUILD)/%/11_global_route.odb $(BUILD)/%/12_detail_route.odb $(BUILD)/%/13_route_eco.odb \
  $(BUILD)/%/14_vt_eco.odb $(BUILD)/%/14_hold_eco.odb $(BUILD)/%/final.odb: private CORNERS = ss ff
$(BUILD)/%/11_global_route.odb $(BUILD)/%/12_detail_route.odb $(BUILD)/%/13_route_eco.odb $(BUILD)/%/14_vt_eco.odb \
  $(BUILD)/%/14_hold_eco.odb $(BUILD)/%/final.odb: private CLOCK_TREE = built

$(BUILD)/%/10_cts.odb: $(BUILD)/%/9_detail_place.odb $(BUILD)/%/10_cts.sha
	$(call stage,flow/cts.tcl)

$(BUILD)/%/11_global_route.odb: $(BUILD)/%/10_cts.odb $(BUILD)/%/11_global_route.sha
	$(call stage,flow/global_route.tcl)

$(BUILD)/%/12_detail_route.odb: $(BUILD)/%/11_global_route.odb $(BUILD)/%/12_detail_route.sha
	$(call stage,flow/detail_route.tcl)

# the last router violations by a scripted ECO on the routed database
$(BUILD)/%/13_route_eco.odb: $(BUILD)/%/12_detail_route.odb $(BUILD)/%/13_route_eco.sha
	$(call stage,flow/route_eco.tcl)

# The levels of VT_ECO_LEVELS take their last setup misses on sign-off's kind of parasitics, by a threshold
# voltage ECO on the routed database that moves no cell and no wire: the route ECO's extraction reads the
# slice's setup about 25 ps better than sign-off does.
VT_ECO_LEVELS = agw_slice agw_req
agw_slice_VT_ECO_MARGIN = 10
agw_req_VT_ECO_MARGIN = 10
export VT_ECO_HOLD_ROOM = 15

$(BUILD)/%/13_route_eco.spef: $(BUILD)/%/13_route_eco.odb $(BUILD)/%/extract.sha
	STAGE_DEF=$(BUILD)/$*/13_route_eco.def SPEF_OUT=$@ BLOCK_LEFS="$($*_BLOCK_LEFS)" \
	$(EXTRACT) flow/extract.tcl 2>&1 | tee $(BUILD)/$*/logs/13_route_eco_extract.log

$(BUILD)/%/14_vt_eco.odb: $(BUILD)/%/13_route_eco.odb $(BUILD)/%/13_route_eco.spef $(BUILD)/%/14_vt_eco.sha
	$(call stage,flow/vt_eco.tcl)

# The levels of HOLD_ECO_LEVELS repair hold on sign-off's kind of parasitics, which at the top clock the reset
# cluster 33 ps later against the learn queue than the route ECO's extraction does. The slice takes 10 ps there,
# since flat timing read hold inside slices 2 and 3 at -4.2 ps at FF where the slice alone passed by 0.1 ps.
HOLD_ECO_LEVELS = agw_top agw_slice
agw_top_HOLD_ECO_MARGIN = 10
agw_top_HOLD_ECO_REDO_PORTS = learn_*
agw_slice_HOLD_ECO_MARGIN = 10

$(BUILD)/%/14_hold_eco.odb: $(BUILD)/%/13_route_eco.odb $(BUILD)/%/13_route_eco.spef $(BUILD)/%/14_hold_eco.sha
	$(call stage,flow/hold_eco.tcl)

# A level in both lists repairs hold first and then takes its setup misses by the VT ECO, on the parasitics of
# the repaired layout: the other way round, the slice's hold cells left it +0.4 ps of setup at sign-off.
$(BUILD)/%/14_hold_eco.spef: $(BUILD)/%/14_hold_eco.odb $(BUILD)/%/extract.sha
	STAGE_DEF=$(BUILD)/$*/14_hold_eco.def SPEF_OUT=$@ BLOCK_LEFS="$($*_BLOCK_LEFS)" \
	$(EXTRACT) flow/extract.tcl 2>&1 | tee $(BUILD)/$*/logs/14_hold_eco_extract.log

15_vt_eco_INPUTS = $(14_vt_eco_INPUTS)
15_vt_eco_SETTINGS = $(14_vt_eco_SETTINGS)
$(BUILD)/%/15_vt_eco.odb: private CORNERS = ss ff
$(BUILD)/%/15_vt_eco.odb: private CLOCK_TREE = built
$(BUILD)/%/15_vt_eco.odb: private stage_spef = 14_hold_eco.spef
$(BUILD)/%/15_vt_eco.odb: $(BUILD)/%/14_hold_eco.odb $(BUILD)/%/14_hold_eco.spef $(BUILD)/%/15_vt_eco.sha
	$(call stage,flow/vt_eco.tcl)

last_eco = $(if $(filter $(1),$(VT_ECO_LEVELS)),$(if $(filter $(1),$(HOLD_ECO_LEVELS)),15_vt_eco,14_vt_eco),$(if \
  $(filter $(1),$(HOLD_ECO_LEVELS)),14_hold_eco,13_route_eco))

$(BUILD)/%/final.odb: $(BUILD)/%/$$(call last_eco,$$*).odb $(BUILD)/%/final.sha
	$(call stage,flow/final.tcl)

# Parasitics of the final layout as sign-off extracts them, one file for each corner that flat timing reads.
# The kit has one set of extraction rules, which sign-off takes at every corner, so the layout is extracted
# once and the other corners' files link to the slow one's.
RC_CORNERS = ss ff tt

$(foreach corner,$(RC_CORNERS),$(BUILD)/%/signoff_rc/$(corner).spef): $(BUILD)/%/final.odb $(BUILD)/%/signoff_rc.sha
	mkdir -p $(@D)
	STAGE_DEF=$(BUILD)/$*/final.def SPEF_OUT=$(@D)/ss.spef BLOCK_LEFS="$($*_BLOCK_LEFS)" \
	$(EXTRACT) flow/extract.tcl 2>&1 | tee $(BUILD)/$*/logs/signoff_rc.log
	cd $(@D) && for corner in $(filter-out ss,$(RC_CORNERS)); do ln -sf ss.spef $$corner.spef; done

signoff-rc: $(foreach level,$(LEVELS),$(foreach corner,$(RC_CORNERS),$(BUILD)/$(level)/signoff_rc/$(corner).spef))

# the router's database and DEF stream to GDS with the kit's cells merged; the SRAMs have no layout and stay
# black boxes
SC_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM = $(or $(PYTHON_EXE),python3)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(BUILD)/%/gds.sha $$($$*_BLOCK_GDS)
	DEF=$(BUILD)/$*/final.def GDS=$@ TECH_LEF=$(TECH_LEF) LEFS="$(SC_LEFS) $(MACRO_LEFS) $($*_BLOCK_LEFS)" \
	CELL_GDS="$(SC_GDS) $($*_BLOCK_GDS)" LAYER_MAP=$(LAYER_MAP) \
	$(STREAM) flow/gds.py 2>&1 | tee $(BUILD)/$*/logs/gds.log

$(BUILD)/%/9_detail_place.def $(BUILD)/%/9_detail_place.v: $(BUILD)/%/9_detail_place.odb ;
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;
$(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.odb ;

$(BUILD)/%/9_detail_place.png: $(BUILD)/%/9_detail_place.odb $(BUILD)/%/image.sha
	STAGE_DEF=$(BUILD)/$*/9_detail_place.def BLOCK_LEFS="$($*_BLOCK_LEFS)" \
	$(VIEW) flow/image.tcl 2>&1 | tee $(BUILD)/$*/logs/9_detail_place_image.log

$(BUILD)/%/final.png: $(BUILD)/%/final.odb $(BUILD)/%/image.sha
	STAGE_DEF=$(BUILD)/$*/final.def BLOCK_LEFS="$($*_BLOCK_LEFS)" \
	$(VIEW) flow/image.tcl 2>&1 | tee $(BUILD)/$*/logs/final_image.log

# views of a level, one corner a session, from an SDC without the port drivers and without the derates, which
# the level above applies itself; the typical view serves the sign-off checks that time at TT. A session with
# several corners would give the fast view the slow corner's delays. The top's sessions load the partitions'
# views of their corner, so that its arcs through them are whole.
# Each view is timed on the parasitics that sign-off extracts.
abstract = mkdir -p $(@D) && \
  grep -v -e set_driving_cell -e set_timing_derate constraints/$(1)_func.sdc > $(@D)/model.sdc && \
  for corner in ss ff tt; do \
    LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$< TOP_LAYER=$($(1)_TOP_LAYER) STAGE=abstract CORNER=$$corner SDC=$(@D)/model.sdc \
    CLOCK_TREE=$(if $(filter %/final.odb,$<),built) ABSTRACT_SPEF=$(BUILD)/$(1)/signoff_rc/ss.spef \
    BLOCK_LEFS= BLOCK_LIBS="$(subst _ss.lib,_$$corner.lib,$($(1)_BLOCK_LIBS))" \
    $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(@D)/$$corner.log || exit 1; \
  done

# the partitions' views come from their routed layouts
$(BUILD)/agw_slice/abstract/agw_slice.lef: $(BUILD)/agw_slice/final.odb $(BUILD)/agw_slice/signoff_rc/ss.spef \
  $(BUILD)/agw_slice/abstract.sha
	$(call abstract,agw_slice)

$(BUILD)/agw_req/abstract/agw_req.lef: $(BUILD)/agw_req/final.odb $(BUILD)/agw_req/signoff_rc/ss.spef \
  $(BUILD)/agw_req/abstract.sha
	$(call abstract,agw_req)

$(BUILD)/agw_top/abstract/agw_top.lef: $(BUILD)/agw_top/final.odb $(BUILD)/agw_top/signoff_rc/ss.spef $(BUILD)/agw_top/abstract.sha \
  $(foreach corner,ss ff tt,$(subst _ss.lib,_$(corner).lib,$(agw_top_BLOCK_LIBS)))
	$(call abstract,agw_top)

$(foreach corner,ss ff tt,$(BUILD)/agw_slice/abstract/agw_slice_$(corner).lib): $(BUILD)/agw_slice/abstract/agw_slice.lef ;
$(foreach corner,ss ff tt,$(BUILD)/agw_req/abstract/agw_req_$(corner).lib): $(BUILD)/agw_req/abstract/agw_req.lef ;
$(foreach corner,ss ff tt,$(BUILD)/agw_top/abstract/agw_top_$(corner).lib): $(BUILD)/agw_top/abstract/agw_top.lef ;

# placed checks for CI: legal placement and macros, every instance placed, every supply joined, and no
# negative slack at SS in func unless signoff/pending lists the level's slack
PENDING ?= signoff/pending
placed_check_INPUTS = checks/placed.tcl flow/open.tcl constraints/$(1)_func.sdc tools/flow.mk $(wildcard $(PENDING))
placed_check_SETTINGS = $(stage_SETTINGS) PENDING

$(BUILD)/%/reports/placed_check.txt: $(BUILD)/%/9_detail_place.odb $(BUILD)/%/placed_check.sha
	$(level_env) STAGE=placed_check SDC=constraints/$*_func.sdc PENDING=$(PENDING) \
	$(LAYOUT) checks/placed.tcl 2>&1 | tee $(BUILD)/$*/logs/placed_check.log

flow-ci: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/placed_check.txt)
	@for level in $(LEVELS); do printf '%-10s ' $$level; grep '^result' $(BUILD)/$$level/reports/placed_check.txt; done

# early sign-off on the placed layouts; its best verdict is SIGNOFF PARTIAL, and FAIL or ERROR ends CI
SIGNOFF_JOBS ?= 4
early_INPUTS = signoff/$(1).toml $(wildcard signoff/$(1).limits.toml) designs/$(1).json constraints/$(1)_func.sdc \
  constraints/$(1)_shift.sdc $(wildcard signoff/pending)
early_SETTINGS =

$(BUILD)/signoff_early/%.log: $(BUILD)/%/9_detail_place.def $(BUILD)/%/early.sha \
  $$(if $$(filter agw_top,$$*),$$(foreach corner,ss ff tt,$$(subst _ss.lib,_$$(corner).lib,$$(agw_top_BLOCK_LIBS))))
	mkdir -p $(@D)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/$*/9_detail_place.def --out $(BUILD)/signoff_early/$* 2>&1 | tee $@.part
	grep -q '^SIGNOFF PARTIAL' $@.part
	mv $@.part $@

early-ci: $(foreach level,$(LEVELS),$(BUILD)/signoff_early/$(level).log)
	@for level in $(LEVELS); do printf '%-10s ' $$level; tail -1 $(BUILD)/signoff_early/$$level.log; done

# the placed levels and the flow's settings against the floorplan and scan plan
plan_check = $(PYTHON) checks/floorplan.py --build $(1) --lefs $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  $(agw_top_BLOCK_LEFS) --top-layers $(foreach level,$(LEVELS),$(level)=$($(level)_TOP_LAYER))
floorplan_INPUTS = checks/floorplan.py
floorplan_SETTINGS = agw_slice_TOP_LAYER agw_req_TOP_LAYER agw_top_TOP_LAYER

$(BUILD)/floorplan_check.txt: $(BUILD)/floorplan.sha $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_floorplan.def \
  $(BUILD)/$(level)/9_detail_place.def) $(agw_top_BLOCK_LEFS)
	$(call plan_check,$(BUILD)) 2>&1 | tee $@

floorplan-check: $(BUILD)/floorplan_check.txt

# the check must fail on copies of the placed slice and top with one fault each
floorplan-check-selftest: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_floorplan.def $(BUILD)/$(level)/9_detail_place.def) \
  $(agw_top_BLOCK_LEFS)
	rm -rf $(BUILD)/floorplan_selftest
	$(PYTHON) checks/floorplan_faults.py --build $(BUILD) --out $(BUILD)/floorplan_selftest
	@for fault in $(BUILD)/floorplan_selftest/*/; do \
	  expected=$$(cat $$fault/expected); \
	  if $(call plan_check,$$fault) > $$fault/check.txt 2>&1; then \
	    echo "$$(basename $$fault): the check passed a faulty layout"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$expected" $$fault/check.txt; then \
	    echo "$$(basename $$fault): the check failed without 'FAIL $$expected'"; cat $$fault/check.txt; exit 1; \
	  fi; \
	  echo "$$(basename $$fault): failed as expected: $$(grep -m1 "^FAIL $$expected" $$fault/check.txt)"; \
	done

# sign-off's function checks at every level; the partitions are tested where they stand, by the top's bench
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

$(BUILD)/signoff_ci/%.log: FORCE
	mkdir -p $(@D)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_ci/$* 2>&1 | tee $@.part
	grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' $@.part
	mv $@.part $@

function-ci: $(foreach level,$(LEVELS),$(BUILD)/signoff_ci/$(level).log)

# the test command
ci:
	$(MAKE) -k -j4 function-ci four-state flow-ci early-ci floorplan-check floorplan-check-selftest equiv-ci \
	  routed-check routed-check-selftest

# ordering models, outside CI
include model/model.mk

.PHONY: FORCE function-ci ci
FORCE:

include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk
include checks/checks.mk
include checks/checks_timing.mk

# the project's own checks of what the sign-off command does not measure; flat timing reads the parasitics that
# signoff-rc extracts, so these are made first
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) -k signoff-rc || status=1; \
	$(MAKE) -k floorplan-check floorplan-check-selftest cell-shares cell-shares-selftest scan-shift scan-shift-selftest \
	  flat-timing flat-timing-selftest routed-check routed-check-selftest || status=1; \
	exit $$status

# hand-off views of each level: GDS, netlist, parasitics, constraints, LEF and Liberty at each corner
handoff_files = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
  $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,ss ff tt,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

$(BUILD)/handoff/%/files.txt: $$(call handoff_files,$$*)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $^ $(@D)/
	cd $(@D) && sha256sum $(notdir $^) > files.txt

handoff: $(foreach level,$(LEVELS),$(BUILD)/handoff/$(level)/files.txt)

# every level from its sources to GDS, the sign-off command at every level, partitions first, and the
# project's own checks; every step runs, and the target fails if any of them failed
SIGNOFF_RECORD ?=
$(BUILD)/signoff/%.log: $(BUILD)/%/final.gds $(BUILD)/%/final.def
	mkdir -p $(@D)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$* 2>&1 | tee $@.part; \
	  grep -Eq '^SIGNOFF (PASS|OPEN)' $@.part; status=$$?; mv $@.part $@; exit $$status

$(BUILD)/signoff/agw_top.log: | $(BUILD)/signoff/agw_slice.log $(BUILD)/signoff/agw_req.log

signoff:
	$(MAKE) -k handoff $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level).log) own-checks

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) signoff_early floorplan_selftest floorplan_check.txt floorplan.sha)
