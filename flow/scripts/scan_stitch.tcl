# Scan chains by location, after global placement
# The scan ports stand in one cluster, so each chain leaves it and comes back.
# The flops are split by their bearing from the cluster into as many wedges as
# there are chains, with equal counts. A chain runs out along one half of its
# wedge and back along the other, in rings of growing distance from the
# cluster, and crosses each ring in turns of alternating direction.
#
# A level whose flops lie along a long strip, with its scan ports in groups at
# the strip's ends, sets SCAN_ORDER to strip (see below). SCAN_CHAINS lists the
# chains that this level stitches, where other chains pass through it, and no
# chain ends on a flop whose name matches SCAN_NO_END (a synchronizer's first
# stage, which must feed nothing but the next stage).

set block [ord::get_db_block]
set db [ord::get_db]
set ring_width [ord::microns_to_dbu 20.0]
set port_buffer [$db findMaster sg13g2_buf_2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Ports
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chain_ids $::env(SCAN_CHAINS)
} else {
  set chain_ids {}
  while {[$block findBTerm "scan_in\[[llength $chain_ids]\]"] ne "NULL"} {
    lappend chain_ids [llength $chain_ids]
  }
}
set chain_count [llength $chain_ids]
if {$chain_count == 0} {
  utl::error FLW 40 "no scan_in ports"
}
set pin_x 0.0
set pin_y 0.0
set pins {}
foreach chain $chain_ids {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 41 "no port $name"
    }
    set box [$bterm getBBox]
    dict set pins $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set pin_x [expr {$pin_x / (2 * $chain_count)}]
set pin_y [expr {$pin_y / (2 * $chain_count)}]

# Flops with bearing and distance from the cluster
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $pin_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $pin_y}]
  lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  utl::error FLW 42 "$flop_count scan flops for $chain_count chains"
}

# One leg: rings outward or inward, each crossed in alternating direction
proc leg_order {flops ring_width outward} {
  set rings {}
  foreach flop $flops {
    dict lappend rings [expr {int([lindex $flop 2] / $ring_width)}] $flop
  }
  set order {}
  set turn 0
  foreach ring [lsort -integer [expr {$outward ? "-increasing" : "-decreasing"}] [dict keys $rings]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real -index 1 $direction [dict get $rings $ring]] {
      lappend order [lindex $flop 0]
    }
    incr turn
  }
  return $order
}

# One leg along a strip: columns of ring_width outward or inward from the
# ports' x, each crossed in alternating direction
proc strip_leg {flops x0 ring_width outward} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(abs([lindex $flop 3] - $x0) / $ring_width)}] $flop
  }
  set order {}
  set turn 0
  foreach column [lsort -integer [expr {$outward ? "-increasing" : "-decreasing"}] [dict keys $columns]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real -index 4 $direction [dict get $columns $column]] {
      lappend order [lindex $flop 0]
    }
    incr turn
  }
  return $order
}

