# Timing and utilization of a placed level at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set ::env(RC_CORNER) slow
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Utilization: cell area over the core less the banks' footprints
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set channel [open $report_dir/place_summary.rpt w]
puts $channel [format "wns %.3f ns" [sta::worst_slack -max]]
puts $channel [format "tns %.3f ns" [sta::total_negative_slack -max]]
puts $channel [format "worst hold slack %.3f ns" [sta::worst_slack -min]]
puts $channel [format "cells %d, cell area %.0f um2, macro area %.0f um2, core area %.0f um2" \
  $cells $cell_area $macro_area $core_area]
puts $channel [format "utilization %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $channel

write_def $report_dir/3_place.def
