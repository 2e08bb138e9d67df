# Front-end top level: implementation settings beside the specification's limits
# The supply taps as the floorplan places them, written by the flow and
# committed ([[rebuilt]] below)
include = ["signoff/tcf_top.limits.toml", "signoff/tcf_top.sources.toml", "signoff/tcf_top.common.toml"]
design = "designs/tcf_top.json"

# The partition's views and routed layout, and the top's routed layout;
# -D part_views=FOLDER, -D part_final=FOLDER and -D top_final=FOLDER point at
# other sets
[vars]
part_views = "build/tcf_part/views"
part_final = "build/tcf_part/final"
top_final = "build/tcf_top/final"

[files]
synth = "build/tcf_top/synth/tcf_top.v"
def = "$top_final/tcf_top.def"
gds = "$top_final/tcf_top.gds"

# The supply taps of the committed sources equal the ones that the floorplan
# of this build placed
[[rebuilt]]
committed = "signoff/tcf_top.sources.toml"
built = "build/tcf_top/power_sources.toml"

# The pin order of the routed top, written by make pins and committed
[[rebuilt]]
committed = "doc/pins/tcf_top.pins"
built = "build/tcf_top/pins/tcf_top.pins"

# The kit's extra rules are left out at this level, as a release leaves them out
# over 10,000 cells; make signoff-top-extra runs them on the filled top
[decks]
extra_rules = false
# The project's own deck: TopMetal2 beside a wide line (the kit's layout rules,
# section TopMetal2, rule TM2.bR), both of its forms
own = ["rules/topmetal2_wide.drc"]
