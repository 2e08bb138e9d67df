# Capture partition

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/tcf_part

export DESIGN_NAME = tcf_part
export PLATFORM    = ihp-sg13g2

# Sources and constraints
RTL_DIR ?= $(PROJECT_ROOT)/rtl
RTL_UNITS = tcf_clock_gate tcf_sram tcf_channel tcf_head_buffer tcf_bank tcf_group tcf_head tcf_part
export VERILOG_FILES = $(abspath $(wildcard $(foreach unit,$(RTL_UNITS),$(RTL_DIR)/$(unit).sv)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/tcf_part.sdc
SIGNOFF_MODES        = func scan_shift

# Libraries: the kit's cells and the two-port SRAM of the banks
# Layout and timing read the platform's copies of the cells' Liberty, which
# sign-off times with. The kit's own files are a later revision with other pin
# capacitances (80 ps less setup slack on the partition, runs/correlation.rst).
# Synthesis keeps them, so that the netlist and the outline derived from it
# stay as frozen.
export PDK_ROOT ?= /opt/pdk
KIT_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell
CELL_LIB   = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell
SRAM_NAME  = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR   = $(KIT_DIR)/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(CELL_LIB)_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(CELL_LIB)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/set_rc.tcl
export TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF   = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef

# Synthesis
export SYNTH_LIB_FILES = $(KIT_CELL_LIB)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SYNTH_DONT_USE  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1

# Floorplan
# The partition's aspect is derived with the top's strips and channels so that
# four partitions in a row fill the 6:1 die (flow/outline.mk, die_size.tcl).
# Its area follows from synthesis at the specification's utilization, with
# REPAIR_ALLOWANCE percent more for the buffers that placement adds to the
# synthesized cells. Placement added 7.8% in the first run and 8.4% in release
# 1.6's. Release 1.7's RTL has 1% more cell area than release 1.6's, and an
# allowance of 7% would then put the die just over the specification's goal of
# 1,600,000 um2, so it is 6%. The placed utilization then comes out about one
# point over 52%, within the floorplan rule's two points.
include $(PROJECT_ROOT)/flow/outline.mk
export CELL_UTILIZATION = 52
export REPAIR_ALLOWANCE = 6
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 10 10
export MAKE_TRACKS         = $(LEVEL_DIR)/tracks.tcl

# Routing layers
# Signals route on Metal2 to Metal5; Metal1 holds the cells' pins and rails.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cells join after global placement, ahead of the scan stitch
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export SPARE_SITES            = $(LEVEL_DIR)/spare_sites.tcl
# A chain ends on a flop whose reset value is 0, which a spare flop lacks
export SCAN_NO_END            = spare_*
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8
# sinks. The skew bound keeps the registers at the ports near the mean arrival
# that their budgets count from; unbounded, the tree spent 485 ps of skew on
# timing. A distance between buffers of 160 um made the tree 24 levels deep
# with 2.3 ns of latency. The timing repair runs after the tree, once the
# constraints are read again (see cts_repair.tcl).
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/cts_repair.tcl
export LEVEL_SDC_FILE         = $(SDC_FILE)

# Timing repair at both corners
# The SRAMs' write pins need 0.1 ns of hold margin to hold at sign-off.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.1

# Global routing
export FASTROUTE_TCL        = $(LEVEL_DIR)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/input_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/antenna_margin.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/antenna_margin.tcl
# Patches of the notches that sign-off's checker reads after routing
ROUTE_PATCH_TCL = $(LEVEL_DIR)/route_patch.tcl
export ANTENNA_RATIO_MARGIN = 20

# Fill
# Decap cells break the kit's Metal1 rules, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
