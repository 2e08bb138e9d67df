# Implementation flow, one level at a time (LEVEL=tcf_part or tcf_top)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/fill.mk

LEVEL ?= tcf_part
CI_LEVEL := tcf_part

FLOW_DIR  := $(PROJECT_ROOT)/flow/$(LEVEL)
BUILD_DIR ?= $(PROJECT_ROOT)/build/$(LEVEL)
STAMPS    := $(BUILD_DIR)/stamps
export LEVEL BUILD_DIR

# Design, sources, constraints and layout settings of the level
include $(FLOW_DIR)/config.mk
# Settings of the fill stage, apart so that they are no input of the earlier stages
include $(FLOW_DIR)/fill.mk

# Die and core of the level, written to die.sh before the floorplan
DIE_SIZE_TCL ?= $(PROJECT_ROOT)/flow/scripts/die_size.tcl

ORFS_VARS := DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD_DIR)/orfs FLOW_VARIANT=base
RESULTS   := $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
REPORT_DIR    := $(BUILD_DIR)/reports

.PHONY: all synth floorplan gplace place picture check ci-flow ci-checks ci-floorplan ci-layout \
        equivalence views cts grt route final clean FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: place

# Content stamps
# Each stamp holds the sums of a stage's inputs and settings. It is rewritten only
# when these change, so a stage follows content, never file dates. A level adds
# inputs of its own to a stage as LEVEL_INPUTS_stage in its config.mk.
SETTINGS_synth     = $(TOOL_VERSIONS) $(DESIGN_NAME) $(SYNTH_DONT_USE)
INPUTS_synth       = $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_LIB_FILES) $(TECH_LEF) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
                     $(wildcard $(TOOLS_DIR)/$(DESIGN_NAME)_synth.tcl)
