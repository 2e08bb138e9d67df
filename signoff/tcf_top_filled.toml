# Front-end top with its fill: the routed top and its
# partitions with the fill stage's DEF and GDS
include = ["signoff/tcf_top.limits.toml", "signoff/tcf_top.sources.toml", "signoff/tcf_top.common.toml"]
design = "designs/tcf_top.json"

[vars]
part_views = "build/tcf_part/views"
part_final = "build/tcf_part/filled"
top_final = "build/tcf_top/filled"

[files]
synth = "build/tcf_top/synth/tcf_top.v"
def = "$top_final/tcf_top.def"
gds = "$top_final/tcf_top.gds"

# The fill stage changes nothing of the routed layout but its fill
[frozen]
start = "build/tcf_top/final/tcf_top.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the fill stage adds fill to the routed layout and changes nothing else"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[rebuilt]]
committed = "signoff/tcf_top.sources.toml"
built = "build/tcf_top/power_sources.toml"

[[rebuilt]]
committed = "doc/pins/tcf_top.pins"
built = "build/tcf_top/pins/tcf_top.pins"

# The kit's density rules on the filled die, the partitions in place. The extra
# rules are left out, as a release leaves them out over 10,000 cells: they take
# hours at this size, and make signoff-top-extra runs them
[decks]
density = true
extra_rules = false
# The project's own deck: TopMetal2 beside a wide line (the kit's layout rules,
# section TopMetal2, rule TM2.bR), both of its forms
own = ["rules/topmetal2_wide.drc"]
