# Register nearest the clock's mean arrival at the top's own registers
#
# The top's port budgets count from that register, as sign-off measures it at
# this level. Timed flat, the partitions' registers would join the mean, so
# this session finds the register on the flat netlist and writes it for
# merge_loop.tcl, which names it to the constraints in port_reference.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tcf_top
read_spef $::env(TOP_SPEF)
foreach p {0 1 2 3} {
  read_spef -path u_part$p $::env(PART_SPEF)
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(TOP_SDC)

# Registers of the top's own logic on the rising edge, midway between early
# and late arrival; clock gates are no sinks of the tree
set channel [open $::env(PORT_REFERENCE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[string match "u_part*" $pin_name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    lappend arrivals [list $pin_name [expr {($late + $early) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap item $arrivals {list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]}]] 0]
  puts $channel [list set ::port_reference($name) [lindex $best 1]]
  puts [format "port reference of %s: %s, %d registers of the top, mean arrival %.3f ns" \
    $name [lindex $best 1] [llength $arrivals] $mean]
}
close $channel
