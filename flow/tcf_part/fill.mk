# Fill (specification, section Fill and density): the partition fills its own
# layers inside its outline; TopMetal2 over it is the top's.
FILL_DROP_LAYERS  = TopMetal2
# The partition's clock nets take the fill at its own spacing: without a keep-out
# its setup moved by 3 ps, and its Metal4 windows need the area (specification,
# section Fill and density)
FILL_CLOCK_SPACE  = 0
FILL_BLOCKS       =
# what the fill stage streams beside the level, and the stamp of its content
FILL_UPSTREAM     = $(ADDITIONAL_GDS)
FILL_STREAM_GDS   = $(ADDITIONAL_GDS)
FILL_LEFS         = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
FILL_BUDGET_SETUP = 0.050
FILL_BUDGET_HOLD  = 0.010
# The Activ fill that the project adds after the kit's keeps off the SRAMs, whose
# layout is the kit's
FILL_ACTIV_MACROS = RM_IHPSG13_2P
