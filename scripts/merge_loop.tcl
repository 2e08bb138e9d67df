# Setup timing of the top in one sign-off mode, with the merge loop by partition
#
#   SIGNOFF_MODE=func TOP_SDC=constraints/tcf_top.sdc LIB_FILES="..." REPORT=out.rpt and either
#   TOP_DB=placed.odb (the partitions by their Liberty views) or
#   TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEF (flat), with PORT_REFERENCE from
#   port_reference.tcl
#
# The loop runs from a partition's head registers through the merge to the
# hd_pop pin of a partition and on to its head registers. Flat, the whole loop
# is timed; by the views, the partition's ends come from its Liberty arcs.
# Clocks are ideal, as at placement, unless CLOCK_TREE_BUILT is 1. By the views,
# TOP_PARASITICS names the estimate (placement or global_routing) or a SPEF.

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
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]

# Parasitics come before the constraints, whose port budgets count from the
# clock's mean arrival at the registers as the parasitics make it
set parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "placement"}]
if {$flat} {
  read_spef $::env(TOP_SPEF)
  foreach p {0 1 2 3} {
    read_spef -path u_part$p $::env(PART_SPEF)
  }
} elseif {$parasitics in {placement global_routing}} {
  set ::env(RC_CORNER) slow
  source $::env(LAYER_PARASITICS_FILE)
} else {
  read_spef $parasitics
}
if {[info exists ::env(PORT_REFERENCE)]} {
  source $::env(PORT_REFERENCE)
}
read_sdc $::env(TOP_SDC)
if {!$flat && $parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
}
set_operating_conditions -analysis_type on_chip_variation

set channel [open $::env(REPORT) w]
# In bank_off the upper bank has no supply, so the paths that end inside
# u_part2 and u_part3 are not judged flat: their inputs sit at the clamps'
# constants, which select faster arcs than any live path has. Their count is
# printed. By the views the partitions' insides are not timed in any mode.
# Paths with over 1 ns of hold slack are not searched (the figure is then
# 1e30, a pass).
set hold_wns [sta::worst_slack -min]
set left_out 0
if {$flat && $::SIGNOFF_MODE eq "bank_off"} {
  set hold_wns 1e30
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[regexp {^u_part[23]/} $endpoint]} {
      incr left_out
      continue
    }
    set hold_wns [expr {min($hold_wns, [get_property $path slack])}]
  }
}
puts $channel [format "mode %s, %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $::SIGNOFF_MODE \
  [expr {$flat ? "flat" : "partition views"}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
  $hold_wns]
if {$left_out > 0} {
  puts $channel [format "  hold of %d endpoints inside the upper bank not judged (no supply in bank_off); worst of all %.3f ns" \
    $left_out [sta::worst_slack -min]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  puts $channel [format "  group %-13s worst %7.3f ns at %s" [$path path_group_name] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Merge loop, into each partition's hd_pop
# Each worst path is cut into the partition's output (clock to its pin), the
# wire to the merge, the compares, the pick, the wire back to hd_pop and the
# partition's input (hd_pop to its head register, with setup and uncertainty).
# A merge cell belongs to the compares while the timestamps in its fan-in come
# from two partitions at most, and the pick begins where three or four meet.
proc stamp_sources {pin} {
  set sources {}
  foreach source [get_fanin -to $pin -flat] {
    if {[regexp {^u_part([0-3])/.*hd_data\[([0-9]+)\]} [get_full_name $source] -> p bit] && $bit < 24} {
      lappend sources $p
    }
  }
  return [llength [lsort -unique $sources]]
}
proc loop_parts {path} {
  set names {}
  set arrivals {}
  foreach point [get_property $path points] {
    lappend names [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set last [expr {[llength $names] - 1}]
  if {![regexp {^u_part([0-3])/} [lindex $names 0] -> from]} {
    return "starts at a register of the top"
  }
  regexp {^u_part([0-3])/} [lindex $names end] -> to
  set out 0
  while {$out < $last && [string match "u_part$from/*" [lindex $names $out+1]]} {
    incr out
  }
  set pop $last
  while {$pop > $out && [string match "u_part$to/*" [lindex $names $pop-1]]} {
    incr pop -1
  }
  # Between the partitions the path holds the merge's logic, repeaters and the
  # clamps of an upper partition. Repair renames the cells that it rebuilds, so
  # the logic is told by kind, not by name: the repeaters and clamps at either
  # end of it count as wire.
  set merge_in -1
  set merge_out -1
  for {set i $out} {$i <= $pop} {incr i} {
    set name [lindex $names $i]
    set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {$cell ne "" && ![string match "u_part*" $name] && ![string match "g_upper*" $name]
        && ![regexp {_(buf|inv)_[0-9]+$} [get_property $cell ref_name]]} {
      if {$merge_in < 0} {
        set merge_in $i
      }
      set merge_out $i
    }
  }
  if {$merge_in < 0} {
    return "no merge cell on the path"
  }
  set compare_end $merge_in
  for {set i $merge_in} {$i <= $merge_out} {incr i} {
    set pin [get_pins [lindex $names $i]]
    if {[get_property $pin direction] eq "output" && [stamp_sources $pin] <= 2} {
      set compare_end $i
    }
  }
  set required [expr {[lindex $arrivals end] + [get_property $path slack]}]
  set period [get_property [get_property $path endpoint_clock] period]
  set at [lmap index [list $out $merge_in $compare_end $merge_out $pop $last] {lindex $arrivals $index}]
  lassign $at t_out t_in t_compare t_pick t_pop t_end
  return [format "partition out %.3f, wire %.3f, compare %.3f, pick %.3f, wire %.3f, partition in %.3f ns (with setup and uncertainty)" \
    $t_out [expr {$t_in - $t_out}] [expr {$t_compare - $t_in}] [expr {$t_pick - $t_compare}] \
    [expr {$t_pop - $t_pick}] [expr {$t_end - $t_pop + $period - $required}]]
}

# The loop proper leaves a partition's head pins. Other paths into hd_pop (from
# the isolation registers through the clamps) are listed when they are worse.
set heads [get_pins {u_part*/hd_valid u_part*/hd_active u_part*/hd_old u_part*/hd_data[*]}]
foreach p {0 1 2 3} {
  set pin [get_pins u_part$p/hd_pop]
  set paths [find_timing_paths -path_delay max -through $heads -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel "  merge loop into u_part$p: no path"
    continue
  }
  set path [lindex $paths 0]
  puts $channel [format "  merge loop into u_part%d: slack %7.3f ns, from %s to %s" $p \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $channel "    [loop_parts $path]"
  set other [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
  if {[get_property $other slack] < [get_property $path slack]} {
    puts $channel [format "    worse into hd_pop: slack %7.3f ns, from %s" \
      [get_property $other slack] [get_full_name [get_property $other startpoint]]]
  }
}
close $channel

foreach p {0 1 2 3} {
  report_checks -path_delay max -through [get_pins u_part$p/hd_pop] -fields {fanout cap slew} -digits 3 \
    >> $::env(REPORT).paths
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $::env(REPORT).paths
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $::env(REPORT).paths
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $::env(REPORT).paths
