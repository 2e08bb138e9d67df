# Timing repair after the clock tree
# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands. The flow no longer knows SDC_FILE here, so
# the level passes its path as LEVEL_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
if {[info exists ::env(LAYOUT_OPTIONS_TCL)] && $::env(LAYOUT_OPTIONS_TCL) ne ""} {
  source $::env(LAYOUT_OPTIONS_TCL)
}
estimate_parasitics -placement

# Partitions' clock pins
# The tree builder balances a partition's clock pin against the top's registers
# only coarsely, and the partitions' registers, behind the insertion delay of
# their view (max_clock_tree_path), came out about 1 ns before the top's. That
# costs every path from the top into a partition, the samples from their ports
# included. Buffers at each clock pin delay it until the partition's registers
# are clocked with the mean of the top's registers, at the slow corner.
proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;[^v]*values\("([0-9.]+),([0-9.]+)} $text -> first second]} {
    error "cts_repair: no max_clock_tree_path in $lib"
  }
  return $second
}
set insertion [view_insertion $::env(PART_LIB_SLOW)]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match "u_part*" [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count - $insertion}]
set block [ord::get_db_block]
foreach part [lsort [get_cells -quiet u_part*]] {
  set name [get_full_name $part]
  set pin [get_pins $name/clk]
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMax]] + 4.0}]]
  set added 0
  while {$added < 16 && $target - [get_property $pin arrival_max_rise] > 0.08} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 52 [format "%s/clk: %d delay buffers, arrival %.3f ns against %.3f (top's registers %.3f less the view's %.3f)" \
    $name $added [get_property $pin arrival_max_rise] $target [expr {$target + $insertion}] $insertion]
}

# Setup and hold at both corners, the logic kept as placement left it
# The sample nets, from the ports through their buffers and the clamps of the
# upper bank to the partitions' pins, are held: the repair asks for about a
# thousand hold buffers on them, which overflow the south strip's global routes
# (over three times its tracks under the upper bank's clamps).
source $::env(KEEP_LOGIC_TCL)
set sample_nets [get_nets -quiet -of_objects [get_ports {smp*_data[*] smp*_valid}]]
foreach pin [get_pins -quiet {u_part*/smp_data[*] u_part*/smp_valid}] {
  set net [get_nets -of_objects $pin]
  lappend sample_nets $net
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      lappend sample_nets [get_nets -quiet -of_objects $input]
    }
  }
}
set_dont_touch $sample_nets
repair_timing_helper
unset_dont_touch $sample_nets

source [file join [file dirname $::env(POST_CTS_TCL)] fence_members.tcl]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