SETTINGS_floorplan = $(TOOL_VERSIONS) $(CELL_UTILIZATION) $(REPAIR_ALLOWANCE)
INPUTS_floorplan   = $(SYNTH_NETLIST) $(SDC_FILE) $(LAYER_PARASITICS_FILE) $(FLOW_DIR)/config.mk $(PROJECT_ROOT)/flow/outline.mk $(TOOLS_DIR)/tools.mk $(ADDITIONAL_LEFS) \
                     $(FOOTPRINT_TCL) $(MACRO_PLACEMENT_TCL) $(POST_FLOORPLAN_TCL) $(PDN_TCL) $(MAKE_TRACKS) \
                     $(DIE_SIZE_TCL) $(PROJECT_ROOT)/flow/scripts/scan_twins.tcl $(wildcard $(FLOW_DIR)/*.tcl) \
                     $(LEVEL_INPUTS_floorplan)
SETTINGS_gplace    = $(TOOL_VERSIONS)
INPUTS_gplace      = $(STAMPS)/floorplan.sha $(POST_GLOBAL_PLACE_TCL) $(SPARE_SITES) \
                     $(PROJECT_ROOT)/flow/scripts/spares.tcl $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
SETTINGS_place     = $(TOOL_VERSIONS)
INPUTS_place       = $(STAMPS)/gplace.sha $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(LAYOUT_OPTIONS_TCL) \
                     $(PROJECT_ROOT)/flow/scripts/report_stage.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)
$(STAMPS)/gplace.sha: $(STAMPS)/floorplan.done
$(STAMPS)/place.sha: $(STAMPS)/gplace.done

# Synthesis
synth: $(SYNTH_NETLIST)

# A level that holds partitions synthesizes against their budget models, made
# from their views' pins and their sign-off budgets; written only when the
# content changes
ifneq ($(PART_BUDGET_LIB),)
$(PART_BUDGET_LIB): FORCE
	@mkdir -p $(@D)
	@python3 $(PROJECT_ROOT)/scripts/budget_liberty.py --view $(PART_LIB_SLOW) \
	  --config $(word 1,$(PART_BUDGET_INPUTS)) --limits $(word 2,$(PART_BUDGET_INPUTS)) \
	  --untimed $(PART_BUDGET_UNTIMED) --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/synth.sha: $(PART_BUDGET_LIB)
endif

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR))
	@grep -h "" $(SYNTH_DIR)/cells.rpt | tail -3

# Floorplan: macros, pins, scan flops, power grid
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	rm -rf $(BUILD_DIR)/orfs
	mkdir -p $(RESULTS)
	STAGE_NETLIST=$(SYNTH_NETLIST) DIE_FILE=$(BUILD_DIR)/die.sh \
	  $(call layout_run,$(DIE_SIZE_TCL),$(BUILD_DIR)/die_size.log)
	@cat $(BUILD_DIR)/die.sh
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	. $(BUILD_DIR)/die.sh && $(ORFS) $(ORFS_VARS) do-1_synth do-floorplan
	touch $@

# Placement: global placement, then resizing and detailed placement
gplace: $(STAMPS)/gplace.done

$(STAMPS)/gplace.done: $(STAMPS)/gplace.sha
	$(ORFS) $(ORFS_VARS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) $(ORFS_VARS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	mkdir -p $(REPORT_DIR)
	STAGE_DB=$(RESULTS)/3_place.odb STAGE_SDC=$(RESULTS)/3_place.sdc REPORT_DIR=$(REPORT_DIR) \
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/report_stage.tcl,$(REPORT_DIR)/place.log)
	@grep -h "^wns\|^tns\|^utilization" $(REPORT_DIR)/place_summary.rpt
	touch $@

# Layout picture of the placed level
picture: $(STAMPS)/place.done
	STAGE_DEF=$(REPORT_DIR)/3_place.def PICTURE=$(PROJECT_ROOT)/runs/$(LEVEL)_place.png \
	  $(call picture_run,$(PROJECT_ROOT)/flow/scripts/picture.tcl)

# Timing of a stage at one corner, in a session of its own: $(1) stage, $(2) database,
# $(3) parasitics (placement, global_routing or a SPEF file), $(4) corner, $(5) its Liberty files
timing_run = $(if $(6),SIGNOFF_MODE=$(6)) STAGE=$(1) STAGE_DB=$(2) STAGE_PARASITICS=$(3) STAGE_CORNER=$(4) STAGE_LIB_FILES="$(5)" \
	STAGE_SDC=$(SDC_FILE) REPORT_DIR=$(REPORT_DIR) \
	$(call layout_run,$(PROJECT_ROOT)/flow/scripts/stage_timing.tcl,$(REPORT_DIR)/$(1)_$(if $(6),$(6)_)$(4).log)
stage_timing = mkdir -p $(REPORT_DIR) && \
	$(call timing_run,$(1),$(2),$(3),slow,$(SLOW_LIB_FILES)) && \
	$(call timing_run,$(1),$(2),$(3),fast,$(FAST_LIB_FILES)) && \
	cat $(REPORT_DIR)/$(1)_slow_summary.rpt $(REPORT_DIR)/$(1)_fast_summary.rpt

SETTINGS_cts   = $(TOOL_VERSIONS) $(CTS_ARGS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)
INPUTS_cts     = $(STAMPS)/place.sha $(POST_CTS_TCL) $(LEVEL_INPUTS_cts)
SETTINGS_grt   = $(TOOL_VERSIONS) $(ANTENNA_RATIO_MARGIN)
INPUTS_grt     = $(STAMPS)/cts.sha $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(LEVEL_INPUTS_grt)
SETTINGS_route = $(TOOL_VERSIONS) $(ANTENNA_RATIO_MARGIN)
INPUTS_route   = $(STAMPS)/grt.sha $(POST_DETAIL_ROUTE_TCL) $(ROUTE_PATCH_TCL)
SETTINGS_final = $(TOOL_VERSIONS)
INPUTS_final   = $(STAMPS)/route.sha $(LEVEL_INPUTS_final)

$(STAMPS)/cts.sha: $(STAMPS)/place.done
$(STAMPS)/grt.sha: $(STAMPS)/cts.done
$(STAMPS)/final.sha: $(STAMPS)/route.done

# Clock tree, then timing repair at both corners against the tree's latencies
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) $(ORFS_VARS) do-4_1_cts do-4_cts
	$(call stage_timing,cts,$(RESULTS)/4_cts.odb,placement)
	touch $@

# Global routing with antenna diodes at the inputs, repair on its parasitics
grt: $(STAMPS)/grt.done

$(STAMPS)/grt.done: $(STAMPS)/grt.sha
	$(ORFS) $(ORFS_VARS) do-5_1_grt
	$(call stage_timing,grt,$(RESULTS)/5_1_grt.odb,global_routing)
	@grep -h "overflow\|Total wirelength" $(BUILD_DIR)/orfs/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_1_grt.log | tail -4
	touch $@

# Detailed routing, antenna repair and fill cells
route: $(STAMPS)/route.done

ifeq ($(ECO_FROM),)
$(STAMPS)/route.sha: $(STAMPS)/grt.done

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(ORFS) $(ORFS_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "Number of violations\|antenna violations" $(BUILD_DIR)/orfs/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_2_route.log | tail -2
	$(if $(ROUTE_PATCH_TCL),STAGE_DB=$(RESULTS)/5_route.odb \
	  $(call layout_run,$(ROUTE_PATCH_TCL),$(BUILD_DIR)/orfs/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_4_route_patch.log))
	touch $@
else
# A metal-only ECO: the build at ECO_FROM, routed and filled, takes the level's
# ECO_TCL in place of its routing, and the final stage follows as for any build.
ECO_DIR := $(BUILD_DIR)/eco
INPUTS_route = $(ECO_FROM)/stamps/final.sha $(ECO_TCL) $(ECO_ROUTE_TCL) $(FASTROUTE_TCL)
SETTINGS_route = $(TOOL_VERSIONS) $(ECO_LAYERS)

$(STAMPS)/route.done: $(STAMPS)/route.sha
	test -f $(ECO_FROM)/stamps/final.done || { echo "eco: $(ECO_FROM) has no final stage"; exit 1; }
	rm -rf $(BUILD_DIR)/orfs $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -a $(ECO_FROM)/orfs $(BUILD_DIR)/orfs
	ECO_DB_IN=$(RESULTS)/5_route.odb ECO_DB_OUT=$(RESULTS)/5_route.odb \
	  ECO_REPORT=$(ECO_DIR)/eco.rpt ECO_DRC_REPORT=$(ECO_DIR)/route_drc.rpt ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) ECO_LAYERS=$(ECO_LAYERS) \
	  $(call layout_run,$(ECO_TCL),$(ECO_DIR)/eco.log)
	grep -h "FLW-0094" $(ECO_DIR)/eco.log
	touch $@
endif

# Extraction and final reports, GDS, and the routed results for sign-off
# The flow's extraction takes the technology's via resistance (set_rc.tcl) and
# the kit's nominal rules, as sign-off's does. Each corner's SPEF scales its
# capacitance by sign-off's factor in the header's unit. The final stage is
# timed with them in the flow's constraints and in each sign-off mode.
FINAL_DIR := $(BUILD_DIR)/final
RC_FACTORS := slow:1.12 typ:1 fast:0.88
# microns a pixel of the routed picture; the top's die is four times as wide
FINAL_PICTURE ?= $(PROJECT_ROOT)/runs/$(LEVEL)$(if $(ECO_FROM),_eco)_final.png
FINAL_PICTURE_RESOLUTION ?= $(if $(filter tcf_top,$(LEVEL)),6.0,2.8)

final: $(STAMPS)/final.done

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(ORFS) $(ORFS_VARS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	for type in odb def v spef gds; do cp $(RESULTS)/6_final.$$type $(FINAL_DIR)/$(DESIGN_NAME).$$type; done
	test "$$(grep -cx '\*C_UNIT 1 PF' $(FINAL_DIR)/$(DESIGN_NAME).spef)" = 1
	for pair in $(RC_FACTORS); do \
	  corner=$${pair%%:*}; factor=$${pair##*:}; spef=$(FINAL_DIR)/$(DESIGN_NAME)_$$corner.spef; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$factor PF/" $(FINAL_DIR)/$(DESIGN_NAME).spef > $$spef || exit 1; \
	  test "$$(grep -cx "\*C_UNIT $$factor PF" $$spef)" = 1 || { echo "final: $$spef not scaled"; exit 1; }; \
	done
	mkdir -p $(REPORT_DIR)
	$(call timing_run,final,$(RESULTS)/6_final.odb,$(FINAL_DIR)/$(DESIGN_NAME)_slow.spef,slow,$(SLOW_LIB_FILES))
	$(call timing_run,final,$(RESULTS)/6_final.odb,$(FINAL_DIR)/$(DESIGN_NAME)_fast.spef,fast,$(FAST_LIB_FILES))
	for mode in $(SIGNOFF_MODES); do \
	  for corner in slow typ fast; do \
	    libs="$(SLOW_LIB_FILES)"; test $$corner = typ && libs="$(TYP_LIB_FILES)"; test $$corner = fast && libs="$(FAST_LIB_FILES)"; \
	    $(call timing_run,final,$(RESULTS)/6_final.odb,$(FINAL_DIR)/$(DESIGN_NAME)_$${corner}.spef,$${corner},$$libs,$${mode}) || exit 1; \
	  done; \
	done
	cat $(REPORT_DIR)/final_*_summary.rpt
	STAGE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE=$(FINAL_PICTURE) PICTURE_WIRES=1 PICTURE_RESOLUTION=$(FINAL_PICTURE_RESOLUTION) \
	  $(call picture_run,$(PROJECT_ROOT)/flow/scripts/picture.tcl)
	touch $@

# Views of the level for the one above: abstract LEF and a Liberty model for each
# corner, from the routed database once it exists, else from the placed one.
# Each corner is written in a session of its own, from the constraints without
# the inputs' driving cells.
VIEW_DIR   := $(BUILD_DIR)/views
VIEW_STAGE  = $(if $(wildcard $(STAMPS)/final.done),final,place)
VIEW_DB     = $(RESULTS)/$(if $(filter final,$(VIEW_STAGE)),6_final,3_place).odb
VIEW_SPEF   = $(if $(filter final,$(VIEW_STAGE)),$(FINAL_DIR)/$(DESIGN_NAME)_$(1).spef)
SETTINGS_views = $(TOOL_VERSIONS) $(VIEW_STAGE)
INPUTS_views   = $(VIEW_DB) $(foreach corner,slow typ fast,$(call VIEW_SPEF,$(corner))) $(SDC_FILE) $(LAYER_PARASITICS_FILE) \
                 $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES) $(PROJECT_ROOT)/flow/scripts/write_views.tcl

$(STAMPS)/views.sha: $(STAMPS)/$(VIEW_STAGE).done

# $(1) corner, $(2) its Liberty files, $(3) LEF to write or empty
view_run = STAGE_DB=$(VIEW_DB) VIEW_SPEF=$(call VIEW_SPEF,$(1)) VIEW_SDC=$(VIEW_DIR).new/$(DESIGN_NAME)_views.sdc \
	VIEW_CLOCK_TREE_BUILT=$(if $(filter final,$(VIEW_STAGE)),1,0) VIEW_DIR=$(VIEW_DIR).new \
	VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" VIEW_LEF=$(3) \
	$(call layout_run,$(PROJECT_ROOT)/flow/scripts/write_views.tcl,$(VIEW_DIR).new/views_$(1).log)

views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/views.sha
	rm -rf $(VIEW_DIR).new
	mkdir -p $(VIEW_DIR).new $(VIEW_DIR)
	grep -v "^ *set_driving_cell" $(SDC_FILE) > $(VIEW_DIR).new/$(DESIGN_NAME)_views.sdc
	$(call view_run,fast,$(FAST_LIB_FILES),)
	$(call view_run,typ,$(TYP_LIB_FILES),)
	$(call view_run,slow,$(SLOW_LIB_FILES),$(VIEW_DIR).new/$(DESIGN_NAME).lef)
	echo "views from $(VIEW_DB)" > $(VIEW_DIR).new/source.txt
	mv -f $(VIEW_DIR).new/* $(VIEW_DIR)/
	rmdir $(VIEW_DIR).new
	touch $@

# Fill (specification, section Fill and density), a stage after the final one
# whose layout it keeps: the router's metal fill with the platform's rules as
# installed, drawn into the database; its keep-outs taken out of the DEF, which
# must equal the final stage's DEF but for its FILLS section; the GDS streamed
# again from it with the level's cells and macros (the top's partitions filled);
# and the kit's Activ and GatPoly fill, computed from the base layers alone and
# added to the GDS's top cell, since the router draws neither layer.
FILL_DIR    := $(BUILD_DIR)/filled
FILL_WORK   := $(BUILD_DIR)/fill_work
FILL_RULES  := $(PLATFORM_DIR)/fill.json
# Metal1 to Metal4 drawn again at the kit's fill sizes and spacings
FILL_DENSE_RULES := $(PROJECT_ROOT)/flow/fill_metal_rules.json
FILL_BAND        ?= 2.0
FILL_CLOCK_SPACE ?= 2.0
FILL_CLOCK_COVER ?= 0
# Signal nets routed longer than FILL_LONG_NET um keep the fill FILL_LONG_SPACE um
# off on their own layer (0: no such keep-out)
FILL_LONG_NET   ?= 0
FILL_LONG_SPACE ?= 0
FILL_RESULTS = $(FILL_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
# The kit's Activ and GatPoly fill, kept by the sum of the base layers it was drawn
# from: the copy of those layers is written without a date, so equal base layers
# give an equal file
FILL_BASE_CACHE := $(BUILD_DIR)/fill_base
SETTINGS_fill = $(TOOL_VERSIONS) $(KLAYOUT_VERSION) $(FILL_ACTIV_MACROS) $(FILL_BAND) $(FILL_CLOCK_SPACE) $(FILL_CLOCK_COVER) $(FILL_LONG_NET) $(FILL_LONG_SPACE) $(FILL_DROP_LAYERS) $(FILL_BLOCKS)
INPUTS_fill   = $(STAMPS)/final.sha $(FILL_RULES) $(FILL_DENSE_RULES) $(KIT_FILLER) $(PROJECT_ROOT)/flow/scripts/fill_metal.tcl \
                $(PROJECT_ROOT)/flow/scripts/fill_apply.tcl $(PROJECT_ROOT)/scripts/fill_keepout.py $(PROJECT_ROOT)/scripts/fill_base.py $(PROJECT_ROOT)/scripts/fill_activ.py $(FILL_UPSTREAM) $(TOOLS_DIR)/fill.mk $(FLOW_DIR)/fill.mk \
                $(foreach block,$(FILL_BLOCKS),$(lastword $(subst :, ,$(block))))

$(STAMPS)/fill.sha: $(STAMPS)/final.done

.PHONY: fill fill-timing
fill: $(STAMPS)/fill.done

$(STAMPS)/fill.done: $(STAMPS)/fill.sha
	rm -rf $(FILL_DIR) $(FILL_WORK)
	mkdir -p $(FILL_DIR) $(FILL_RESULTS) $(FILL_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	STAGE_DB=$(RESULTS)/6_final.odb FILL_RULES=$(FILL_RULES) FILL_DENSE_RULES=$(FILL_DENSE_RULES) FILL_RAW_DEF=$(FILL_DIR)/router_fill.def \
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/fill_metal.tcl,$(FILL_DIR)/fill_metal.log)
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/fill_keepout.py --def $(FILL_DIR)/router_fill.def \
	  --final $(FINAL_DIR)/$(DESIGN_NAME).def --tech-lef $(TECH_LEF) --out $(FILL_DIR)/kept_fill.def --report $(FILL_DIR)/keepout.rpt \
	  --band $(FILL_BAND) --clock-space $(FILL_CLOCK_SPACE) --clock-cover $(FILL_CLOCK_COVER) \
	  --long-net $(FILL_LONG_NET) --long-space $(FILL_LONG_SPACE) \
	  --drop-layers "$(FILL_DROP_LAYERS)" $(foreach block,$(FILL_BLOCKS),--block $(block))
	STAGE_DB=$(RESULTS)/6_final.odb FILL_DEF=$(FILL_DIR)/kept_fill.def FILL_DB_OUT=$(FILL_DIR)/$(DESIGN_NAME).odb \
	  FILL_DEF_OUT=$(FILL_DIR)/$(DESIGN_NAME).def $(call layout_run,$(PROJECT_ROOT)/flow/scripts/fill_apply.tcl,$(FILL_DIR)/fill_apply.log)
	grep -v "^#" $(FILL_DIR)/kept_fill.def > $(FILL_DIR)/kept_fill.cmp
	grep -v "^#" $(FILL_DIR)/$(DESIGN_NAME).def | cmp -s - $(FILL_DIR)/kept_fill.cmp \
	  || { echo "fill: the database's DEF differs from the kept fill's"; exit 1; }
	rm -f $(FILL_DIR)/router_fill.def $(FILL_DIR)/kept_fill.def $(FILL_DIR)/kept_fill.cmp
	cp $(FILL_DIR)/$(DESIGN_NAME).def $(FILL_RESULTS)/6_final.def
	$(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FILL_WORK) FLOW_VARIANT=base ADDITIONAL_GDS="$(FILL_STREAM_GDS)" \
	  do-gds > $(FILL_DIR)/stream.log 2>&1 || { tail -20 $(FILL_DIR)/stream.log; exit 1; }
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/fill_base.py prepare --gds $(FINAL_DIR)/$(DESIGN_NAME).gds --top $(DESIGN_NAME) \
	  --def $(FINAL_DIR)/$(DESIGN_NAME).def --band $(FILL_BAND) $(foreach block,$(FILL_BLOCKS),--block $(block)) \
	  --out $(FILL_DIR)/base_layers.gds
	key=$$(cat $(FILL_DIR)/base_layers.gds $(KIT_FILLER) $(KIT_FILL_MACRO) $(PROJECT_ROOT)/scripts/fill_activ.py \
	  | sha256sum | cut -c1-16); mkdir -p $(FILL_BASE_CACHE); \
	if [ -s $(FILL_BASE_CACHE)/$$key.gds ] && [ -s $(FILL_BASE_CACHE)/$$key.rpt ]; then \
	  echo "fill: the base layers' fill of $$key, drawn before for the same base layers"; \
	  cp $(FILL_BASE_CACHE)/$$key.gds $(FILL_DIR)/base_fill.gds; \
	  cp $(FILL_BASE_CACHE)/$$key.rpt $(FILL_DIR)/fill_activ.rpt; \
	else \
	  $(call kit_fill_run,$(FILL_DIR)/base_layers.gds,$(FILL_DIR)/base_kit_fill.gds,$(FILL_DIR)/base_fill.log) && \
	  $(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/fill_activ.py --gds $(FILL_DIR)/base_kit_fill.gds --top $(DESIGN_NAME) \
	    $(foreach macro,$(FILL_ACTIV_MACROS),--macro $(macro)) --out $(FILL_DIR)/base_fill.gds > $(FILL_DIR)/fill_activ.rpt \
	    || { cat $(FILL_DIR)/fill_activ.rpt; exit 1; }; \
	  cp $(FILL_DIR)/base_fill.gds $(FILL_BASE_CACHE)/$$key.gds && cp $(FILL_DIR)/fill_activ.rpt $(FILL_BASE_CACHE)/$$key.rpt \
	    && rm -f $(FILL_DIR)/base_kit_fill.gds; \
	fi
	cat $(FILL_DIR)/fill_activ.rpt
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/fill_base.py merge --fill $(FILL_DIR)/base_fill.gds --gds $(FILL_RESULTS)/6_final.gds \
	  --top $(DESIGN_NAME) --out $(FILL_DIR)/$(DESIGN_NAME).gds > $(FILL_DIR)/base_fill.rpt
	cat $(FILL_DIR)/base_fill.rpt
	rm -f $(FILL_DIR)/base_layers.gds $(FILL_DIR)/base_fill.gds
	touch $@

# Timing with the fill in (specification, section Fill and density). Sign-off's
# extractor leaves fill out, so the level is extracted here as sign-off extracts
# it (scripts in build/signoff/NAME/parasitics), once from the final DEF and once
# from the filled DEF with each fill shape taken as a wire of the ground net, a
# bound from above on floating fill. Each is timed by the flow's timer in every
# sign-off mode at every corner; FILL_TIMING/unfilled and /filled are laid out
# as sign-off's folders, both levels in each, for the flat timing of make loop.
FILL_TIMING   := $(PROJECT_ROOT)/build/fill_timing
# sign-off's extraction rules on IHP, and the technology LEF's cut resistance (ohms)
SIGNOFF_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SIGNOFF_CUTS      = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
FILL_RC        = slow:slow_1p08V_125C:1.12 typ:typ_1p20V_25C:1 fast:fast_1p32V_m40C:0.88
FILL_RUN_NAME ?= $(if $(ECO_FROM),$(DESIGN_NAME)_eco,$(DESIGN_NAME))
FILL_TIMING_TABLE ?= $(PROJECT_ROOT)/runs/fill_timing_$(FILL_RUN_NAME).txt
# $(1) unfilled or filled, $(2) DEF, $(3) 1 to take the fill as ground
fill_extract = mkdir -p $(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/layout $(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/parasitics && \
	FILL_LEFS="$(FILL_LEFS)" FILL_DEF=$(2) FILL_GROUNDED=$(3) FILL_GROUND_NET=VSS \
	FILL_RCX_RULES=$(SIGNOFF_RCX_RULES) FILL_CUTS="$(SIGNOFF_CUTS)" FILL_SPEF=$(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/raw.spef \
	FILL_NETLIST=$(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/layout/final.v \
	$(call extract_run,$(PROJECT_ROOT)/flow/scripts/fill_parasitics.tcl,$(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/extract.log) && \
	for entry in $(FILL_RC); do \
	  rc=$$(echo $$entry | cut -d: -f2); factor=$$(echo $$entry | cut -d: -f3); \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$factor PF/" $(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/raw.spef \
	    > $(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/parasitics/$$rc.spef || exit 1; \
	  grep -qx "\*C_UNIT $$factor PF" $(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/parasitics/$$rc.spef || exit 1; \
	done && rm -f $(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/raw.spef
# $(1) unfilled or filled: the level in each sign-off mode at each corner
fill_level_timing = for mode in $(SIGNOFF_MODES); do \
	  for entry in $(FILL_RC); do \
	    corner=$$(echo $$entry | cut -d: -f1); rc=$$(echo $$entry | cut -d: -f2); \
	    libs="$(SLOW_LIB_FILES)"; test $$corner = typ && libs="$(TYP_LIB_FILES)"; test $$corner = fast && libs="$(FAST_LIB_FILES)"; \
	    SIGNOFF_MODE=$$mode STAGE=fill STAGE_DB=$(RESULTS)/6_final.odb \
	      STAGE_PARASITICS=$(FILL_TIMING)/$(1)/$(FILL_RUN_NAME)/parasitics/$$rc.spef STAGE_CORNER=$$corner \
	      STAGE_LIB_FILES="$$libs" STAGE_SDC=$(SDC_FILE) REPORT_DIR=$(FILL_TIMING)/$(1)/reports_$(FILL_RUN_NAME) \
	      $(call layout_run,$(PROJECT_ROOT)/flow/scripts/stage_timing.tcl,$(FILL_TIMING)/$(1)/reports_$(FILL_RUN_NAME)/$${mode}_$$corner.log) || exit 1; \
	  done; \
	done

fill-timing: $(STAMPS)/fill.done
	for state in unfilled filled; do \
	  rm -rf $(FILL_TIMING)/$$state/$(FILL_RUN_NAME) $(FILL_TIMING)/$$state/reports_$(FILL_RUN_NAME); \
	  mkdir -p $(FILL_TIMING)/$$state/reports_$(FILL_RUN_NAME) || exit 1; \
	done
	$(call fill_extract,unfilled,$(FINAL_DIR)/$(DESIGN_NAME).def,0)
	$(call fill_extract,filled,$(FILL_DIR)/$(DESIGN_NAME).def,1)
	$(call fill_level_timing,unfilled)
	$(call fill_level_timing,filled)
	python3 $(PROJECT_ROOT)/scripts/fill_timing.py --level $(FILL_RUN_NAME) --before $(FILL_TIMING)/unfilled \
	  --after $(FILL_TIMING)/filled --modes "$(SIGNOFF_MODES)" --budget-setup $(FILL_BUDGET_SETUP) --budget-hold $(FILL_BUDGET_HOLD) \
	  --out $(FILL_TIMING_TABLE)

# The extraction above reads the final DEF as sign-off does: its netlist and its
# parasitics at the slow corner must be sign-off's own, but for the SPEF's header
.PHONY: fill-extract-match fill-timing-planted
FILL_SIGNOFF_RUN ?= $(PROJECT_ROOT)/build/signoff/$(FILL_RUN_NAME)
fill-extract-match:
	test -s $(FILL_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef || { echo "FAIL fill-extract-match: no sign-off run $(FILL_SIGNOFF_RUN)"; exit 1; }
	cmp $(FILL_TIMING)/unfilled/$(FILL_RUN_NAME)/layout/final.v $(FILL_SIGNOFF_RUN)/layout/final.v
	sed 1,4d $(FILL_TIMING)/unfilled/$(FILL_RUN_NAME)/parasitics/slow_1p08V_125C.spef > $(FILL_TIMING)/unfilled/$(FILL_RUN_NAME)/match.spef
	sed 1,4d $(FILL_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef | cmp - $(FILL_TIMING)/unfilled/$(FILL_RUN_NAME)/match.spef
	rm -f $(FILL_TIMING)/unfilled/$(FILL_RUN_NAME)/match.spef
	@echo "PASS fill-extract-match $(FILL_RUN_NAME): the netlist and slow parasitics of the final DEF are sign-off's"

# The budget check seen to fail: the same tables against a budget below what the fill took
fill-timing-planted:
	if python3 $(PROJECT_ROOT)/scripts/fill_timing.py --level $(FILL_RUN_NAME) --before $(FILL_TIMING)/unfilled \
	  --after $(FILL_TIMING)/filled --modes "$(SIGNOFF_MODES)" --budget-setup -0.001 --budget-hold -0.001 \
	  --out $(FILL_TIMING)/planted_$(FILL_RUN_NAME).txt > /dev/null; \
	then echo "FAIL fill-timing-planted: a negative budget passed"; exit 1; \
	else echo "PASS fill-timing-planted $(FILL_RUN_NAME): a negative budget failed"; fi

# The kit's extra DRC rules on the filled top, in a whole sign-off run with
# --record and the patience that lets each of their decks end. It takes hours at
# this size, so it stands outside make signoff; the partition's own runs hold them.
.PHONY: signoff-top-extra
signoff-top-extra:
	mkdir -p $(PROJECT_ROOT)/build/signoff_logs
	cd $(PROJECT_ROOT) && signoff run signoff/tcf_top_filled_extra.toml --record -j 8 \
	  > build/signoff_logs/tcf_top_filled_extra.log 2>&1; \
	  status=$$?; grep -v "^        note: survivor" build/signoff_logs/tcf_top_filled_extra.log | tail -40; \
	  tail -1 build/signoff_logs/tcf_top_filled_extra.log | grep -Eq '^SIGNOFF (PASS|OPEN)' && exit 0; exit 1

# Table of the level's spare cells from its routed DEF, committed under runs/
.PHONY: spare-table
spare-table: $(STAMPS)/final.done
	python3 $(PROJECT_ROOT)/scripts/spare_table.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --level $(DESIGN_NAME) \
	  --source "the routed DEF of $(DESIGN_NAME)" --out $(PROJECT_ROOT)/runs/spares_$(DESIGN_NAME).rst

# Continuous integration: synthesis and the flow through global placement of the
# partition, its checks, and equivalence of the placed netlist with the RTL
ci-flow:
	$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) gplace ci-checks equivalence ci-layout

ci-layout: $(REPORT_DIR)/3_3_place_gp.def

# The constraints are checked as the flow reads them and in each sign-off mode.
ci-checks: $(STAMPS)/gplace.done
	mkdir -p $(REPORT_DIR)
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(SDC_FILE) REPORT_DIR=$(REPORT_DIR) \
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/ci_checks.tcl,$(REPORT_DIR)/ci_checks_flow.log)
	for mode in $(SIGNOFF_MODES); do \
	  SIGNOFF_MODE=$$mode STAGE_DB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(SDC_FILE) REPORT_DIR=$(REPORT_DIR) \
	    $(call layout_run,$(PROJECT_ROOT)/flow/scripts/ci_checks.tcl,$(REPORT_DIR)/ci_checks_$$mode.log) || exit 1; \
	done
	@cat $(foreach mode,flow $(SIGNOFF_MODES),$(REPORT_DIR)/ci_checks_$(mode).rpt)

$(REPORT_DIR)/3_3_place_gp.v $(REPORT_DIR)/3_3_place_gp.def &: $(STAMPS)/gplace.done
	mkdir -p $(REPORT_DIR)
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb NETLIST=$(REPORT_DIR)/3_3_place_gp.v DEF=$(REPORT_DIR)/3_3_place_gp.def \
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/write_layout.tcl,$(REPORT_DIR)/write_layout.log)

equivalence: $(REPORT_DIR)/3_3_place_gp.v
	$(call equiv_run,$(BUILD_DIR)/equivalence,$<,$(SYNTH_DIR)/stages)

# Merge loop of the top in each sign-off mode by the partitions' views, and flat
# timing of both levels in every sign-off mode at every corner, with the
# partition's routed netlist and parasitics, judged by flat_verdict.py.
# LOOP_STAGE is place, cts, grt or final; clocks are propagated after place.
FLAT_CORNERS       ?= slow typ fast
FLAT_TYP_LIB_FILES ?= $(CELL_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
LOOP_STAGE ?= place
LOOP_DIR   := $(BUILD_DIR)/timing/$(LOOP_STAGE)
LOOP_DB     = $(RESULTS)/$(LOOP_DB_$(LOOP_STAGE)).odb
LOOP_DB_place = 3_place
LOOP_DB_cts   = 4_cts
LOOP_DB_grt   = 5_1_grt
LOOP_DB_final = 6_final
LOOP_PARASITICS_place = placement
LOOP_PARASITICS_cts   = placement
LOOP_PARASITICS_grt   = global_routing
# The routed levels are timed with the netlists and parasitics that sign-off
# extracted from them, one corner a run: the flow's own extraction keeps the
# via resistance of its placement estimate, a tenth of the technology's, and
# no corner factor on the capacitance, and read 0.34 ns more setup slack flat.
LOOP_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff
LOOP_RC_slow  = slow_1p08V_125C
LOOP_RC_typ   = typ_1p20V_25C
LOOP_RC_fast  = fast_1p32V_m40C
# the top's sign-off run: tcf_top, or tcf_top_eco for the ECO's build
LOOP_TOP_RUN ?= tcf_top
LOOP_PARASITICS_final = $(LOOP_SIGNOFF)/$(LOOP_TOP_RUN)/parasitics/$(LOOP_RC_slow).spef
loop_env = SIGNOFF_MODE=$(1) TOP_SDC=$(SDC_FILE) CLOCK_TREE_BUILT=$(if $(filter place,$(LOOP_STAGE)),0,1)
# netlists and parasitics of both levels at corner $(1)
loop_flat_final = TOP_NETLIST=$(LOOP_SIGNOFF)/$(LOOP_TOP_RUN)/layout/final.v \
	TOP_SPEF=$(LOOP_SIGNOFF)/$(LOOP_TOP_RUN)/parasitics/$(1).spef \
	PART_NETLIST=$(LOOP_SIGNOFF)/tcf_part/layout/final.v PART_SPEF=$(LOOP_SIGNOFF)/tcf_part/parasitics/$(1).spef
loop_flat = $(if $(filter final,$(LOOP_STAGE)),$(call loop_flat_final,$(1)), \
	TOP_NETLIST=$(LOOP_DIR)/top.v TOP_SPEF=$(LOOP_DIR)/top.spef \
	PART_NETLIST=$(PART_FINAL)/tcf_part.v PART_SPEF=$(PART_FINAL)/tcf_part.spef)

# One flat run: $(1) mode, $(2) corner, $(3) its parasitics' name, $(4) Liberty files.
# The port budgets' reference register is found first, among the top's own.
loop_flat_run = $(call loop_env,$(1)) $(call loop_flat,$(3)) LIB_FILES="$(4)" \
	  PORT_REFERENCE=$(LOOP_DIR)/reference_$(1)_$(2).tcl \
	  $(call layout_run,$(PROJECT_ROOT)/scripts/port_reference.tcl,$(LOOP_DIR)/reference_$(1)_$(2).log) && \
	$(call loop_env,$(1)) $(call loop_flat,$(3)) LIB_FILES="$(4)" \
	  PORT_REFERENCE=$(LOOP_DIR)/reference_$(1)_$(2).tcl REPORT=$(LOOP_DIR)/flat_$(1)_$(2).rpt \
	  $(call layout_run,$(PROJECT_ROOT)/scripts/merge_loop.tcl,$(LOOP_DIR)/flat_$(1)_$(2).log)

# sign-off's netlists and parasitics of both levels are there, for the final stage
define loop_signoff_inputs
for level in $(LOOP_TOP_RUN) tcf_part; do \
	  test -s $(LOOP_SIGNOFF)/$$level/layout/final.v || { echo "loop: no sign-off netlist of $$level"; exit 1; }; \
	  for rc in $(LOOP_RC_slow) $(LOOP_RC_typ) $(LOOP_RC_fast); do \
	    test -s $(LOOP_SIGNOFF)/$$level/parasitics/$$rc.spef || { echo "loop: no sign-off parasitics of $$level at $$rc"; exit 1; }; \
	  done; \
	done
endef
# the top's netlist and parasitics of an earlier stage
define loop_export
STAGE_DB=$(LOOP_DB) LIB_FILES="$(FLAT_SLOW_LIB_FILES)" OUT_NETLIST=$(LOOP_DIR)/top.v OUT_SPEF=$(LOOP_DIR)/top.spef \
	  PARASITICS=$(LOOP_PARASITICS_$(LOOP_STAGE)) \
	  $(call layout_run,$(PROJECT_ROOT)/scripts/placed_parasitics.tcl,$(LOOP_DIR)/top_export.log)
endef

.PHONY: loop
loop: $(STAMPS)/$(LOOP_STAGE).done
	mkdir -p $(LOOP_DIR)
	for mode in $(SIGNOFF_MODES); do \
	  $(call loop_env,$$mode) TOP_DB=$(LOOP_DB) TOP_PARASITICS=$(LOOP_PARASITICS_$(LOOP_STAGE)) \
	    LIB_FILES="$(SLOW_LIB_FILES)" REPORT=$(LOOP_DIR)/views_$$mode.rpt \
	    $(call layout_run,$(PROJECT_ROOT)/scripts/merge_loop.tcl,$(LOOP_DIR)/views_$$mode.log) || exit 1; \
	done
	$(if $(filter final,$(LOOP_STAGE)),$(loop_signoff_inputs),$(loop_export))
	for mode in $(SIGNOFF_MODES); do \
	  $(call loop_flat_run,$${mode},slow,$(LOOP_RC_slow),$(FLAT_SLOW_LIB_FILES)) || exit 1; \
	  $(call loop_flat_run,$${mode},typ,$(LOOP_RC_typ),$(FLAT_TYP_LIB_FILES)) || exit 1; \
	  $(call loop_flat_run,$${mode},fast,$(LOOP_RC_fast),$(FLAT_FAST_LIB_FILES)) || exit 1; \
	done
	@head -2 $(LOOP_DIR)/*.rpt | grep -v "^$$"
	python3 $(PROJECT_ROOT)/scripts/flat_verdict.py --modes "$(SIGNOFF_MODES)" --corners "$(FLAT_CORNERS)" $(LOOP_DIR)

# The flat verdict seen to fail: the same flat run in func at the slow corner
# with the core clock's period cut to 4 ns must fail it
.PHONY: loop-planted
loop-planted: $(STAMPS)/$(LOOP_STAGE).done
	rm -rf $(LOOP_DIR)/planted && mkdir -p $(LOOP_DIR)/planted
	$(if $(filter final,$(LOOP_STAGE)),,test -f $(LOOP_DIR)/top.v && test -f $(LOOP_DIR)/top.spef)
	sed 's/^set core_period 8.333$$/set core_period 4.0/' $(SDC_FILE) > $(LOOP_DIR)/planted/cut_period.sdc
	! cmp -s $(SDC_FILE) $(LOOP_DIR)/planted/cut_period.sdc
	test -f $(LOOP_DIR)/reference_func_slow.tcl
	SIGNOFF_MODE=func TOP_SDC=$(LOOP_DIR)/planted/cut_period.sdc CLOCK_TREE_BUILT=1 \
	  $(call loop_flat,$(LOOP_RC_slow)) PORT_REFERENCE=$(LOOP_DIR)/reference_func_slow.tcl \
	  LIB_FILES="$(FLAT_SLOW_LIB_FILES)" REPORT=$(LOOP_DIR)/planted/flat_func_slow.rpt \
	  $(call layout_run,$(PROJECT_ROOT)/scripts/merge_loop.tcl,$(LOOP_DIR)/planted/flat_func_slow.log)
	if python3 $(PROJECT_ROOT)/scripts/flat_verdict.py --modes func --corners slow $(LOOP_DIR)/planted; \
	then echo "FAIL loop-planted: the cut period passed"; exit 1; \
	else echo "PASS loop-planted: the cut period failed the flat verdict"; fi

# Floorplan and scan rules of a placed level
check: $(STAMPS)/place.done
	CHECK_DB=$(RESULTS)/3_place.odb \
	  $(call layout_run,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan.log)
	@grep -E "^(PASS|FAIL|INFO)" $(REPORT_DIR)/check_floorplan.log

ci-floorplan:
	$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) check

# The project's test command: sign-off of sources, bench, coverage and mutants at
# both levels, the partition's flow with its checks, the early sign-off of both
# levels and the own checks, with a closing count of steps passed and failed
.PHONY: ci
ci:
	bash $(PROJECT_ROOT)/scripts/ci.sh

# Both levels from their sources to GDS, sign-off of each and the own checks
.PHONY: signoff
signoff:
	bash $(PROJECT_ROOT)/scripts/signoff.sh

# Handoff
# The signed-off results of each level in build/handoff/LEVEL: routed layout,
# abstract and timing views, netlists, parasitics at each corner, constraints by
# mode, power intent, pin order, the sign-off supply drop and the isolation
# check, with a manifest of sums. Each level is brought to its final stage
# first, so a layout is rebuilt only where its stamps ask for it, and the top's
# views are written from its routed database as the partition's are. Trial runs
# can go elsewhere with HANDOFF_ROOT, and build both levels in another tree with
# HANDOFF_BUILD_ROOT.
HANDOFF_ROOT       ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_BUILD_ROOT ?= $(PROJECT_ROOT)/build
HANDOFF_DIR  := $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_NEW  := $(HANDOFF_DIR).new
HANDOFF_LOGS := $(HANDOFF_ROOT)/logs/$(LEVEL)

# Every setting that a level exports is cleared for the next level's make, so
# that none of the partition's settings reaches the top's flow (see signoff.sh).
HANDOFF_EXPORTS := $(sort $(filter-out PDK_ROOT,$(shell grep -ohE '^export +[A-Za-z_][A-Za-z_0-9]*( +[A-Za-z_][A-Za-z_0-9]*)*' \
	$(PROJECT_ROOT)/Makefile $(PROJECT_ROOT)/flow/*/config.mk $(TOOLS_DIR)/*.mk | sed 's/^export *//')))
handoff_make = env $(addprefix -u ,$(HANDOFF_EXPORTS)) $(MAKE) --no-print-directory LEVEL=$(1) \
	BUILD_DIR=$(HANDOFF_BUILD_ROOT)/$(1) PART_VIEWS=$(HANDOFF_BUILD_ROOT)/tcf_part/views \
	PART_FINAL=$(HANDOFF_BUILD_ROOT)/tcf_part/final PART_FILLED=$(HANDOFF_BUILD_ROOT)/tcf_part/filled HANDOFF_ROOT=$(HANDOFF_ROOT)

# Release 1.9 hands off the fill stage's layouts of both levels, with the
# reports of their own sign-off runs, each level's density table and its
# stuck-at test program. Earlier releases are handed off at their own commits.
HANDOFF_RELEASE := 1.9
HANDOFF_SIGNOFF_FILLED = HANDOFF_SIGNOFF=$(PROJECT_ROOT)/build/signoff/$(1)_filled HANDOFF_TEST=1 HANDOFF_FILLED=1

.PHONY: handoff handoff-level handoff-planted handoff-test pins
handoff:
	@echo "=== tcf_part: final stage, its fill and its stuck-at test program, then its handoff"
	@$(call handoff_make,tcf_part) final fill
	@$(call handoff_make,tcf_part) handoff-test
	@$(call handoff_make,tcf_part) $(call HANDOFF_SIGNOFF_FILLED,tcf_part) handoff-level
	@echo "=== tcf_top: final stage, its fill and its stuck-at test program, then its handoff"
	@$(call handoff_make,tcf_top) final fill
	@$(call handoff_make,tcf_top) handoff-test
	@$(call handoff_make,tcf_top) $(call HANDOFF_SIGNOFF_FILLED,tcf_top) handoff-level

# Stuck-at test program of a level from the final netlists: the
# patterns (made again only when their inputs' content changed), the STIL program
# read back against them, and the test report
HANDOFF_TEST ?=
HANDOFF_TEST_NOTE_tcf_part := stuck-at patterns of the partition tested alone through its four chains
HANDOFF_TEST_NOTE_tcf_top  := stuck-at patterns of the flat top with its partitions in place through its twenty chains
HANDOFF_TEST_NETLISTS = PART_NETLIST=$(HANDOFF_BUILD_ROOT)/tcf_part/final/tcf_part.v \
	TOP_NETLIST=$(HANDOFF_BUILD_ROOT)/tcf_top/final/tcf_top.v \
	PART_DEF=$(HANDOFF_BUILD_ROOT)/tcf_part/final/tcf_part.def TOP_DEF=$(HANDOFF_BUILD_ROOT)/tcf_top/final/tcf_top.def
HANDOFF_TEST_DIR := $(PROJECT_ROOT)/build/stil/$(LEVEL)
HANDOFF_ATPG_DIR := $(PROJECT_ROOT)/build/atpg/$(LEVEL)
handoff-test:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/atpg/atpg.mk atpg-current LEVEL=$(LEVEL) $(HANDOFF_TEST_NETLISTS)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tests/stil.mk stil-check test-report LEVEL=$(LEVEL)

# Pin order of the routed level, committed under doc/pins and compared there by
# sign-off
PINS_FILE := $(BUILD_DIR)/pins/$(DESIGN_NAME).pins
pins: $(PINS_FILE)

$(PINS_FILE): $(STAMPS)/final.done $(PROJECT_ROOT)/flow/scripts/handoff_pins.tcl
	mkdir -p $(@D)
	HANDOFF_DB=$(FINAL_DIR)/$(DESIGN_NAME).odb HANDOFF_PINS=$@.new \
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/handoff_pins.tcl,$(@D)/pins.log)
	mv -f $@.new $@

