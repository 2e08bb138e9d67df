# Repair settings of the top's placement
# The top is small beside its die, so area is cheap against the period: the
# merge loop and the reset tree cross the north strip, and repair otherwise
# stops early on them as out of reach.
set_opt_config -area_per_period 30 -close_reachable 1 -wide_late_nets 1

# Merge loop wires on the upper east-west layer
# The timestamps, valid, old and active flags of the heads and the pops run about
# 1.6 mm each way inside one cycle, so they are kept on Metal4 and Metal5 (the
# repeaters that repair puts on them keep the rule). An upper partition's pins
# reach the merge through its clamps, so the nets past the clamps are taken too.
set loop_nets {}
foreach p {0 1 2 3} {
  set names [list u_part$p/hd_valid u_part$p/hd_active u_part$p/hd_old u_part$p/hd_pop]
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend names "u_part$p/hd_data\[$bit\]"
  }
  foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
      continue
    }
    lappend loop_nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[string match "g_upper*u_iso*" [get_full_name $cell]]} {
        set other [expr {[get_property $pin direction] eq "input" ? "X" : "A"}]
        lappend loop_nets [get_nets -of_objects [get_pins [get_full_name $cell]/$other]]
      }
    }
  }
}
set_net_routing -layers Metal4-Metal5 [lsort -unique $loop_nets]
puts "merge loop: [llength [lsort -unique $loop_nets]] nets on Metal4 and Metal5"
