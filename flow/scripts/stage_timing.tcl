# Timing of a stage at one corner
# One corner a session, as sign-off times them, with the level's own constraints
# and propagated clocks once the tree stands.

foreach lib $::env(STAGE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::env(RC_CORNER) $::env(STAGE_CORNER)
source $::env(LAYER_PARASITICS_FILE)

# Extracted parasitics come ahead of the constraints, whose port budgets count
# from the clock's mean arrival as the parasitics make it, as at sign-off.
set ::clock_tree_built 1
set estimate [expr {$::env(STAGE_PARASITICS) in {placement global_routing}}]
if {!$estimate} {
  read_spef $::env(STAGE_PARASITICS)
}
read_sdc $::env(STAGE_SDC)
if {$estimate} {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}
set_operating_conditions -analysis_type on_chip_variation

set stage $::env(STAGE)_$::env(STAGE_CORNER)
if {[info exists ::env(SIGNOFF_MODE)]} {
  set stage $::env(STAGE)_$::env(SIGNOFF_MODE)_$::env(STAGE_CORNER)
}
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
report_clock_skew -digits 3 > $report_dir/${stage}_skew.rpt
report_clock_min_period > $report_dir/${stage}_period.rpt

# Violating endpoints
proc failing_endpoints {kind} {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr count
  }
  return $count
}

set channel [open $report_dir/${stage}_summary.rpt w]
puts $channel [format "%-16s %-5s setup wns %7.3f ns  tns %9.3f ns  failing %5d | hold wns %7.3f ns  tns %8.3f ns  failing %5d" \
  [string range $stage 0 end-[string length _$::env(STAGE_CORNER)]] $::env(STAGE_CORNER) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [failing_endpoints max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [failing_endpoints min]]
close $channel
