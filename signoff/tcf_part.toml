# Capture partition: implementation settings beside the specification's limits
include = ["signoff/tcf_part.limits.toml", "signoff/tcf_part.common.toml"]
design = "designs/tcf_part.json"

[files]
synth = "build/tcf_part/synth/tcf_part.v"
def = "build/tcf_part/final/tcf_part.def"
gds = "build/tcf_part/final/tcf_part.gds"

[decks]
# The project's own deck: TopMetal2 beside a wide line (the kit's layout rules,
# section TopMetal2, rule TM2.bR), both of its forms
own = ["rules/topmetal2_wide.drc"]