HANDOFF_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
# The parasitics handed off are the ones sign-off extracted and timed, one file
# a corner, named here by the handoff's corner names
HANDOFF_RC_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Sign-off reports of the level, and the inputs of its run that must be the
# ones handed off. The isolation check is the top's alone.
HANDOFF_SIGNOFF   ?= $(PROJECT_ROOT)/build/signoff/$(LEVEL)
HANDOFF_SUPPLIES_tcf_part := VDD VSS
HANDOFF_SUPPLIES_tcf_top  := VDD VDD_UP VSS
HANDOFF_SIGNED_tcf_top     = $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_TYP) $(PART_LIB_FAST) \
	$(if $(HANDOFF_FILLED),$(PART_FILLED)/tcf_part.gds,$(ADDITIONAL_GDS))
# A filled release hands off the fill stage's layout and the level's density table
HANDOFF_FILLED ?=
HANDOFF_LAYOUT  = $(if $(HANDOFF_FILLED),$(FILL_DIR),$(FINAL_DIR))
HANDOFF_DENSITY = $(PROJECT_ROOT)/runs/density_$(DESIGN_NAME)
HANDOFF_UPF_tcf_top       := $(PROJECT_ROOT)/upf/tcf_top.upf
HANDOFF_ISOLATION         ?= $(PROJECT_ROOT)/build/checks/iso/final/check.log
HANDOFF_ISOLATION_tcf_top  = $(HANDOFF_ISOLATION)
# and the four-state run of the final netlists with the upper bank forced unknown
HANDOFF_BANK_OFF          ?= $(PROJECT_ROOT)/build/checks/isonet/top/sim.log
HANDOFF_BANK_OFF_tcf_top   = $(HANDOFF_BANK_OFF)
# A reason here hands off sign-off reports of another layout, marked as such
# in the manifest; trial runs only.
HANDOFF_ACCEPT_STALE ?=

