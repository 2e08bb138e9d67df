# Abstract and timing view of a level at one corner
# A session holds one corner only. With several corners loaded, the model of the
# fast corner takes the slow corner's clock-to-output and hides hold misses at
# the top.

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::env(RC_CORNER) $::env(VIEW_CORNER)
source $::env(LAYER_PARASITICS_FILE)

# The routed level's extraction at this corner, ahead of the constraints, as
# sign-off reads them. The constraints are the flow's, less the driving cells
# of the inputs, which the model would otherwise count into every input arc.
set extracted [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built $::env(VIEW_CLOCK_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {!$extracted} {
  estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
report_checks -path_delay max -digits 3 -format end -group_path_count 5
report_checks -path_delay min -digits 3 -format end -group_path_count 5
