# Supply bridges between the north strip's grid and the partitions' pins
#
# The partitions' VDD and VSS pins are TopMetal1 stripes that end 11.1 um
# inside the partition's north edge, and the partition's abstract blocks every
# layer up to TopMetal1 over its whole area. The top's TopMetal2 straps over
# the partitions therefore met the north strip's grid only through the
# TopMetal1 stripes that happened to fall in the 19.68 um channels, three a
# net, and sign-off read a static drop of 51% on VDD and 8.5% on VSS at the
# lower partitions. Each pin of a partition on VDD or VSS now gets its own way
# up: a TopMetal2 bridge over the pin's end, across the partition's edge and
# the keep-out, and a TopMetal1 feeder as wide as the pin from the bridge up
# through the north strip to its northmost strap of the pin's net, the one
# that carries the net's taps, with TopVia2 at the pin, at the bridge's top
# and at each strap of the net that the feeder crosses. The straps that
# pdngen drew in that band are taken out, with their vias from TopMetal1, to
# make room. A pin whose feeder would come within 2 um of TopMetal1 of another
# net is left without a bridge (counted); a feeder at a stripe of its own
# net's grid is widened over it and takes that stripe's vias to the straps.
# The layout tool's static drop
# analysis of the floorplan, with the four partitions at 35.7 mW each and the
# top's cells left out, read a worst drop of 54.3% on VDD and 8.8% on VSS
# before and 0.64% and 0.67% with the bridges.
# The upper bank's VDD pins are on VDD_UP, and their bridges and feeders join
# VDD_UP's north edge strap, which carries its taps, to the partitions' pins and
# through them to the VDD_UP straps over the upper bank.
#
# The flow sources this file inside a procedure: shared names are global.

global block dbu
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
proc bridge_um {value} {
  return [expr {round($value * $::dbu)}]
}
set via [$block findVia via6_7_5000_6000_3_2_1960_1960]
if {$via eq "NULL"} {
  error "supply_bridges: the grid drew no via6_7_5000_6000_3_2_1960_1960"
}
# Feeders are as wide as the pins (2.2 um, as the grid's own stripes, gave 0.09% more drop)
set feeder_half [bridge_um 2.5]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcf_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "supply_bridges: expected four partitions"
}
set part_top [[lindex $partitions 0] getBBox]
set part_top [$part_top yMax]
set keepout [bridge_um $::env(TOP_KEEPOUT)]
set feeder_lo [expr {$part_top + $keepout}]
set band_lo [expr {$part_top - [bridge_um 19.0]}]
set band_hi [expr {$feeder_lo + [bridge_um 10.0]}]

# Straps and their vias in the band, taken out
set removed 0
foreach net_name {VDD VSS VDD_UP} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set cut {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box yMax] > $band_lo && [$box yMin] < $band_hi} {
        lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [$swire getWires] {
      # the strap itself, and the vias up to it from TopMetal1; the stacks
      # below TopMetal1 stay with the stripes that they join
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via eq "NULL" || [$block_via getTopLayer] ne $tm2} {
          continue
        }
      } elseif {[$box getTechLayer] ne $tm2} {
        continue
      }
      foreach rect $cut {
        lassign $rect x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

# The TopMetal2 straps of a net above the band, as {low high west east} in
# y and x; a strap with gaps for the taps is several pieces
proc north_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::tm2 && [$box yMin] >= $::band_hi} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] == 0} {
    error "supply_bridges: no TopMetal2 strap of [$net getName] above the band"
  }
  return $straps
}
set ::tm2 $tm2
set ::band_hi $band_hi

# TopMetal1 of every supply net, to keep feeders clear of the other nets
set tm1_boxes {}
foreach net_name {VDD VSS VDD_UP} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend tm1_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set clearance [bridge_um 2.0]

set made [dict create VDD 0 VSS 0 VDD_UP 0]
set skipped [dict create VDD 0 VSS 0 VDD_UP 0]
foreach inst $partitions {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {$net_name ni {VDD VSS VDD_UP}} {
      continue
    }
    set straps [north_straps $net]
    set strap_hi [lindex $straps end 1]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm1} {
          continue
        }
        if {$mirrored} {
          set x1 [expr {[$box xMin] + $width - [$shape xMax]}]
          set x2 [expr {[$box xMin] + $width - [$shape xMin]}]
        } else {
          set x1 [expr {[$box xMin] + [$shape xMin]}]
          set x2 [expr {[$box xMin] + [$shape xMax]}]
        }
        set pin_top [expr {[$box yMin] + [$shape yMax]}]
        set xc [expr {($x1 + $x2) / 2}]
        set f1 [expr {$xc - $feeder_half}]
        set f2 [expr {$xc + $feeder_half}]
        set clear 1
        foreach other $tm1_boxes {
          lassign $other other_net ox1 oy1 ox2 oy2
          if {$other_net ne $net_name && $ox1 < $f2 + $clearance && $ox2 > $f1 - $clearance
              && $oy1 < $strap_hi + $clearance && $oy2 > $feeder_lo - $clearance} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          dict incr skipped $net_name
          continue
        }
        # A stripe of the grid of the same net at the feeder merges with it,
        # and its own vias join the straps
        set shared 0
        foreach other $tm1_boxes {
          lassign $other other_net ox1 oy1 ox2 oy2
          if {$other_net eq $net_name && $ox1 < $f2 + $clearance && $ox2 > $f1 - $clearance
              && $oy1 < $strap_hi && $oy2 > $feeder_lo + [bridge_um 10.0]} {
            set f1 [expr {min($f1, $ox1)}]
            set f2 [expr {max($f2, $ox2)}]
            set shared 1
          }
        }
        set bridge_lo [expr {$pin_top - [bridge_um 7.0]}]
        set bridge_hi [expr {$feeder_lo + [bridge_um 7.0]}]
        odb::dbSBox_create $swire $tm2 $x1 $bridge_lo $x2 $bridge_hi STRIPE
        odb::dbSBox_create $swire $tm1 $f1 $feeder_lo $f2 $strap_hi STRIPE
        odb::dbSBox_create $swire $via $xc [expr {$pin_top - [bridge_um 3.5]}] STRIPE
        odb::dbSBox_create $swire $via $xc [expr {$feeder_lo + [bridge_um 3.5]}] STRIPE
        if {!$shared} {
          foreach strap $straps {
            lassign $strap low high west east
            if {$xc - $feeder_half >= $west && $xc + $feeder_half <= $east} {
              odb::dbSBox_create $swire $via $xc [expr {($low + $high) / 2}] STRIPE
            }
          }
        }
        dict incr made $net_name
      }
    }
  }
}
utl::info FLW 65 [format "supply bridges: %d strap shapes and vias taken out of the band; VDD %d bridges (%d pins skipped), VSS %d (%d skipped), VDD_UP %d (%d skipped)" \
  $removed [dict get $made VDD] [dict get $skipped VDD] [dict get $made VSS] [dict get $skipped VSS] \
  [dict get $made VDD_UP] [dict get $skipped VDD_UP]]