# Inputs that drive nothing and so stay unconstrained endpoints: the register
# file takes word-aligned accesses and ignores the byte address's two low bits
HANDOFF_UNREAD_PORTS_tcf_top := s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]
# Warnings that may come while the constraints are read, as message numbers
# joined by |. STA-3793: the top's case analysis on scan_en reaches the
# partitions' scan_en pins, and their timing models, written with scan_en
# free, keep the arcs of both values.
HANDOFF_KNOWN_WARNINGS := STA-3793

# Constraints of one mode read on the final netlist at every corner, with any
# other warning failing the read: $(1) SDC, $(2) its name in the report,
# $(3) report, $(4) SDC to write or empty, $(5) log, $(6) handoff folder
handoff_sdc_run = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIB_FILES_slow="$(SLOW_LIB_FILES)" \
	HANDOFF_LIB_FILES_typ="$(TYP_LIB_FILES)" HANDOFF_LIB_FILES_fast="$(FAST_LIB_FILES)" \
	HANDOFF_NETLIST=$(6)/netlist/$(DESIGN_NAME)_physical.v HANDOFF_NETLIST_NAME=netlist/$(DESIGN_NAME)_physical.v \
	$(foreach corner,slow typ fast,HANDOFF_SPEF_$(corner)=$(6)/parasitics/$(DESIGN_NAME)_$(corner).spef) \
	HANDOFF_SDC=$(1) HANDOFF_SDC_NAME="$(2)" HANDOFF_REPORT=$(3) HANDOFF_WRITE_SDC=$(4) \
	HANDOFF_UNREAD_PORTS="$(HANDOFF_UNREAD_PORTS_$(LEVEL))" HANDOFF_KNOWN_WARNINGS="$(HANDOFF_KNOWN_WARNINGS)" \
	$(call layout_run,$(PROJECT_ROOT)/flow/scripts/handoff_sdc.tcl,$(5)) && \
	grep -q "^handoff: constraints end" $(5) && \
	! sed -n '/^handoff: constraints begin/,/^handoff: constraints end/p' $(5) \
	  | grep -E '^\[(WARNING|ERROR)|^(Warning|Error)' | grep -vE '^\[WARNING ($(HANDOFF_KNOWN_WARNINGS))\]'

