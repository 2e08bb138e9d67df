# Floorplan and scan rules of a placed level (tcf_part or tcf_top)
#
#   CHECK_DB=placed.odb [settings], run in the layout tool (make check LEVEL=...)
#
# The flow's settings come from the environment as the level's config.mk
# exports them (MAX_ROUTING_LAYER, and TOP_* for the top). Every rule prints
# PASS or FAIL with its figure; any FAIL, or a rule that cannot be judged,
# ends the run with an error.

set failures 0
proc verdict {ok rule text} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 settings "$name is not set"
    return ""
  }
  return $::env($name)
}

if {![info exists env(CHECK_DB)] || ![file exists $env(CHECK_DB)]} {
  error "check_floorplan: CHECK_DB names no database"
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set level [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $level from $env(CHECK_DB)"

proc um {value} {
  return [expr {$value / $::dbu}]
}
proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}
proc centre_y {box} {
  return [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Cells and macros
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced unplaced instances of [llength [$block getInsts]]"
if {[llength $cells] == 0} {
  verdict 0 placed "no standard cells"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc is_filler {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
                || [string match "*fill*" [$master getName]]
                || [string match "*decap*" [$master getName]]}]
}

# Utilization
# The partition counts its cells over the core less the bank footprints. The top
# counts the cells in its north strip over the strip's area.
switch $level {
  tcf_part {
    set target 52.0
    set macro_area 0.0
    foreach inst $macros {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set area 0.0
    foreach inst $cells {
      if {![is_filler $inst]} {
        set area [expr {$area + [cell_area $inst]}]
      }
    }
    set free [expr {[um [$core getDX]] * [um [$core getDY]] - $macro_area}]
    set utilization [expr {100.0 * $area / $free}]
  }
  tcf_top {
    # The top's logic stands in fences sized for the target, with routing-only
    # stretches of the north strip between them, so the target holds over the
    # fences. The whole strip's figure follows from its height, which the
    # worst cut sets, and is given for information.
    set target 56.0
    set strip_bottom 0
    foreach inst $macros {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
    set strip_area [expr {[um [$core getDX]] * [um [expr {[$core yMax] - $strip_bottom}]]}]
    set area 0.0
    foreach inst $cells {
      if {![is_filler $inst] && [[$inst getBBox] yMin] >= $strip_bottom} {
        set area [expr {$area + [cell_area $inst]}]
      }
    }
    set fence_cells 0.0
    set fence_area 0.0
    foreach region [$block getRegions] {
      set region_area 0.0
      foreach box [$region getBoundaries] {
        set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
      }
      set members 0.0
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          set members [expr {$members + [cell_area $inst]}]
        }
      }
      set fence_cells [expr {$fence_cells + $members}]
      set fence_area [expr {$fence_area + $region_area}]
      puts [format "INFO  fence %-16s %6.1f%% of %.0f um2" [$region getName] \
              [expr {$region_area > 0 ? 100.0 * $members / $region_area : 0}] $region_area]
    }
    if {$fence_area == 0} {
      verdict 0 utilization "no fences"
      set utilization 0.0
    } else {
      set utilization [expr {100.0 * $fence_cells / $fence_area}]
    }
    puts [format "INFO  north strip            %.1f%% (%.0f um2 of cells in %.0f um2)" \
            [expr {100.0 * $area / $strip_area}] $area $strip_area]
  }
  default {
    error "check_floorplan: no rules for level $level"
  }
}
verdict [expr {abs($utilization - $target) <= 2.0}] utilization \
  [format "%.1f%% against %.0f%% (within 2 points)%s" $utilization $target \
     [expr {$level eq "tcf_top" ? " over the fences" : ""}]]

# Worst east-west cut of the north strip
# Only long east-west wires are counted: a net crosses a vertical cut when it
# has pins on both sides of it, and counts there unless the pins on one side
# all lie in one place that spans the cut, so that the wire is still inside the
# fence it leaves. A place is a fence, or the span of a partition's north pins.
# Repeaters and other cells outside the fences are no place, so a buffered long
# wire counts on every one of its pieces. Nets with a pin below the strip (the
# samples and the south clamps) are left out. The count at the worst cut is set
# against the east-west Metal3 and Metal5 tracks of the strip.
if {$level eq "tcf_top"} {
  set step [expr {round(10 * $dbu)}]

  # places: fences by their x span, partitions by the span of their north pins
  set place_span [dict create]
  foreach region [$block getRegions] {
    set xs {}
    foreach box [$region getBoundaries] {
      lappend xs [$box xMin] [$box xMax]
    }
    set xs [lsort -integer $xs]
    dict set place_span [$region getName] [list [lindex $xs 0] [lindex $xs end]]
  }
  foreach inst $macros {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] >= $strip_bottom - round(5 * $dbu)} {
        lappend xs [$box xMin] [$box xMax]
      }
    }
    if {[llength $xs] == 0} {
      verdict 0 north_cut "[$inst getName] has no pins on its north edge"
      continue
    }
    set xs [lsort -integer $xs]
    dict set place_span [$inst getName] [list [lindex $xs 0] [lindex $xs end]]
  }
  proc place_of {inst} {
    if {[[$inst getMaster] isBlock]} {
      return [$inst getName]
    }
    set region [$inst getRegion]
    if {$region eq "NULL" && [$inst getGroup] ne "NULL"} {
      set region [[$inst getGroup] getRegion]
    }
    return [expr {$region eq "NULL" ? "" : [$region getName]}]
  }
  # The place that all pins from the first to each one share, or none
  proc common_places {places} {
    set common {}
    set shared [lindex $places 0]
    foreach place $places {
      if {$place ne $shared} {
        set shared ""
      }
      lappend common $shared
    }
    return $common
  }
  proc spans {place cut} {
    if {$place eq ""} {
      return 0
    }
    lassign [dict get $::place_span $place] x1 x2
    return [expr {$cut >= $x1 && $cut <= $x2}]
  }

  set crossings [dict create]
  set sources [dict create]
  set long_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    set north 1
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$box yMax] <= $strip_bottom - round(5 * $dbu)} {
        set north 0
      }
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [place_of [$iterm getInst]]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] <= $strip_bottom} {
          set north 0
        }
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] ""]
      }
    }
    if {!$north || [llength $pins] < 2} {
      continue
    }
    set pins [lsort -integer -index 0 $pins]
    set xs [lmap pin $pins {lindex $pin 0}]
    set places [lmap pin $pins {lindex $pin 1}]
    set from_west [common_places $places]
    set from_east [lreverse [common_places [lreverse $places]]]
    set counted 0
    set west 0
    for {set cut [expr {([lindex $xs 0] / $step + 1) * $step}]} {$cut < [lindex $xs end]} {incr cut $step} {
      while {[lindex $xs $west+1] < $cut} {
        incr west
      }
      if {[spans [lindex $from_west $west] $cut] || [spans [lindex $from_east $west+1] $cut]} {
        continue
      }
      dict incr crossings $cut
      dict lappend sources $cut [$net getName]
      set counted 1
    }
    incr long_nets $counted
  }
  set worst 0
  set worst_x 0
  dict for {cut count} $crossings {
    if {$count > $worst} {
      set worst $count
      set worst_x $cut
    }
  }

  # what crosses the worst cut, by the unit or pin group that drives it
  if {$worst > 0} {
    set kinds [dict create]
    foreach name [dict get $sources $worst_x] {
      set net [$block findNet $name]
      set kind "port"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            regsub {\[.*} [[$iterm getMTerm] getName] {} pin
            set kind "[$inst getName]/$pin"
          } else {
            set kind [place_of $inst]
            if {$kind eq ""} {
              set kind "repeater or unfenced gate"
            }
          }
        }
      }
      dict incr kinds $kind
    }
    set listing {}
    dict for {kind count} $kinds {
      lappend listing [list $kind $count]
    }
    foreach item [lsort -integer -decreasing -index 1 $listing] {
      puts [format "INFO  north cut             %4d driven by %s" [lindex $item 1] [lindex $item 0]]
    }
  }

  # Metal3 and Metal5 run east-west on the tracks that the floorplan made. The
  # cut may take 70% of them, which leaves room for the router's detours.
  set strip_height [um [expr {[$core yMax] - $strip_bottom}]]
  set tracks 0
  set pitches {}
  foreach layer_name {Metal3 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
      verdict 0 north_cut "no east-west tracks on $layer_name"
      continue
    }
    set pitch [um [lindex [$grid getGridPatternY 0] 2]]
    lappend pitches $pitch
    incr tracks [expr {int($strip_height / $pitch)}]
  }
  set pitch [tcl::mathfunc::max {*}$pitches]
  set need [expr {ceil($worst / 0.7 / 2) * $pitch}]
  puts [format "INFO  north cut             %d long nets; the worst cut needs %.1f um of strip (%d rows)" \
          $long_nets $need [expr {int(ceil($need / 3.78))}]]
  verdict [expr {$worst <= 0.7 * $tracks}] north_cut \
    [format "%d long wires at x = %.0f um against %d Metal3 and Metal5 tracks in %.1f um (70%%: %d)" \
       $worst [um $worst_x] $tracks $strip_height [expr {int(0.7 * $tracks)}]]
}

