# Upper bank straps and supply taps, after the grid is built

global block dbu top_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]

proc straps {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Upper bank outline, from the partitions on VDD_UP
set up_net [$block findNet VDD_UP]
set bank {}
foreach iterm [$up_net getITerms] {
  set box [[$iterm getInst] getBBox]
  if {$bank eq ""} {
    set bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bank x1 y1 x2 y2
  set bank [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                 [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {$bank eq ""} {
  error "supply_pins: no partition is on VDD_UP"
}
lassign $bank bank_x1 bank_y1 bank_x2 bank_y2

# VDD_UP straps cut back to the upper bank
foreach box [straps $up_net] {
  set swire [$box getSWire]
  if {[$box yMin] >= $bank_y1 && [$box yMax] <= $bank_y2} {
    odb::dbSBox_create $swire $top_layer [expr {max([$box xMin], $bank_x1)}] [$box yMin] \
      [expr {min([$box xMax], $bank_x2)}] [$box yMax] STRIPE
  }
  odb::dbSBox_destroy $box
}

# North edge straps
# The chip's grid meets the block at its north edge, so each rail has a
# TopMetal2 strap there: at the core's north edge the one of VDD and VSS whose
# rail runs along that edge, then the other, then VDD_UP over the east half only.
# The grid's own straps in that band are taken out with their vias from
# TopMetal1. VDD and VSS join the grid's TopMetal1 stripes that end under them,
# and only the stripes of the edge's rail reach the outer strap; VDD_UP has none
# in the north strip and is joined to the upper bank by its bridges
# (supply_bridges.tcl).
#
# TopMetal2 is the kit's top layer, so the chip's straps can reach a tap only
# along that layer from the die's edge. Each tap is therefore a stub from its
# strap to the edge, and the straps north of it leave a gap for it. A strap
# with gaps stays joined through the TopMetal1 stripes under each piece.
set strap_width [expr {round(12.0 * $dbu)}]
set strap_space [expr {round(5.0 * $dbu)}]
set tap_width [expr {round(10.0 * $dbu)}]
set gap_space [expr {round(3.0 * $dbu)}]
set tm1_layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
set die [$block getDieArea]
set strap_via [$block findVia via6_7_2200_6000_3_1_1960_1960]
if {$strap_via eq "NULL"} {
  error "supply_pins: the grid drew no via6_7_2200_6000_3_1_1960_1960"
}
set band_hi [$core yMax]
set band_lo [expr {$band_hi - 3 * $strap_width - 3 * $strap_space}]

set removed 0
foreach net_name {VDD VSS VDD_UP} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set cut {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box yMax] > $band_lo} {
        lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via eq "NULL" || [$block_via getTopLayer] ne $top_layer} {
          continue
        }
      } elseif {[$box getTechLayer] ne $top_layer} {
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

# Straps: net, west end, east end, south edge
set core_x1 [$core xMin]
set core_x2 [$core xMax]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set edge_rail {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1_layer && [$box yMax] >= $band_hi} {
        set edge_rail $net_name
      }
    }
  }
}
if {$edge_rail eq ""} {
  error "supply_pins: no TopMetal1 stripe reaches the core's north edge"
}
set inner_rail [expr {$edge_rail eq "VDD" ? "VSS" : "VDD"}]
set north_layout [dict create]
set y [expr {$band_hi - $strap_width}]
foreach {net_name x1 x2} [list $edge_rail $core_x1 $core_x2 $inner_rail $core_x1 $core_x2 VDD_UP $middle $core_x2] {
  dict set north_layout $net_name [list $x1 $x2 $y]
  set y [expr {$y - $strap_space - $strap_width}]
}

# Taps at the middles of five equal shares of each strap. VSS's stand 40 um
# east of VDD's, and VDD_UP's move east in 40 um steps until they are clear
# of both.
proc tap_clear {x taken} {
  foreach other $taken {
    if {abs($other - $x) < round(30.0 * $::dbu)} {
      return 0
    }
  }
  return 1
}
proc tap_places {x1 x2 shift taken} {
  set places {}
  for {set tap 0} {$tap < 5} {incr tap} {
    set x [expr {$x1 + round(($tap + 0.5) * ($x2 - $x1) / 5.0) + $shift}]
    while {![tap_clear $x $taken]} {
      incr x [expr {round(40.0 * $::dbu)}]
    }
    # on the manufacturing grid (0.005 um)
    lappend places [expr {round($x / 10.0) * 10}]
  }
  return $places
}
lassign [dict get $north_layout VDD] x1 x2
set taps [dict create VDD [tap_places $x1 $x2 0 {}]]
dict set taps VSS [tap_places $x1 $x2 [expr {round(40.0 * $dbu)}] {}]
lassign [dict get $north_layout VDD_UP] x1 x2
dict set taps VDD_UP [tap_places $x1 $x2 0 [concat [dict get $taps VDD] [dict get $taps VSS]]]

# Pieces of each strap between the gaps that the taps of the straps south of
# it need, and two vias at each TopMetal1 stripe of its net under a piece
set half_gap [expr {$tap_width / 2 + $gap_space}]
set via_margin [expr {round(1.5 * $dbu)}]
set joined [dict create VDD 0 VSS 0 VDD_UP 0]
set north_order [list $edge_rail $inner_rail VDD_UP]
foreach net_name $north_order {
  lassign [dict get $north_layout $net_name] x1 x2 y1
  set y2 [expr {$y1 + $strap_width}]
  set gaps {}
  foreach other [lrange $north_order [expr {[lsearch $north_order $net_name] + 1}] end] {
    foreach x [dict get $taps $other] {
      lappend gaps [list [expr {$x - $half_gap}] [expr {$x + $half_gap}]]
    }
  }
  set pieces {}
  set from $x1
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap g1 g2
    if {$g1 > $from} {
      lappend pieces [list $from [expr {min($g1, $x2)}]]
    }
    set from [expr {max($from, $g2)}]
  }
  if {$x2 > $from} {
    lappend pieces [list $from $x2]
  }

  set net [$block findNet $net_name]
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1_layer && [$box yMax] >= $y2} {
        lappend stripes [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set stripes [lsort -unique -integer $stripes]
  set swire [odb::dbSWire_create $net ROUTED]
  set quarter [expr {$strap_width / 4}]
  foreach piece $pieces {
    lassign $piece p1 p2
    odb::dbSBox_create $swire $top_layer $p1 $y1 $p2 $y2 STRIPE
    foreach x $stripes {
      if {$x - $via_margin >= $p1 && $x + $via_margin <= $p2} {
        odb::dbSBox_create $swire $strap_via $x [expr {$y1 + $quarter}] STRIPE
        odb::dbSBox_create $swire $strap_via $x [expr {$y2 - $quarter}] STRIPE
        dict incr joined $net_name
      }
    }
  }
  utl::info FLW 66 [format "north edge strap %s: %d pieces, %d vias to TopMetal1" \
    $net_name [llength $pieces] [expr {2 * [dict get $joined $net_name]}]]
}
utl::info FLW 67 "north edge straps: $removed grid shapes taken out"

# Bridges from the north strip's grid to the partitions' pins
source [file join [file dirname [info script]] supply_bridges.tcl]

# Taps
# Each tap is a stub from its strap up to the die's edge, and a block pin over
# the stub. The drop analysis feeds each rail at its taps, 3 um inside the
# edge, where the chip's straps meet them. The sign-off configuration includes
# a committed copy of the file written here, which sign-off holds to this one.
set die_top [$die yMax]
set half_tap [expr {$tap_width / 2}]
set sources [open $::env(TOP_POWER_SOURCES) w]
puts $sources "# Generated by flow/tcf_top/supply_pins.tcl from the floorplan: the supply taps"
puts $sources "\[power\]"
foreach net_name {VDD VSS VDD_UP} {
  set net [$block findNet $net_name]
  lassign [dict get $north_layout $net_name] x1 x2 y1
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set points {}
  foreach x [dict get $taps $net_name] {
    odb::dbSBox_create $swire $top_layer [expr {$x - $half_tap}] $y1 [expr {$x + $half_tap}] $die_top STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer [expr {$x - $half_tap}] [expr {$y1 + $strap_width}] \
      [expr {$x + $half_tap}] $die_top
    $pin setPlacementStatus FIRM
    lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {$x / double($dbu)}] \
      [expr {$die_top / double($dbu) - 3.0}]]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 68 "supply taps: $net_name at [llength $points] stubs from y [expr {$y1 / double($dbu)}] um to the edge"
}
close $sources
