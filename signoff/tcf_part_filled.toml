# Capture partition with its fill: the final layout's settings, on the
# filled DEF and GDS of the fill stage
include = ["signoff/tcf_part.limits.toml", "signoff/tcf_part.common.toml"]
design = "designs/tcf_part.json"

[files]
synth = "build/tcf_part/synth/tcf_part.v"
def = "build/tcf_part/filled/tcf_part.def"
gds = "build/tcf_part/filled/tcf_part.gds"

# The kit's density rules are judged at the top, on the filled die with the
# partitions in place. Not all of them can hold for the partition alone:
# TopMetal2 over it is the top's layer (TM2.c asks for 25%, and the partition
# draws none), and the global rules are the chip's. The partition's figures
# are in its density table (runs/density_tcf_part.rst).
[decks]
density = false
# The project's own deck: TopMetal2 beside a wide line (the kit's layout rules,
# section TopMetal2, rule TM2.bR), both of its forms
own = ["rules/topmetal2_wide.drc"]
