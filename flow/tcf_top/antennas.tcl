# Antenna diodes at the partitions' pins
# The partition's abstract carries no antenna gate area, so a wire of the top
# that ends on a partition's input, or that runs from a partition's output to a
# gate of the top, is judged without the partition's side. An antenna diode
# goes beside each partition input pin, on the strip that the pin faces, and
# beside each gate that a partition drives.
global block diode core count
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0

proc add_diode {net x y} {
  global block diode core count
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode "block_antenna_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sample ports on the layer of the partition pin above them
# The partition's sample pins alternate between Metal2 and Metal4, 0.48 um
# apart. With every port on Metal4, detailed routing left 361 shorts on Metal5
# where it reached them. The ports move to their partition pin's layer here,
# after placement, so that the placement and the clock tree stay as they are.
set moved_ports 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set p [string index [$inst getName] end]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match "smp_*" $pin_name]} {
      continue
    }
    set bterm [$block findBTerm [string map [list smp_ smp${p}_] $pin_name]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    if {[[$box getTechLayer] getName] eq [$layer getName]} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr moved_ports
  }
}
utl::info FLW 53 "$moved_ports sample ports moved to their partition pin's layer"

# Nets from one strip to the other
# The partition's abstract blocks every layer up to TopMetal1, so a net from the
# north strip to the south strip must pass through a channel or beyond the ends
# of the row. Global routing finds that way only where it lies within the box
# of the driver and the load. A clock branch and a repair buffer's net to the
# clamps under u_part2 went straight over the partition instead, at 134 gcell
# edges of overflow each. Such a net gets a buffer in the pin band over the
# channel nearest to its far loads, and the buffer drives them.
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend part_boxes [$inst getBBox]
  }
}
set part_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $part_boxes]
set part_lo [[lindex $part_boxes 0] yMin]
set part_hi [[lindex $part_boxes 0] yMax]
set part_mid [expr {($part_lo + $part_hi) / 2}]
set die [$block getDieArea]
# Nets that end within 60 um of the row's ends found their way past them.
set end_reach [ord::microns_to_dbu 60.0]
set passages [list [list [$die xMin] [expr {[[lindex $part_boxes 0] xMin] + $end_reach}]] \
  [list [expr {[[lindex $part_boxes end] xMax] - $end_reach}] [$die xMax]]]
set channel_xs {}
foreach left [lrange $part_boxes 0 end-1] right [lrange $part_boxes 1 end] {
  lappend passages [list [$left xMax] [$right xMin]]
  lappend channel_xs [expr {([$left xMax] + [$right xMin]) / 2}]
}
set reach [ord::microns_to_dbu 20.0]
set band_y [expr {$part_hi + [ord::microns_to_dbu 6.0]}]

set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set box [[lindex $drivers 0] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_north [expr {([$box yMin] + [$box yMax]) / 2 > $part_mid}]
  set far {}
  set blocked 0
  foreach load $loads {
    set box [$load getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 > $part_mid) == $driver_north} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend far [list $load $x]
    set x1 [expr {min($x, $driver_x) - $reach}]
    set x2 [expr {max($x, $driver_x) + $reach}]
    set open 0
    foreach passage $passages {
      lassign $passage p1 p2
      if {$x1 < $p2 && $p1 < $x2} {
        set open 1
      }
    }
    if {!$open} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend crossings [list $net [lindex $drivers 0] $far]
  }
}

set crossing_count 0
foreach crossing $crossings {
  lassign $crossing net driver far
  set centre [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set channel_x [lindex [lsort -command [list apply {{c a b} {expr {abs($a - $c) < abs($b - $c) ? -1 : 1}}} $centre] $channel_xs] 0]
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match "sg13g2_buf_*" $cell]} {
    set cell sg13g2_buf_4
  }
  set pins {}
  foreach load $far {
    set iterm [lindex $load 0]
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "antennas: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $pin
  }
  set name "channel_pass_$crossing_count"
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns $band_y]] \
    -buffer_name $name -net_name ${name}_net
  utl::info FLW 54 [format "%s: %d far loads through the channel at x = %.1f um (%s)" \
    [$net getName] [llength $far] [ord::dbu_to_microns $channel_x] $cell]
  incr crossing_count
}
utl::info FLW 55 "$crossing_count nets between the strips take a channel"

# Partition pins, and the gates behind each partition output
set pin_count 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set part [$inst getBBox]
      set y [expr {[$box yMin] < ([$part yMin] + [$part yMax]) / 2
                   ? [$part yMin] - [ord::microns_to_dbu 8.0] : [$part yMax] + [ord::microns_to_dbu 4.0]}]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $y
      incr pin_count
    } else {
      foreach sink [gate_sinks $net] {
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
        incr gate_count
      }
    }
  }
}

utl::info FLW 51 "antenna diodes: $pin_count at partition inputs, $gate_count at gates that partitions drive"

# Metal3 for global routing
# The floorplan's adjustments (global_route.tcl) hold back 5% of Metal3, and
# the placer reads them too. Global routing itself gets all of Metal3: the last
# overflow, one or two tracks a gcell at the worst cut of the north strip and
# beside the clamps of the south strip, was all on Metal3, with Metal5 spare.
set_global_routing_layer_adjustment Metal3 0.0

# Repair of global routing keeps the logic, as after the clock tree
if {[info exists ::env(LAYOUT_OPTIONS_TCL)] && $::env(LAYOUT_OPTIONS_TCL) ne ""} {
  source $::env(LAYOUT_OPTIONS_TCL)
}
source $::env(KEEP_LOGIC_TCL)
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] bank_outputs.tcl]

global_connect
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] fence_members.tcl]
detailed_placement
check_placement -verbose