handoff-level: $(STAMPS)/final.done $(STAMPS)/views.done $(PINS_FILE) $(if $(HANDOFF_FILLED),$(STAMPS)/fill.done)
	grep -q "6_final.odb" $(VIEW_DIR)/source.txt \
	  || { echo "handoff: the views of $(DESIGN_NAME) are not from its routed database"; exit 1; }
	rm -rf $(HANDOFF_NEW) $(HANDOFF_LOGS)
	mkdir -p $(addprefix $(HANDOFF_NEW)/,layout views netlist parasitics constraints pins reports/ir reports/constraints) \
	  $(HANDOFF_LOGS)

# routed layout, views and pin order
	cp $(addprefix $(HANDOFF_LAYOUT)/$(DESIGN_NAME).,odb def gds) $(HANDOFF_NEW)/layout/
	$(if $(HANDOFF_FILLED),mkdir -p $(HANDOFF_NEW)/reports/density)
	$(if $(HANDOFF_FILLED),cp $(HANDOFF_DENSITY).rst $(HANDOFF_DENSITY).csv $(HANDOFF_NEW)/reports/density/)
	$(if $(HANDOFF_FILLED),grep -q "$(HANDOFF_LAYOUT)/$(DESIGN_NAME).gds\|filled/$(DESIGN_NAME).gds" $(HANDOFF_DENSITY).rst \
	  || { echo "handoff: $(HANDOFF_DENSITY).rst is not the table of the filled GDS"; exit 1; })
	cp $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME)_slow.lib $(VIEW_DIR)/$(DESIGN_NAME)_typ.lib \
	  $(VIEW_DIR)/$(DESIGN_NAME)_fast.lib $(HANDOFF_NEW)/views/
	cp $(PINS_FILE) $(HANDOFF_NEW)/pins/

