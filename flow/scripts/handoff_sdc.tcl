# Constraints of one mode on the final netlist, at all three corners

# The netlist with its physical-only cells is read, so that every pin of the
# SPEF files is found: the antenna diodes hang on the nets.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(HANDOFF_LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Queries that find nothing
# Queries with -quiet come from the reader's own commands, which look up names
# by trial, and are left out.
set ::unmatched {}
set gaps {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched [concat %1$s $args]
    }
    return $found
  } $query]
}

# The make recipe fails on any warning in the log between these two lines
puts "handoff: constraints begin"
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: constraints end"
set_operating_conditions -analysis_type on_chip_variation

foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}

# Gaps in the constraints
# check_setup writes each kind of gap as a warning line followed by the objects
# behind it. Unconstrained endpoints are allowed only for the inputs named in
# HANDOFF_UNREAD_PORTS, and each of those must be an input that drives nothing.
set unread {}
foreach name [expr {[info exists ::env(HANDOFF_UNREAD_PORTS)] ? $::env(HANDOFF_UNREAD_PORTS) : ""}] {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    lappend gaps "unread input $name is no input port"
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} {
    lappend gaps "unread input $name has [llength [get_pins -of_objects [get_nets -of_objects $port]]] loads"
  } else {
    lappend unread $name
  }
}
set known [expr {[info exists ::env(HANDOFF_KNOWN_WARNINGS)] ? $::env(HANDOFF_KNOWN_WARNINGS) : ""}]
set setup_file $::env(HANDOFF_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
set channel [open $setup_file]
set warning ""
while {[gets $channel line] >= 0} {
  puts "check_setup: $line"
  if {$known ne "" && [regexp "^\\\[WARNING ($known)\\\]" $line]} {
    continue
  } elseif {[regexp {^Warning: (.*)$} $line - warning]} {
    if {![regexp {unconstrained endpoint} $warning]} {
      lappend gaps $warning
    }
  } elseif {[regexp {^\s+(\S.*)$} $line - object] && [regexp {unconstrained endpoint} $warning]} {
    if {$object ni $unread} {
      lappend gaps "unconstrained endpoint $object"
    }
  } elseif {[string trim $line] ne ""} {
    lappend gaps "unparsed check_setup line: $line"
  }
}
close $channel
file delete $setup_file

# Worst slack by corner, for comparison with the written constraints
set report [open $::env(HANDOFF_REPORT) w]
puts $report "constraints: $::env(HANDOFF_SDC_NAME)"
puts $report "netlist: $::env(HANDOFF_NETLIST_NAME)"
foreach corner {slow typ fast} {
  puts $report [format "worst slack %-4s setup %8.3f ns  hold %8.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $report "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
foreach query $::unmatched {
  puts $report "FAIL matches nothing: $query"
}
foreach gap $gaps {
  puts $report "FAIL check_setup: $gap"
}
if {[llength $unread]} {
  puts $report "unread inputs, left unconstrained: [join $unread]"
}
set failed [expr {[llength $::unmatched] || [llength $gaps]}]
puts $report "result: [expr {$failed ? "FAIL" : "PASS"}]"
close $report

# The constraints as read, in plain SDC
if {[info exists ::env(HANDOFF_WRITE_SDC)] && $::env(HANDOFF_WRITE_SDC) ne ""} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITE_SDC)
}

if {$failed} {
  exit 1
}
