# Front-end top level of release 1.3: the metal-only ECO that adds STATUS
# rail_lost on release 1.2's spare cells, judged against the resynthesized RTL
include = ["signoff/tcf_top.limits.toml", "signoff/tcf_top.sources.toml", "signoff/tcf_top.common.toml"]
design = "designs/tcf_top_eco.json"

# The partition's views and routed layout are release 1.2's, unchanged
[vars]
part_views = "build/tcf_part/views"
part_final = "build/tcf_part/final"
top_final = "build/tcf_top_eco/final"

[files]
synth = "build/tcf_top_eco/synth/tcf_top.v"
def = "$top_final/tcf_top.def"
gds = "$top_final/tcf_top.gds"

# Only metal and via layers change: cells, fill, ties and diodes stay where
# release 1.2 put them, and so do the pins, the outline and the clock tree
[frozen]
start = "build/tcf_top/final/tcf_top.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.3 is a metal-only change on the spare cells of release 1.2's base layers"

# The ECO's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[rebuilt]]
committed = "signoff/tcf_top.sources.toml"
built = "build/tcf_top/power_sources.toml"

[[rebuilt]]
committed = "doc/pins/tcf_top.pins"
built = "build/tcf_top_eco/pins/tcf_top.pins"

# The kit's extra rules are left out at this level, as a release leaves them out
# over 10,000 cells; make signoff-top-extra runs them on the filled top
[decks]
extra_rules = false
# The project's own deck: TopMetal2 beside a wide line (the kit's layout rules,
# section TopMetal2, rule TM2.bR), both of its forms
own = ["rules/topmetal2_wide.drc"]
