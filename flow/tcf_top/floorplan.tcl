# Partitions, pins and placement areas of the top

# The flow sources this file inside a procedure: the procedures below share
# these names as globals.
global block dbu pin_size
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set die [$block getDieArea]
set die_w [um [$die xMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Partitions
# In a row at the core's south strip, flush with the core's west and east edges.
# The east pair is mirrored, so that every north pin cluster faces the merge at
# the middle of the die.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcf_part"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: expected four tcf_part instances, found [llength $partitions]"
}

set part_w [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_h [um [[[lindex $partitions 0] getMaster] getHeight]]
set part_lly [expr {$core_lly + $::env(TOP_SOUTH_ROWS) * $row_height}]
set part_ury [expr {$part_lly + $part_h}]
set pitch [expr {$part_w + $::env(TOP_CHANNEL)}]

set index 0
foreach inst $partitions {
  set x [expr {$core_llx + $index * $pitch}]
  set orient [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $part_lly] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr index
}

if {abs($core_llx + 4 * $part_w + 3 * $::env(TOP_CHANNEL) - $core_urx) > 0.01} {
  error "floorplan: the core does not fit four partitions and three channels"
}

# Pins
# Metal4 pins on the north and south edges, two tracks apart.
set pin_pitch 0.96
set pin_size {0.26 1.0}
set die_h [um [$die yMax]]

proc place_row {names x0 step y} {
  set x $x0
  foreach name $names {
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] \
      -pin_size $::pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# samples, each bit straight under the partition pin it feeds (the layer
# follows the partition's pin before global routing, see antennas.tcl)
foreach inst $partitions {
  set p [string index [$inst getName] end]
  foreach name [concat [ports "smp${p}_data*"] [ports "smp${p}_valid"]] {
    set part_pin [string map [list "smp${p}_" "smp_"] $name]
    set box [[$inst findITerm $part_pin] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_row [list $name] $x 0 0
  }
}

# configuration port, west end of the north edge
set axi [concat [ports "s_axi_aw*"] [ports "s_axi_w*"] [ports "s_axi_b*"] \
           [ports "s_axi_ar*"] [ports "s_axi_r*"] cfg_phase]
place_row $axi [expr {$core_llx + 10}] $pin_pitch $die_h

# events at the middle of the north edge, clock and resets just west of them
set events [concat evt_valid evt_ready [ports "evt_data*"]]
set middle [expr {$die_w / 2}]
place_row $events [expr {$middle - [llength $events] * $pin_pitch / 2}] $pin_pitch $die_h
place_row {cfg_rst_n rst_n clk} [expr {$middle - [llength $events] * $pin_pitch / 2 - 10}] \
  [expr {-2 * $pin_pitch}] $die_h

# rail_good over the upper bank
place_row rail_good [expr {0.75 * $die_w}] 0 $die_h

# scan at the south ends: test controls and the chains of u_part0, u_part1 and
# the top's first two at the west end, the rest at the east end
set west_scan {scan_en test_mode}
set east_scan {}
foreach bit {0 1 2 3 4 5 6 7 16 17} {
  lappend west_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach bit {8 9 10 11 12 13 14 15 18 19} {
  lappend east_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_row $west_scan [expr {$core_llx + 2}] $pin_pitch 0
place_row $east_scan [expr {$core_urx - 2}] [expr {-$pin_pitch}] 0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Placement areas
# Cells go into the north strip and into windows of the south strip: under each
# partition's sample pins for the buffers and clamps, and at both ends for the
# scan ports. Channels and a keep-out round each partition stay empty.
proc block_area {x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
      [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  }
}
set keepout $::env(TOP_KEEPOUT)

foreach inst $partitions {
  set box [$inst getBBox]
  block_area [expr {[um [$box xMin]] - $keepout}] [expr {[um [$box yMin]] - $keepout}] \
    [expr {[um [$box xMax]] + $keepout}] [expr {[um [$box yMax]] + $keepout}]
}

foreach left [lrange $partitions 0 2] right [lrange $partitions 1 3] {
  block_area [um [[$left getBBox] xMax]] $part_lly [um [[$right getBBox] xMin]] $part_ury
}

# south windows; 120 um either side of the sample pins leaves room beside the
# clamps' fence for the sample buffers and their antenna diodes
set window_margin 120
set scan_window 60
set windows [list [list $core_llx [expr {$core_llx + $scan_window}]]]
foreach inst $partitions {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match "smp_*" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  set xs [lsort -real $xs]
  lappend windows [list [expr {[lindex $xs 0] - $window_margin}] [expr {[lindex $xs end] + $window_margin}]]
}
lappend windows [list [expr {$core_urx - $scan_window}] $core_urx]

set x $core_llx
foreach window $windows {
  block_area $x $core_lly [lindex $window 0] $part_lly
  set x [lindex $window 1]
}
block_area $x $core_lly $core_urx $part_lly

# Scan flops
# Swapped before the fences are drawn, since a swapped flop is a new instance
# and would belong to no fence.
source [file join $::env(PROJECT_ROOT) flow scripts scan_swap.tcl]

# Fences of the top's units
source [file join [file dirname [info script]] fences.tcl]