# Macro orientation
# Partition: south banks MX with pins facing north, north banks R0. Top: the
# lower bank R0, the upper bank mirrored (MY) so that both pin clusters face
# the middle.
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$level eq "tcf_part"} {
    set want [expr {([$box yMin] + [$box yMax]) / 2.0 < $core_mid_y ? "MX" : "R0"}]
  } else {
    set want [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_mid_x ? "R0" : "MY"}]
  }
  verdict [expr {$orient eq $want}] orientation "[$inst getName] $orient, wants $want"
}
set want_macros [expr {$level eq "tcf_part" ? 4 : 4}]
verdict [expr {[llength $macros] == $want_macros}] macros "[llength $macros] macros, wants $want_macros"

# Keep-outs
# No cell within the keep-out of a macro's outline.
if {$level eq "tcf_top"} {
  set keepout [setting TOP_KEEPOUT]
} else {
  set keepout [lindex [setting MACRO_PLACE_HALO] 0]
}
if {$keepout ne ""} {
  set margin [expr {round($keepout * $dbu)}]
  set intruders {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
      set c [$cell getBBox]
      if {[$c xMax] > $x1 && [$c xMin] < $x2 && [$c yMax] > $y1 && [$c yMin] < $y2} {
        lappend intruders [$cell getName]
      }
    }
  }
  verdict [expr {[llength $intruders] == 0}] keepout \
    "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 4]"
}