# Equal shares of a list, in order
proc shares {items count} {
  set result {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {[llength $items] / $count + ($index < [llength $items] % $count)}]
    lappend result [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $result
}

set chains {}
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "strip"} {
  # Strip order: chains whose ports lie within 500 um of each other form a
  # group. Each group takes the flops nearest to it along the strip, as many
  # as its chains need. Its chains share them in bands by height, and each
  # chain runs out along the lower half of its band and back along the upper.
  set port_xs {}
  foreach chain $chain_ids {
    set x [expr {([lindex [dict get $pins "scan_in\[$chain\]"] 0] + [lindex [dict get $pins "scan_out\[$chain\]"] 0]) / 2.0}]
    lappend port_xs [list $chain $x]
  }
  set groups {}
  foreach entry [lsort -real -index 1 $port_xs] {
    if {[llength $groups] && abs([lindex $entry 1] - [lindex [lindex $groups end] 0 1]) < [ord::microns_to_dbu 500.0]} {
      lset groups end [concat [lindex $groups end] [list $entry]]
    } else {
      lappend groups [list $entry]
    }
  }
  set located {}
  foreach flop $flops {
    set box [[lindex $flop 0] getBBox]
    lappend located [concat $flop [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set located [lsort -real -index 3 $located]
  set start 0
  set by_chain [dict create]
  foreach group $groups {
    set length [expr {$group eq [lindex $groups end] ? [llength $located] - $start
                      : round(double([llength $located]) * [llength $group] / $chain_count)}]
    set members [lsort -real -index 4 [lrange $located $start [expr {$start + $length - 1}]]]
    incr start $length
    set x0 0.0
    foreach entry $group {
      set x0 [expr {$x0 + [lindex $entry 1] / double([llength $group])}]
    }
    foreach entry $group band [shares $members [llength $group]] {
      lassign [shares $band 2] lower upper
      dict set by_chain [lindex $entry 0] \
        [concat [strip_leg $lower $x0 $ring_width 1] [strip_leg $upper $x0 $ring_width 0]]
    }
  }
  foreach chain $chain_ids {
    lappend chains [dict get $by_chain $chain]
  }
} else {
  set flops [lsort -real -index 1 $flops]
  foreach wedge [shares $flops $chain_count] {
    set half [expr {[llength $wedge] / 2}]
    set outward [leg_order [lrange $wedge 0 [expr {$half - 1}]] $ring_width 1]
    set inward [leg_order [lrange $wedge $half end] $ring_width 0]
    lappend chains [concat $outward $inward]
  }
}

# No chain ends on a flop that a pattern of SCAN_NO_END names: the last other
# flop of the chain moves to its end.
proc no_end {name} {
  foreach pattern $::env(SCAN_NO_END) {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(SCAN_NO_END)] && $::env(SCAN_NO_END) ne ""} {
  set index 0
  foreach order $chains {
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [no_end [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 47 "every flop of a chain matches $::env(SCAN_NO_END)"
    }
    if {$last < [llength $order] - 1} {
      set flop [lindex $order $last]
      lset chains $index [concat [lreplace $order $last $last] [list $flop]]
      utl::info FLW 48 "[$flop getName] moved to the end of scan chain [lindex $chain_ids $index]"
    }
    incr index
  }
}

# A port buffer next to a scan pin, placed for legalization later
proc port_buffer {block master name location input output row_height} {
  set buffer [odb::dbInst_create $block $master $name]
  set die_top [[$block getCoreArea] yMax]
  set y [expr {min([lindex $location 1], $die_top - 2 * $row_height)}]
  $buffer setLocation [lindex $location 0] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# Stitching
set total_length 0
foreach chain $chain_ids order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "scan_chain${chain}_head"]
  port_buffer $block $port_buffer "scan_in_buffer_$chain" [dict get $pins "scan_in\[$chain\]"] \
    $port_net $net $row_height

  set previous [dict get $pins "scan_in\[$chain\]"]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 43 "[$flop getName] has no net on Q"
    }
    lassign [$flop getLocation] x y
    set total_length [expr {$total_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }

  # The RTL ties scan_out low: its tie cell goes, and so does a buffer that
  # synthesis put between a shared tie cell and the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match "*tielo*" $cell]} {
      odb::dbInst_destroy $inst
      continue
    }
    set tie_net [expr {[string match "*_buf_*" $cell] ? [[$inst findITerm A] getNet] : "NULL"}]
    if {$tie_net eq "NULL"} {
      utl::error FLW 46 "scan_out\[$chain\] is driven by [$inst getName]"
    }
    set ties {}
    foreach pin [$tie_net getITerms] {
      if {[string match "*tielo*" [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      }
    }
    if {[llength $ties] != 1} {
      utl::error FLW 46 "scan_out\[$chain\] is driven by [$inst getName], not from a tie cell"
    }
    odb::dbInst_destroy $inst
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [lindex $ties 0]
      odb::dbNet_destroy $tie_net
    }
  }
  port_buffer $block $port_buffer "scan_out_buffer_$chain" [dict get $pins "scan_out\[$chain\]"] \
    $net $out_net $row_height
  set total_length [expr {$total_length + abs([lindex $previous 0] - [lindex [dict get $pins "scan_out\[$chain\]"] 0]) \
    + abs([lindex $previous 1] - [lindex [dict get $pins "scan_out\[$chain\]"] 1])}]
  utl::info FLW 44 "scan chain $chain: [llength $order] flops"
}
utl::info FLW 45 [format "%d flops in %d chains, %.0f um of chain wire between cell origins" \
  $flop_count $chain_count [ord::dbu_to_microns $total_length]]

# Supply pins of the port buffers
global_connect
