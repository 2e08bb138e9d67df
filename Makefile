# Implementation flow, one level at a time (LEVEL=tcf_part or tcf_top)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT

include $(PROJECT_ROOT)/tools/tools.mk

LEVEL ?= tcf_part
CI_LEVEL := tcf_part

FLOW_DIR  := $(PROJECT_ROOT)/flow/$(LEVEL)
BUILD_DIR ?= $(PROJECT_ROOT)/build/$(LEVEL)
STAMPS    := $(BUILD_DIR)/stamps
export LEVEL BUILD_DIR

# Design, sources, constraints and layout settings of the level
include $(FLOW_DIR)/config.mk

ORFS_VARS := DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD_DIR)/orfs FLOW_VARIANT=base
RESULTS   := $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
REPORT_DIR    := $(BUILD_DIR)/reports

.PHONY: all synth floorplan gplace place picture check ci-flow ci-checks ci-floorplan ci-layout \
        equivalence clean FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: place

# Content stamps
# Each stamp holds the sums of a stage's inputs and settings. It is rewritten only
# when these change, so a stage follows content, never file dates.
SETTINGS_synth     = $(TOOL_VERSIONS) $(DESIGN_NAME) $(SYNTH_DONT_USE)
INPUTS_synth       = $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_LIB_FILES) $(TECH_LEF) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
SETTINGS_floorplan = $(TOOL_VERSIONS) $(CORE_WIDTH) $(CELL_UTILIZATION) $(REPAIR_ALLOWANCE)
INPUTS_floorplan   = $(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_DIR)/config.mk $(TOOLS_DIR)/tools.mk $(ADDITIONAL_LEFS) \
                     $(FOOTPRINT_TCL) $(MACRO_PLACEMENT_TCL) $(POST_FLOORPLAN_TCL) $(PDN_TCL) \
                     $(PROJECT_ROOT)/flow/scripts/die_size.tcl $(PROJECT_ROOT)/flow/scripts/scan_twins.tcl
SETTINGS_gplace    = $(TOOL_VERSIONS)
INPUTS_gplace      = $(STAMPS)/floorplan.sha $(POST_GLOBAL_PLACE_TCL)
SETTINGS_place     = $(TOOL_VERSIONS)
INPUTS_place       = $(STAMPS)/gplace.sha $(POST_DETAIL_PLACE_TCL) $(PROJECT_ROOT)/flow/scripts/report_stage.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)
$(STAMPS)/gplace.sha: $(STAMPS)/floorplan.done
$(STAMPS)/place.sha: $(STAMPS)/gplace.done

# Synthesis
synth: $(SYNTH_NETLIST)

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
	  $(call layout_run,$(PROJECT_ROOT)/flow/scripts/die_size.tcl,$(BUILD_DIR)/die_size.log)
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

# Floorplan and scan rules of a placed level
check: $(STAMPS)/place.done
	CHECK_DB=$(RESULTS)/3_place.odb \
	  $(call layout_run,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan.log)
	@grep -E "^(PASS|FAIL)" $(REPORT_DIR)/check_floorplan.log

ci-floorplan:
	$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) check

clean:
	rm -rf $(BUILD_DIR)

FORCE:
