# Top level: synthesis, layout up to placement, floorplan check and picture
#   make -f flow/tcf_top/top.mk top-place

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/tcf_top/config.mk

TOP_BUILD   := $(PROJECT_ROOT)/build/tcf_top
TOP_NETLIST := $(TOP_BUILD)/synth/tcf_top.v
TOP_RESULTS := $(TOP_BUILD)/results/$(PLATFORM)/tcf_top/base
TOP_FLOW     = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tcf_top/config.mk \
               WORK_HOME=$(TOP_BUILD) SYNTH_NETLIST_FILES=$(TOP_NETLIST)

.PHONY: top-synth top-floorplan top-place top-check top-picture

$(TOP_NETLIST): $(VERILOG_FILES) $(SDC_FILE) $(PART_LIB_SLOW)
	$(call synth_run,$(TOP_BUILD)/synth)

top-synth: $(TOP_NETLIST)

top-floorplan: $(TOP_NETLIST)
	$(TOP_FLOW) floorplan

top-place: $(TOP_NETLIST)
	$(TOP_FLOW) place

# Floorplan and scan rules on the placed top
top-check: $(TOP_RESULTS)/3_place.odb
	CHECK_DB=$(TOP_RESULTS)/3_place.odb $(call layout_run,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log)
	grep -E "^(PASS|FAIL|INFO)" $(TOP_BUILD)/check_floorplan.log

top-picture: $(TOP_RESULTS)/3_place.odb
	TOP_RESULTS=$(TOP_RESULTS) TOP_BUILD=$(TOP_BUILD) \
	  $(call layout_run,$(PROJECT_ROOT)/flow/tcf_top/write_def.tcl,$(TOP_BUILD)/write_def.log)
	PART_LEF=$(PART_LEF) TOP_DEF=$(TOP_BUILD)/tcf_top_place.def TOP_PICTURE=$(PROJECT_ROOT)/runs/tcf_top_place.png \
	  $(call picture_run,$(PROJECT_ROOT)/flow/tcf_top/picture.tcl)
