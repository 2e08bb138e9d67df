# Timing repair after the clock tree
# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands. The flow no longer knows SDC_FILE here, so
# the level passes its path as LEVEL_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
