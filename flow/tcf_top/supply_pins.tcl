# Upper bank straps and supply taps, after the grid is built

global block dbu top_layer tap_length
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

# Bridges from the north strip's grid to the partitions' pins
source [file join [file dirname [info script]] supply_bridges.tcl]

# Taps
# Five feed points on each rail's northmost strap, at equal shares of its
# length, each a block pin for the drop analysis.
set tap_length 10.0

proc add_taps {net_name} {
  set net [$::block findNet $net_name]
  set north {}
  set top_y -1
  foreach box [straps $net] {
    if {[$box yMin] > $top_y} {
      set top_y [$box yMin]
      set north {}
    }
    if {[$box yMin] == $top_y} {
      lappend north $box
    }
  }
  set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north]
  set total 0
  foreach box $north {
    incr total [expr {[$box xMax] - [$box xMin]}]
  }

  set bterm [$::block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set half [expr {round($::tap_length * $::dbu / 2)}]
  for {set tap 0} {$tap < 5} {incr tap} {
    set along [expr {round(($tap + 0.5) * $total / 5.0)}]
    foreach box $north {
      set length [expr {[$box xMax] - [$box xMin]}]
      if {$along <= $length} {
        set x [expr {[$box xMin] + $along}]
        set x [expr {min(max($x, [$box xMin] + $half), [$box xMax] - $half)}]
        # on the manufacturing grid (0.005 um): DRC flagged the pins off it
        set x [expr {round($x / 10.0) * 10}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $::top_layer [expr {$x - $half}] [$box yMin] \
          [expr {$x + $half}] [$box yMax]
        $pin setPlacementStatus FIRM
        break
      }
      set along [expr {$along - $length}]
    }
  }
  puts "supply_pins: $net_name fed at [llength [$bterm getBPins]] taps, y [expr {$top_y / double($::dbu)}] um"
}

add_taps VDD
add_taps VSS
add_taps VDD_UP
