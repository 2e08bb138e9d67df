# Spare cells, after global placement
# Each cluster of SPARE_SITES is placed in two rows round its site and
# legalized with the rest. Inputs are tied low through tie cells of eight
# loads at most (the cells' fanout limit), the flops' resets high. Outputs
# stay open. The gates are dont_touch so that repair and buffer removal leave
# them. The flops are not: the tree builder must connect their clocks. They
# hang on the level's clk net, ahead of any clock gate, and take scan_en like
# every flop, so the scan stitch that follows puts them into the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source $::env(SPARE_SITES)

# Cells of a cluster: name stem, cell, count
set spare_gates {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  aoi21 sg13g2_a21oi_1 1
  buf sg13g2_buf_2 1
}
set spare_flops {
  flop sg13g2_sdfrbpq_1 2
}
set tie_loads 8

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 80 "spares: clk or scan_en has no net"
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 81 "spares: no cell $name"
  }
  return $master
}

# Tie nets of a cluster, a new tie cell every tie_loads pins; the caller's
# ties and cells lists are kept up to date
proc tie_pin {block cluster level iterm tie_loads} {
  upvar 1 spare_ties ties spare_cells cells
  set key "$cluster.$level"
  if {![dict exists $ties $key] || [dict get $ties $key loads] >= $tie_loads} {
    set index [expr {[dict exists $ties $key] ? [dict get $ties $key index] + 1 : 0}]
    set cell [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    set name "spare_${cluster}_tie${level}$index"
    set tie [odb::dbInst_create $block [spare_master $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $pin] connect $net
    lappend cells $tie
    dict set ties $key [dict create net $net loads 0 index $index]
  }
  $iterm connect [dict get $ties $key net]
  dict set ties $key loads [expr {[dict get $ties $key loads] + 1}]
}

set spare_ties [dict create]
set untouched {}
set spare_count 0
set flop_count 0
foreach {cluster x y kind} $spare_sites {
  set spare_cells {}
  set mix $spare_gates
  if {$kind eq "full"} {
    set mix [concat $spare_flops $spare_gates]
  } elseif {$kind ne "gates"} {
    utl::error FLW 82 "spares: cluster $cluster has unknown kind $kind"
  }

  foreach {stem cell count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [spare_master $cell] "spare_${cluster}_$stem$k"]
      lappend spare_cells $inst
      if {$stem eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        tie_pin $block $cluster high [$inst findITerm RESET_B] $tie_loads
        tie_pin $block $cluster low [$inst findITerm D] $tie_loads
        tie_pin $block $cluster low [$inst findITerm SCD] $tie_loads
        [$inst findITerm Q] connect [odb::dbNet_create $block "spare_${cluster}_$stem${k}_q"]
        incr flop_count
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          tie_pin $block $cluster low $iterm $tie_loads
        }
      }
    }
  }

  # Two rows from the site eastward, flops and ties in the lower one; the
  # detailed placer legalizes them with their neighbours
  set row_y [expr {round($y * $dbu / $row_height) * $row_height}]
  set lower [expr {round($x * $dbu)}]
  set upper $lower
  foreach inst $spare_cells {
    set cell [[$inst getMaster] getName]
    if {[string match "*dfrb*" $cell] || [string match "*tie*" $cell]} {
      $inst setLocation $lower $row_y
      set lower [expr {$lower + [[$inst getMaster] getWidth]}]
    } else {
      $inst setLocation $upper [expr {$row_y + $row_height}]
      set upper [expr {$upper + [[$inst getMaster] getWidth]}]
    }
    $inst setPlacementStatus PLACED
    if {![string match "*dfrb*" [[$inst getMaster] getName]]} {
      lappend untouched $inst
    }
  }
  incr spare_count [llength $spare_cells]
}

# A dont_touch net takes no new pin, so the gates, ties and tie nets are
# marked once everything is connected
foreach inst $untouched {
  $inst setDoNotTouch 1
}
dict for {key tie} $spare_ties {
  [dict get $tie net] setDoNotTouch 1
}
global_connect
utl::info FLW 83 "[expr {[llength $spare_sites] / 4}] spare clusters, $spare_count cells, $flop_count flops"