# netlists
	HANDOFF_DB=$(FINAL_DIR)/$(DESIGN_NAME).odb HANDOFF_NETLIST=$(HANDOFF_NEW)/netlist/$(DESIGN_NAME).v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_NEW)/netlist/$(DESIGN_NAME)_physical.v \
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/handoff_netlist.tcl,$(HANDOFF_LOGS)/netlist.log)
	grep "^physical-only" $(HANDOFF_LOGS)/netlist.log

# parasitics at each corner: sign-off's own extraction
	for pair in $(HANDOFF_RC_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(HANDOFF_SIGNOFF)/parasitics/$${pair##*:}.spef; \
	  grep -q "^\*D_NET" $$spef || { echo "handoff: no sign-off parasitics $$spef"; exit 1; }; \
	  cp $$spef $(HANDOFF_NEW)/parasitics/$(DESIGN_NAME)_$$corner.spef || exit 1; \
	done

# constraints by mode, each read on the final netlist, written out as read and read again
	for mode in $(SIGNOFF_MODES); do \
	  read=$(HANDOFF_NEW)/reports/constraints/$${mode}_read.rpt; again=$(HANDOFF_NEW)/reports/constraints/$${mode}_written.rpt; \
	  sdc=$(HANDOFF_NEW)/constraints/$(DESIGN_NAME)_$$mode.sdc; \
	  SIGNOFF_MODE=$$mode $(call handoff_sdc_run,$(SDC_FILE),constraints/$(DESIGN_NAME).sdc (SIGNOFF_MODE=$$mode),$$read,$$sdc,$(HANDOFF_LOGS)/sdc_$$mode.log,$(HANDOFF_NEW)) \
	    || { echo "handoff: constraints of $$mode not read clean, see $(HANDOFF_LOGS)/sdc_$$mode.log"; exit 1; }; \
	  $(call handoff_sdc_run,$$sdc,constraints/$(DESIGN_NAME)_$$mode.sdc,$$again,,$(HANDOFF_LOGS)/sdc_$${mode}_written.log,$(HANDOFF_NEW)) \
	    || { echo "handoff: written constraints of $$mode not read clean, see $(HANDOFF_LOGS)/sdc_$${mode}_written.log"; exit 1; }; \
	  grep "^worst slack" $$read > $(HANDOFF_LOGS)/slack_$$mode.read; grep "^worst slack" $$again > $(HANDOFF_LOGS)/slack_$$mode.written; \
	  cmp -s $(HANDOFF_LOGS)/slack_$$mode.read $(HANDOFF_LOGS)/slack_$$mode.written \
	    || { echo "handoff: the written constraints of $$mode time differently"; exit 1; }; \
	  cat $$read; \
	done
	$(if $(HANDOFF_UPF_$(LEVEL)),cp $(HANDOFF_UPF_$(LEVEL)) $(HANDOFF_NEW)/constraints/)

# sign-off supply drop and isolation reports
	for net in $(HANDOFF_SUPPLIES_$(LEVEL)); do \
	  cp $(HANDOFF_SIGNOFF)/ir/$$net.log $(HANDOFF_SIGNOFF)/ir/$$net.voltage.csv $(HANDOFF_SIGNOFF)/ir/$$net.current.csv \
	    $(HANDOFF_NEW)/reports/ir/ || exit 1; \
	  grep -q "^Worstcase IR drop" $(HANDOFF_NEW)/reports/ir/$$net.log || { echo "handoff: no drop in $$net.log"; exit 1; }; \
	done
	$(if $(HANDOFF_ISOLATION_$(LEVEL)),cp $(HANDOFF_ISOLATION_$(LEVEL)) $(HANDOFF_NEW)/reports/isolation.log)
	$(if $(HANDOFF_ISOLATION_$(LEVEL)),grep "^PASS isolation" $(HANDOFF_NEW)/reports/isolation.log)
	$(if $(HANDOFF_BANK_OFF_$(LEVEL)),cp $(HANDOFF_BANK_OFF_$(LEVEL)) $(HANDOFF_NEW)/reports/bank_off_simulation.log)
	$(if $(HANDOFF_BANK_OFF_$(LEVEL)),grep "^ISONET PASS" $(HANDOFF_NEW)/reports/bank_off_simulation.log)

# stuck-at test program, test report and fault list
	$(if $(HANDOFF_TEST),mkdir -p $(HANDOFF_NEW)/test)
	$(if $(HANDOFF_TEST),cp $(HANDOFF_TEST_DIR)/$(DESIGN_NAME).stil $(HANDOFF_TEST_DIR)/$(DESIGN_NAME)_test_report.rst \
	  $(HANDOFF_ATPG_DIR)/$(DESIGN_NAME).faults $(HANDOFF_NEW)/test/)
	$(if $(HANDOFF_TEST),grep -q "^test coverage: " $(HANDOFF_ATPG_DIR)/$(DESIGN_NAME).log)

# manifest
	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_NEW) --level $(DESIGN_NAME) --root $(PROJECT_ROOT) \
	  --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	  $(addprefix --signed ,$(HANDOFF_NEW)/layout/$(DESIGN_NAME).def $(HANDOFF_NEW)/layout/$(DESIGN_NAME).gds $(HANDOFF_SIGNED_$(LEVEL))) \
	  $(if $(HANDOFF_ISOLATION_$(LEVEL)),--newer $(HANDOFF_ISOLATION_$(LEVEL)) $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --newer $(HANDOFF_ISOLATION_$(LEVEL)) $(PART_FINAL)/tcf_part.v) \
	  $(if $(HANDOFF_BANK_OFF_$(LEVEL)),--newer $(HANDOFF_BANK_OFF_$(LEVEL)) $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --newer $(HANDOFF_BANK_OFF_$(LEVEL)) $(PART_FINAL)/tcf_part.v) \
	  --note "parasitics: sign-off's own extraction at each corner, copied unchanged from $(HANDOFF_SIGNOFF)/parasitics" \
	  --note "release $(HANDOFF_RELEASE)$(if $(HANDOFF_FILLED), with the fill stage's layout)" \
	  $(if $(HANDOFF_FILLED),--note "density: the kit's density deck on the filled GDS in reports/density") \
	  $(if $(HANDOFF_TEST),--note "test: $(HANDOFF_TEST_NOTE_$(LEVEL)) as STIL with the test report and the fault list") \
	  --accept-stale "$(HANDOFF_ACCEPT_STALE)"
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	@echo "handoff of $(DESIGN_NAME) in $(HANDOFF_DIR)"

# The constraints check seen to fail: the partition's written func constraints
# with a port renamed and one output's delays left out
HANDOFF_PLANTED := $(HANDOFF_ROOT)/planted
handoff-planted:
	test -f $(HANDOFF_ROOT)/tcf_part/constraints/tcf_part_func.sdc
	rm -rf $(HANDOFF_PLANTED) && mkdir -p $(HANDOFF_PLANTED)
	sed -e '/^set_input_delay /s/\[get_ports {hd_pop}\]/[get_ports {hd_popped}]/' -e '/^set_output_delay .*\[get_ports {ovf_pulse\[0\]}\]$$/d' \
	  $(HANDOFF_ROOT)/tcf_part/constraints/tcf_part_func.sdc > $(HANDOFF_PLANTED)/tcf_part_func.sdc
	test "$$(diff $(HANDOFF_ROOT)/tcf_part/constraints/tcf_part_func.sdc $(HANDOFF_PLANTED)/tcf_part_func.sdc | grep -c '^<')" = 4
	if ( $(call handoff_sdc_run,$(HANDOFF_PLANTED)/tcf_part_func.sdc,planted,$(HANDOFF_PLANTED)/read.rpt,,$(HANDOFF_PLANTED)/read.log,$(HANDOFF_ROOT)/tcf_part) ); \
	then echo "FAIL handoff-planted: the planted constraints were read clean"; exit 1; fi
	grep -q "^FAIL matches nothing: get_ports hd_popped" $(HANDOFF_PLANTED)/read.rpt
	grep -qF "FAIL check_setup: unconstrained endpoint ovf_pulse[0]" $(HANDOFF_PLANTED)/read.rpt
	@echo "PASS handoff-planted: the renamed port and the unconstrained output failed the read"

clean:
	rm -rf $(BUILD_DIR)

FORCE:
