# Front-end top level

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/tcf_top

export DESIGN_NAME = tcf_top
export PLATFORM    = ihp-sg13g2

# Sources and constraints
# The partitions enter as their abstract and timing views, so their RTL is left out.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
RTL_UNITS = tcf_clock_gate tcf_sync tcf_reset_sync tcf_iso_low tcf_iso_bank tcf_timebase tcf_regslice \
            tcf_axi_lite tcf_test_select tcf_clocks tcf_power tcf_merge tcf_top
export VERILOG_FILES = $(foreach unit,$(RTL_UNITS),$(RTL_DIR)/$(unit).sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/tcf_top.sdc
SIGNOFF_MODES        = func bank_off scan_shift

# Partition views
PART_VIEWS ?= $(PROJECT_ROOT)/build/tcf_part/views
PART_FINAL ?= $(PROJECT_ROOT)/build/tcf_part/final
export PART_LEF      = $(PART_VIEWS)/tcf_part.lef
export PART_LIB_SLOW = $(PART_VIEWS)/tcf_part_slow.lib
export PART_LIB_FAST = $(PART_VIEWS)/tcf_part_fast.lib
export PART_LIB_TYP  = $(PART_VIEWS)/tcf_part_typ.lib

include $(PROJECT_ROOT)/flow/outline.mk

# Libraries
# Layout and timing read the platform's copies of the cells' Liberty, as at
# the partition, and synthesis the kit's own.
export PDK_ROOT ?= /opt/pdk
KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell
CELL_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_GDS  = $(PART_FINAL)/tcf_part.gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB)_slow_1p08V_125C.lib $(PART_LIB_SLOW)
export FAST_LIB_FILES  = $(CELL_LIB)_fast_1p32V_m40C.lib $(PART_LIB_FAST)
export TYP_LIB_FILES   = $(CELL_LIB)_typ_1p20V_25C.lib $(PART_LIB_TYP)
export LIB_FILES       = $(SLOW_LIB_FILES)
# flat timing with the partition's routed netlist in place of its views
SRAM_LIB = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
FLAT_SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
FLAT_FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
export LOAD_ADDITIONAL_FILES = 0
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/set_rc.tcl
export TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF   = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef

# Synthesis
# The partitions enter synthesis as a model of their port budgets, written by
# scripts/budget_liberty.py, and not as their layout's slow view. With the view,
# each new partition layout made a new netlist of the top, whose final setup
# slack moved by up to 0.5 ns (runs/release_1_2.rst); the model changes only
# with the budgets.
PART_BUDGET_LIB = $(BUILD_DIR)/synth_model/tcf_part_budget.lib
PART_BUDGET_INPUTS = $(PROJECT_ROOT)/signoff/tcf_part.toml $(PROJECT_ROOT)/signoff/tcf_part.limits.toml
# scan ports are timed in shift at 40 ns only
PART_BUDGET_UNTIMED = scan_*
export SYNTH_LIB_FILES = $(KIT_CELL_LIB)_slow_1p08V_125C.lib $(PART_BUDGET_LIB)
export SYNTH_DONT_USE  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1

# Floorplan
# The die, the strips and the channels are shared with the partition, whose
# outline they decide (flow/outline.mk). The north strip's units sit in fences
# sized so that the cells that placement leaves there fill TOP_FENCE_UTILIZATION
# percent of them: the scan enable's tree, repair's buffers and sizing added
# TOP_REPAIR_ALLOWANCE percent to the fenced cells between the floorplan and
# placement at commit e8cfd14 (52.1% sized, 57.5% placed). A band of rows at
# the top of the strip is left to repeaters, and every fifth row of a fence is
# left free for the buffers of the unit's own nets.
DIE_SIZE_TCL = $(LEVEL_DIR)/die_size.tcl
export TOP_KEEPOUT      = 2
export TOP_FENCE_UTILIZATION = 56
export TOP_REPAIR_ALLOWANCE = 10
export TOP_CLAMP_FENCE_UTILIZATION = 35
export TOP_REPEATER_ROWS = 4
export TOP_PIN_ROWS      = 16
export TOP_FENCE_FREE_ROW = 5

