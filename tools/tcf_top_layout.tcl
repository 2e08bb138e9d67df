# Repair settings of the top's placement
# The top is small beside its die, so area is cheap against the period: the
# merge loop and the reset tree cross the north strip, and repair otherwise
# stops early on them as out of reach.
set_opt_config -area_per_period 30 -close_reachable 1 -wide_late_nets 1
