# Setup timing of the top in one sign-off mode, with the merge loop by partition
#
#   SIGNOFF_MODE=func TOP_SDC=constraints/tcf_top.sdc LIB_FILES="..." REPORT=out.rpt and either
#   TOP_DB=placed.odb (the partitions by their Liberty views) or
#   TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEF (flat, from placed_parasitics.tcl)
#
# The loop runs from a partition's head registers through the merge to the
# hd_pop pin of a partition and on to its head registers. Flat, the whole loop
# is timed; by the views, the partition's ends come from its Liberty arcs.
# Clocks are ideal, as at placement.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set flat [info exists ::env(PART_NETLIST)]
if {$flat} {
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design tcf_top
} else {
  read_db $::env(TOP_DB)
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(TOP_SDC)
if {$flat} {
  read_spef $::env(TOP_SPEF)
  foreach p {0 1 2 3} {
    read_spef -path u_part$p $::env(PART_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set channel [open $::env(REPORT) w]
puts $channel [format "mode %s, %s: setup wns %.3f ns, tns %.3f ns" $::SIGNOFF_MODE \
  [expr {$flat ? "flat" : "partition views"}] [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  puts $channel [format "  group %-13s worst %7.3f ns at %s" [$path path_group_name] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Merge loop, into each partition's hd_pop
foreach p {0 1 2 3} {
  set pin [get_pins u_part$p/hd_pop]
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel "  merge loop into u_part$p: no path"
    continue
  }
  set path [lindex $paths 0]
  puts $channel [format "  merge loop into u_part%d: slack %7.3f ns, from %s to %s" $p \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $channel

foreach p {0 1 2 3} {
  report_checks -path_delay max -through [get_pins u_part$p/hd_pop] -fields {fanout cap slew} -digits 3 \
    >> $::env(REPORT).paths
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $::env(REPORT).paths