export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS   = $(PROJECT_ROOT)/flow/tcf_part/tracks.tcl
export PDN_TCL       = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL  = $(LEVEL_DIR)/supply_pins.tcl
export TOP_POWER_SOURCES = $(BUILD_DIR)/power_sources.toml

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

# Scan
# The top's flops become scan flops in the floorplan, before the fences are
# drawn, so that the fences are sized for them and keep them. Its own four
# chains are stitched after global placement, two from each end of the south
# edge, in bands along the north strip. The partitions' chains pass through
# the top's ports in the RTL.
LEVEL_INPUTS_floorplan         = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export SPARE_SITES             = $(LEVEL_DIR)/spare_sites.tcl
export SCAN_CHAINS             = 16 17 18 19
export SCAN_ORDER              = strip
export SCAN_NO_END             = *_sync.first* spare_*

# Clock tree
# The top draws its own trunk before the tree (clock_trunk.tcl): a root under
# the clk port, a three-level tree of repeater chains along the band of rows
# at the top of the north strip with seven taps in use, and branches of their
# own from the root to the partitions' clock pins, the bank's gate (moved
# beside the root) and the configuration gate. The tree builder then builds
# local trees on the taps and behind the configuration gate only. After the
# tree, cts_repair.tcl delays the earlier taps to the latest, and the gates'
# and partitions' branches to their targets: a partition's pin is due the
# view's insertion delay (about 1.35 ns) before the top's registers.
export CTS_CLUSTER_SIZE       = 8
# Tree cells stand at most CTS_BUF_DISTANCE apart: without it one net of the
# tree ran about 3 mm unbuffered towards the west end and took 1.2 ns at the
# fast corner (2 ns at the slow one), so that the registers there were clocked
# 1.5 ns after the rest.
CTS_BUF_DISTANCE              = 200
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.2 \
                                -distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_repair.tcl
# The trunk's repeaters stand at most TOP_TRUNK_STEP um apart, and the
# register trunk starts TOP_TRUNK_DELAY buffers after the root, so that the
# partitions' and the gates' branches arrive ahead of their targets.
export TOP_TRUNK_STEP         = 350
export TOP_TRUNK_DELAY        = 5
export KEEP_LOGIC_TCL         = $(PROJECT_ROOT)/tools/tcf_top_keep_clamps.tcl
export LEVEL_SDC_FILE         = $(SDC_FILE)
LEVEL_INPUTS_cts              = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(LAYOUT_OPTIONS_TCL) $(KEEP_LOGIC_TCL) \
                                $(LEVEL_DIR)/fence_members.tcl $(PRE_CTS_TCL)

# Timing repair at both corners
# The flow's parasitics foretell sign-off's (set_rc.tcl), so setup repair
# needs only a small margin. Hold repair keeps 0.15 ns: at 0.05 ns the sample
# inputs into the partitions were left with 0.03 ns at the fast corner, and at
# 0.15 ns with 0.08 ns (runs/release_1_1.rst). Repair keeps 10% below the slew
# and capacitance limits.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.15
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10

# Global routing
export FASTROUTE_TCL        = $(LEVEL_DIR)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_repair.tcl
export REPEATER_REACH       = 100
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/antenna_margin.tcl
export ANTENNA_RATIO_MARGIN = 20
LEVEL_INPUTS_grt            = $(LEVEL_DIR)/fence_members.tcl $(PROJECT_ROOT)/flow/scripts/antenna_margin.tcl

# Fill and GDS
# Decap cells break the kit's Metal1 rules, so only fill cells are placed. The
# partitions' cells come from the partition's own GDS.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
LEVEL_INPUTS_final = $(ADDITIONAL_GDS)

# Metal-only ECO of release 1.3 (a build with ECO_FROM set to the base's)
# The rail_lost flag of STATUS on the spares by the AXI slave, its set term on
# those by the sequencer (flow/tcf_top/eco_rail_lost.tcl)
ECO_TCL       = $(LEVEL_DIR)/eco_rail_lost.tcl
ECO_ROUTE_TCL = $(PROJECT_ROOT)/tools/eco_route.tcl
# The ECO's new nets keep below Metal4, so that Metal4 and above can stay as
# release 1.2 drew them
ECO_LAYERS    = Metal2-Metal3
