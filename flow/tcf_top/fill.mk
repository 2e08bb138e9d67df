# Fill (specification, section Fill and density): the top fills its strips and
# channels on Metal1 to TopMetal1, keeping a band from each partition's edge, and
# TopMetal2 over the whole die; the partitions come with their own fill.
PART_FILLED      ?= $(PROJECT_ROOT)/build/tcf_part/filled
FILL_DROP_LAYERS  =
FILL_BLOCKS       = tcf_part:$(PART_LEF)
# what the fill stage streams beside the level, and the stamp of its content
FILL_UPSTREAM     = $(PART_FILLED)/../stamps/fill.sha
FILL_STREAM_GDS   = $(PART_FILLED)/tcf_part.gds
FILL_LEFS         = $(TECH_LEF) $(SC_LEF) $(PART_LEF)
FILL_BUDGET_SETUP = 0.100
FILL_BUDGET_HOLD  = 0.010
# The top has no macro of the kit's outside its partitions
FILL_ACTIV_MACROS =
# The top's long nets cross its strips between the partitions, and with the fill
# 0.6 um beside them the timebase's broadcast to the partitions took 131 ps of
# setup in bank_off at the slow corner, over the budget of 100 ps. Signal nets
# routed longer than 500 um keep the fill 1 um off on their own layer, the
# platform's spacing (specification, section Fill and density)
FILL_LONG_NET   = 500
FILL_LONG_SPACE = 1.0
