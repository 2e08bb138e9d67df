# Scan chains by location, after global placement
# The scan ports stand in one cluster, so each chain leaves it and comes back.
# The flops are split by their bearing from the cluster into as many wedges as
# there are chains, with equal counts. A chain runs out along one half of its
# wedge and back along the other, in rings of growing distance from the
# cluster, and crosses each ring in turns of alternating direction.

set block [ord::get_db_block]
set db [ord::get_db]
set ring_width [ord::microns_to_dbu 20.0]
set port_buffer [$db findMaster sg13g2_buf_2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 40 "no scan_in ports"
}
set pin_x 0.0
set pin_y 0.0
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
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

set flops [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set wedge [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set outward [leg_order [lrange $wedge 0 [expr {$half - 1}]] $ring_width 1]
  set inward [leg_order [lrange $wedge $half end] $ring_width 0]
  lappend chains [concat $outward $inward]
  incr start $length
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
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
  foreach flop [lindex $chains $chain] {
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

  # The RTL ties scan_out low: its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match "*tielo*" [[$inst getMaster] getName]]} {
      utl::error FLW 46 "scan_out\[$chain\] is driven by [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  port_buffer $block $port_buffer "scan_out_buffer_$chain" [dict get $pins "scan_out\[$chain\]"] \
    $net $out_net $row_height
  set total_length [expr {$total_length + abs([lindex $previous 0] - [lindex [dict get $pins "scan_out\[$chain\]"] 0]) \
    + abs([lindex $previous 1] - [lindex [dict get $pins "scan_out\[$chain\]"] 1])}]
  utl::info FLW 44 "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
utl::info FLW 45 [format "%d flops in %d chains, %.0f um of chain wire between cell origins" \
  $flop_count $chain_count [ord::dbu_to_microns $total_length]]

# Supply pins of the port buffers
global_connect
