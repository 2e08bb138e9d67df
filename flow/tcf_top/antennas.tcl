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

# Repair of global routing keeps the logic, as after the clock tree
if {[info exists ::env(LAYOUT_OPTIONS_TCL)] && $::env(LAYOUT_OPTIONS_TCL) ne ""} {
  source $::env(LAYOUT_OPTIONS_TCL)
}
source $::env(KEEP_LOGIC_TCL)

global_connect
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] fence_members.tcl]
detailed_placement
check_placement -verbose