# Pin sides
# Each port lies on its edge and within its stretch of it, given as fractions
# of the die's width.
proc pin_rule {pattern edge from to} {
  set die $::die
  set width [expr {double([$die xMax] - [$die xMin])}]
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong [$bterm getName]
      continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set fraction [expr {([$box xMin] + [$box xMax]) / 2.0 / $width}]
    set on_edge [expr {$edge eq "south" ? [$box yMin] <= [$die yMin] : [$box yMax] >= [$die yMax]}]
    if {!$on_edge || $fraction < $from || $fraction > $to} {
      lappend wrong [$bterm getName]
    }
  }
  if {$count == 0} {
    verdict 0 pins "no port matches $pattern"
    return
  }
  verdict [expr {[llength $wrong] == 0}] pins \
    "$pattern: $count on the $edge edge within [format %.2f-%.2f $from $to], [llength $wrong] off [lrange $wrong 0 3]"
}

if {$level eq "tcf_part"} {
  pin_rule smp_* south 0.35 0.65
  foreach pattern {hd_* cfg_* cap_time* ovf_pulse* clk rst_n scan_*} {
    pin_rule $pattern north 0.60 1.00
  }
} else {
  # samples under their own partition
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    set width [expr {double([$die xMax] - [$die xMin])}]
    set p [string index [$inst getName] end]
    pin_rule "smp${p}_*" south [expr {[$box xMin] / $width}] [expr {[$box xMax] / $width}]
  }
  pin_rule evt_* north 0.45 0.55
  pin_rule s_axi_* north 0.00 0.10
  pin_rule cfg_phase north 0.00 0.10
  foreach pattern {clk rst_n cfg_rst_n} {
    pin_rule $pattern north 0.40 0.60
  }
  pin_rule rail_good north 0.50 1.00
  pin_rule scan_* south 0.00 1.00
  # the test ports lie within 5% of the core's width from one of its ends
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name eq "test_mode"} {
      set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
      set fraction [expr {([centre_x $box] - [um [$core xMin]]) / [um [$core getDX]]}]
      if {$fraction > 0.05 && $fraction < 0.95} {
        verdict 0 pins "$name is not at a south end ([format %.2f $fraction])"
      }
    }
  }
}

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set want_layer [expr {$level eq "tcf_part" ? "Metal5" : "TopMetal1"}]
verdict [expr {$max_layer eq $want_layer}] layers "MAX_ROUTING_LAYER $max_layer, wants $want_layer"
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $want_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] layers "$high signal pins above $want_layer"

# Scan chains
# Counted from each scan_in port along the scan flops' SI pins to a scan_out
# port. Before stitching there are no scan flops and nothing is judged.
# Buffers and inverters on the way (port buffers and repair's) are passed through.
proc buffered_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached] && $index < 64} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reached [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "INFO  scan                   no scan flops yet, chains not judged"
} else {
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set reached ""
    while {$net ne "NULL" && $length < 100000} {
      set next "NULL"
      foreach iterm [concat {*}[lmap reach [buffered_nets $net] {$reach getITerms}]] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set q [[$iterm getInst] findITerm Q]
          set next [$q getNet]
          incr length
          break
        }
      }
      if {$next eq "NULL"} {
        foreach out [concat {*}[lmap reach [buffered_nets $net] {$reach getBTerms}]] {
          if {[string match "scan_out*" [$out getName]]} {
            set reached [$out getName]
          }
        }
        break
      }
      set net $next
    }
    if {$reached ne "" && $length > 0} {
      incr chains
    }
  }
  set want_chains [expr {$level eq "tcf_part" ? 4 : 4}]
  verdict [expr {$chains == $want_chains}] scan "$chains chains through $scan_flops scan flops, wants $want_chains"
}

if {$failures > 0} {
  error "check_floorplan: $failures rules failed"
}
puts "check_floorplan: all rules pass"
