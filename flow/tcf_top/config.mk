# Front-end top level

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/tcf_top

export DESIGN_NAME = tcf_top
export PLATFORM    = ihp-sg13g2

# Sources and constraints
# The partitions enter as their abstract and timing views, so their RTL is left out.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
RTL_UNITS = tcf_clock_gate tcf_sync tcf_iso_low tcf_iso_bank tcf_timebase tcf_regslice \
            tcf_axi_lite tcf_clocks tcf_power tcf_merge tcf_top
export VERILOG_FILES = $(foreach unit,$(RTL_UNITS),$(RTL_DIR)/$(unit).sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/tcf_top.sdc
SIGNOFF_MODES        = func bank_off scan_shift

# Partition views
PART_VIEWS ?= $(PROJECT_ROOT)/build/tcf_part/views
export PART_LEF      = $(PART_VIEWS)/tcf_part.lef
export PART_LIB_SLOW = $(PART_VIEWS)/tcf_part_slow.lib
export PART_LIB_FAST = $(PART_VIEWS)/tcf_part_fast.lib

# Libraries
export PDK_ROOT ?= /opt/pdk
KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(PART_LEF)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB)_slow_1p08V_125C.lib $(PART_LIB_SLOW)
export FAST_LIB_FILES  = $(CELL_LIB)_fast_1p32V_m40C.lib $(PART_LIB_FAST)
export LIB_FILES       = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0
export TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF   = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef

# Synthesis
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_DONT_USE  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1

# Floorplan
# Four partitions in a row with channels between them, a north strip for the
# top's logic and a south strip for the sample buffers and input clamps. Strip
# heights are in cell rows (3.78 um). The north strip is as tall as the long
# east-west wires at its worst cut need on Metal3 and Metal5 at 70% of their
# tracks: 299 wires need 214 tracks of each layer (102.7 um), and 28 rows give
# 105.8 um above the partitions. Its units sit in fences sized for 54%, which
# repair's buffers and sizing raise to about 58%, below a band of rows left to
# repeaters, and every fifth row of a fence is left free for the buffers of the
# unit's own nets.
DIE_SIZE_TCL = $(LEVEL_DIR)/die_size.tcl
export TOP_CHANNEL      = 20
export TOP_SOUTH_ROWS   = 4
export TOP_NORTH_ROWS   = 28
export TOP_EDGE_MARGIN  = 5
export TOP_KEEPOUT      = 2
export TOP_FENCE_UTILIZATION = 54
export TOP_REPEATER_ROWS = 4
export TOP_FENCE_FREE_ROW = 5

export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL       = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL  = $(LEVEL_DIR)/supply_pins.tcl

# The keep-out round the partitions is drawn by floorplan.tcl; the macro
# placer's halo would cover the north strip.
export MACRO_PLACE_HALO = 0 0

# Routing layers: the partitions stop at Metal5, the top adds TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT        = 100
export PRE_RESIZE_TCL         = $(LEVEL_DIR)/resize_plan.tcl
export PRE_DETAIL_PLACE_TCL   = $(LEVEL_DIR)/fence_members.tcl
export POST_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place_repair.tcl
# Repair settings that belong to the layout tool
export LAYOUT_OPTIONS_TCL     = $(PROJECT_ROOT)/tools/tcf_top_layout.tcl
