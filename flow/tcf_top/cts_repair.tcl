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

# Balance of the clock trunk (clock_trunk.tcl), at the slow corner
# The taps are delayed to the latest tap, then the configuration gate's branch
# until its registers are clocked with the core clock's, then each partition's
# branch until the partition's registers, behind the insertion delay of its
# view (max_clock_tree_path), are clocked with the mean of the top's registers.
# Each branch leaves the root ahead of the register trunk, so that it arrives
# early and buffers at its pin only ever delay it.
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

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[string match "u_part*" [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_repair: no register clock pin with an arrival"
  }
  return [expr {$total / $count}]
}

# Taps of the trunk
# The local trees differ in depth with their registers' count and spread.
# Buffers at the head of each tap's tree delay it until its registers' mean
# arrival is within 0.05 ns of the latest tap's.
set ::register_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set ::register_pins [get_full_name $pin] 1
}
proc tree_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[dict exists $::register_pins [get_full_name $pin]]} {
        lappend found $pin
      }
    }
  }
  return $found
}
set block [ord::get_db_block]
set tap_heads [dict create]
set tap_pins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "clk_trunk_*" $name]} {
    continue
  }
  set out [[$inst findITerm X] getNet]
  set trunk_loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal] && [string match "clk_trunk_*" [[$iterm getInst] getName]]} {
      incr trunk_loads
    }
  }
  if {$trunk_loads == 0} {
    dict set tap_heads $name [$out getName]
    dict set tap_pins $name [tree_registers [get_nets [$out getName]]]
  }
}
if {[dict size $tap_heads] == 0} {
  error "cts_repair: no tap of the clock trunk"
}
dict for {tap pins} $tap_pins {
  if {[llength $pins] == 0} {
    set cells [lmap pin [get_pins -quiet -of_objects [get_nets [dict get $tap_heads $tap]] -filter "direction == input"] \
      {get_property [get_cells -of_objects $pin] ref_name}]
    error "cts_repair: no register behind the tap $tap (its loads: $cells)"
  }
}
for {set round 0} {$round < 12} {incr round} {
  set means [dict create]
  dict for {tap pins} $tap_pins {
    dict set means $tap [mean_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set moved 0
  dict for {tap mean} $means {
    if {$latest - $mean > 0.05} {
      set head [get_nets [dict get $tap_heads $tap]]
      set box [[$block findInst $tap] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $head -filter "direction == input"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${tap}_delay -net_name ${tap}_delay_net
      set new_head [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
        [lindex [get_pins -of_objects $head -filter "direction == input"] 0]] -filter "direction == output"]]]
      dict set tap_heads $tap $new_head
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
dict for {tap pins} $tap_pins {
  utl::info FLW 63 [format "%s: %d registers at %.3f ns" $tap [llength $pins] [mean_arrival $pins]]
}

# The configuration clock gate
# Its branch leaves the root ahead of the register trunk (clock_trunk.tcl).
# Buffers at its clock pin delay it until the registers behind it are clocked
# with the mean of the core clock's registers.
set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins -edge_triggered]]
set cfg_pins [all_registers -clock cfg_clk -clock_pins -edge_triggered]
set gate_pin [get_pins u_clocks.u_cfg_gate.u_cell/CLK]
set gate_box [[[ord::get_db_block] findInst u_clocks.u_cfg_gate.u_cell] getBBox]
set gate_location [list [ord::dbu_to_microns [$gate_box xMin]] [ord::dbu_to_microns [$gate_box yMin]]]
set added 0
while {$added < 16 && $core_mean - [mean_arrival $cfg_pins] > 0.08} {
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $gate_pin] -location $gate_location \
    -buffer_name cfg_gate_clock_delay -net_name cfg_gate_clock_delay_net
  estimate_parasitics -placement
  incr added
}
utl::info FLW 62 [format "u_clocks.u_cfg_gate: %d delay buffers, its registers at %.3f ns against %.3f" \
  $added [mean_arrival $cfg_pins] $core_mean]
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
  while {$added < 24 && $target - [get_property $pin arrival_max_rise] > 0.08} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net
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
source [file join [file dirname $::env(POST_CTS_TCL)] bank_outputs.tcl]
repair_timing_helper
unset_dont_touch $sample_nets
unset_dont_touch $bank_outputs

source [file join [file dirname $::env(POST_CTS_TCL)] fence_members.tcl]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
