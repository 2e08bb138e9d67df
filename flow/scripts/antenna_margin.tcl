# Antenna repair with a margin
# The chip's own wiring and later ECOs add to the ratios at the level's gates,
# so repair keeps ANTENNA_RATIO_MARGIN percent below the rules' limits. It runs
# on the global routes and again on the detailed routes, whose wires are
# longer, and then routes again. On the detailed routes it needs its jumpers:
# with diodes alone it left ratios of 199 at both levels.
set antenna_stage [expr {[design_is_routed] ? "route" : "grt"}]
if {[repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)] && $antenna_stage eq "route"} {
  detailed_route {*}$::all_args
}
utl::info FLW 52 "Placement violations after antenna repair: [check_placement -verbose]."
check_antennas -report_file $::env(REPORTS_DIR)/${antenna_stage}_antennas_margin.log
