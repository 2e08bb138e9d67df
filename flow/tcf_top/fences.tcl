# Fences of the top's units
#
# Each unit gets a region that holds all its cells, sized so that they fill
# TOP_FENCE_UTILIZATION percent of it once placement has added
# TOP_REPAIR_ALLOWANCE percent to them. A unit's cells are found by name: its
# registers and the cells that the RTL instantiates keep the unit's instance
# path, and so does every cell of the merge and of the clock and reset unit,
# which synthesis keeps as modules. Synthesis flattens the rest, so a gate joins
# a unit when registers of that unit alone read it, directly or through other
# such gates.
#
# The regions are inclusive. The layout tool still places every new buffer
# outside all fences, so the fences leave rows free for them (below).

global fence_units fence_members fence_boxes

# Units by instance name
# The four isolation registers of the sequencer go with the clamps of their
# partition's north pins: bits 0 and 1 with u_part2's, bits 2 and 3 with
# u_part3's. Bits 1 and 3 enable the clamps of the sample pins in the south
# strip, but a register there needs its clock across the row of partitions: in
# the south strip, the clock tree's branch to it ran 1,100 um through a channel
# and clocked 83 registers of its tap 0.8 ns late with it. Their enable nets
# take the channel instead (antennas.tcl).
proc fence_unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_power\.live_copy\[([0-3])\]} $name -> bit]} {
    return [lindex {north2 north2 north3 north3} $bit]
  }
  if {[regexp {^g_upper\[([23])\]\.u_iso\.(g_bank_smp_data|u_bank_smp_valid)} $name -> p]} {
    return south$p
  }
  if {[regexp {^g_upper\[([23])\]\.u_iso\.} $name -> p]} {
    return north$p
  }
  if {[regexp {^u_slice([0-3])\.} $name -> p]} {
    return slice$p
  }
  if {[regexp {^u_clocks\.(u_cfg_gate|u_cfg_sync|divider|cfg_phase)} $name]} {
    return axi
  }
  foreach {prefix unit} {u_merge. merge u_timebase. merge u_clocks. merge u_axi. axi u_power. power} {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return ""
}

set fence_units {axi slice0 slice1 merge north2 slice2 north3 slice3 power south2 south3}
set fence_members [dict create]
foreach unit $fence_units {
  dict set fence_members $unit {}
}

set seeds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [fence_unit_of [$inst getName]]
  if {$unit ne ""} {
    dict set seeds $inst $unit
  }
}

# The configuration clock gate and divider, the configuration reset's
# synchronizer and cfg_phase stand with the AXI slave at the west end, the only
# unit that the gated clock reaches. The gated tree then stays short, and its
# registers are clocked with the rest rather than 1.5 ns later behind a 2.5 mm
# tree from the middle of the die. The gates of the clock unit that feed only
# these (the divider's inverter, the gate's test enable and the reset selects
# behind them) go with them.
set moved 1
while {$moved} {
  set moved 0
  dict for {inst unit} $seeds {
    if {$unit ne "merge" || ![string match "u_clocks._*" [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    set sinks 0
    set axi_only 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        incr sinks
        set reader [$sink getInst]
        if {![dict exists $seeds $reader] || [dict get $seeds $reader] ne "axi"} {
          set axi_only 0
        }
      }
    }
    if {$sinks > 0 && $axi_only} {
      dict set seeds $inst axi
      set moved 1
    }
  }
}
dict for {inst unit} $seeds {
  dict lappend fence_members $unit $inst
}

# Gates behind the registers
# Walk back from every register's inputs through unnamed gates. A gate reached
# from one unit only is a candidate; candidates whose outputs reach anything but
# their unit's cells are then dropped until none is left.
proc fence_is_register {inst} {
  return [[$inst getMaster] isSequential]
}

set reached [dict create]
dict for {inst unit} $seeds {
  if {![fence_is_register $inst]} {
    continue
  }
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $seeds $gate] || [[$gate getMaster] isBlock] || [fence_is_register $gate]} {
          continue
        }
        if {[dict exists $reached $gate]} {
          set units [dict get $reached $gate]
          if {$unit ni $units} {
            dict set reached $gate [concat $units $unit]
          }
          continue
        }
        dict set reached $gate [list $unit]
        lappend queue $gate
      }
    }
  }
}

set candidates [dict create]
dict for {gate units} $reached {
  if {[llength $units] == 1} {
    dict set candidates $gate [lindex $units 0]
  }
}

set changed 1
while {$changed} {
  set changed 0
  dict for {gate unit} $candidates {
    set keep 1
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set keep 0
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set reader [$sink getInst]
        if {[dict exists $seeds $reader]} {
          set keep [expr {$keep && [dict get $seeds $reader] eq $unit}]
        } elseif {[dict exists $candidates $reader]} {
          set keep [expr {$keep && [dict get $candidates $reader] eq $unit}]
        } else {
          set keep 0
        }
      }
    }
    if {!$keep} {
      dict unset candidates $gate
      set changed 1
    }
  }
}
dict for {gate unit} $candidates {
  dict lappend fence_members $unit $gate
}

# Unit areas
proc fence_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Geometry
# The north strip runs from the partitions' keep-out to the core's top; the
# south strip from the core's bottom to the partitions' keep-out. Each pin
# cluster is the span of a partition's pins other than the samples.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc snap_x {x} {
  return [expr {round(($x - $::fence_core_llx) / $::fence_site) * $::fence_site + $::fence_core_llx}]
}
set ::fence_core_llx $core_llx
set ::fence_site $site_width

# The top TOP_REPEATER_ROWS rows of the north strip stay out of every fence:
# repair places its buffers outside the fences, the buffers of the units' own
# nets included, and this band keeps them close to the units they serve.
# The bottom TOP_PIN_ROWS rows of the strip are kept clear of global placement,
# so that the wires from the partitions' pin clusters can leave them: global
# routing overflowed above the clusters of u_part1 and u_part2, which stand side
# by side. The blockage is soft, so the antenna diodes at the pins and a few
# repair buffers may still be legalized into it.
set pin_band_lo [expr {$core_lly + ceil(($part_ury + $keepout - $core_lly) / $row_height) * $row_height}]
set north_lo [expr {$pin_band_lo + $::env(TOP_PIN_ROWS) * $row_height}]
set band [odb::dbBlockage_create $block [expr {round($core_llx * $dbu)}] [expr {round($pin_band_lo * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($north_lo * $dbu)}]]
$band setSoft
set north_hi [expr {$core_ury - $::env(TOP_REPEATER_ROWS) * $row_height}]
set north_h [expr {$north_hi - $north_lo}]
set south_lo $core_lly
set south_hi [expr {$core_lly + floor(($part_lly - $keepout - $core_lly) / $row_height) * $row_height}]
set south_h [expr {$south_hi - $south_lo}]

set clusters [dict create]
set sample_spans [dict create]
foreach inst $partitions {
  set p [string index [$inst getName] end]
  set north_xs {}
  set south_xs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[string match "smp_*" [$mterm getName]]} {
      lappend south_xs [um [$box xMin]] [um [$box xMax]]
    } else {
      lappend north_xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  set north_xs [lsort -real $north_xs]
  set south_xs [lsort -real $south_xs]
  dict set clusters $p [list [lindex $north_xs 0] [lindex $north_xs end]]
  dict set sample_spans $p [list [lindex $south_xs 0] [lindex $south_xs end]]
}

set target [expr {$::env(TOP_FENCE_UTILIZATION) / (100.0 + $::env(TOP_REPAIR_ALLOWANCE))}]
# The clamps' fences are sized for TOP_CLAMP_FENCE_UTILIZATION instead. Cells
# added later join the fence they stand in: the antenna diode beside each
# clamp that a partition drives, and the buffers that repair puts on the sample
# and head nets among the clamps. At 54% these filled the fences to 98 to 109%,
# which legalization could not place.
set clamp_target [expr {$::env(TOP_CLAMP_FENCE_UTILIZATION) / 100.0}]
# Every TOP_FENCE_FREE_ROW-th row of a fence, counted from the bottom of its
# strip, is left out of it. Repair places new buffers outside every fence, and
# these rows give the buffers of a unit's own nets room within a few microns of
# where they are needed. Widths are sized on the rows that remain.
proc fence_rows {height} {
  set rows [expr {int(round($height / $::fence_row))}]
  return [expr {$rows - $rows / $::env(TOP_FENCE_FREE_ROW)}]
}
proc stripes {x1 y1 x2 y2 base} {
  set boxes {}
  set from $y1
  for {set y $y1} {$y < $y2 - 0.001} {set y [expr {$y + $::fence_row}]} {
    set row [expr {int(round(($y - $base) / $::fence_row))}]
    if {($row + 1) % $::env(TOP_FENCE_FREE_ROW) == 0} {
      if {$y > $from + 0.001} {
        lappend boxes [list $x1 $from $x2 $y]
      }
      set from [expr {$y + $::fence_row}]
    }
  }
  if {$y2 > $from + 0.001} {
    lappend boxes [list $x1 $from $x2 $y2]
  }
  return $boxes
}
set ::fence_row $row_height

# at least two of the unit's widest cells side by side
proc fence_width {unit height} {
  set height [expr {[fence_rows $height] * $::fence_row}]
  set area [fence_area [dict get $::fence_members $unit]]
  set widest 0.0
  foreach inst [dict get $::fence_members $unit] {
    set widest [expr {max($widest, [um [[$inst getMaster] getWidth]])}]
  }
  set width [expr {max($area / $::fence_target / $height, 2 * $widest)}]
  return [expr {ceil($width / $::fence_site) * $::fence_site}]
}
set ::fence_target $target
foreach unit $fence_units {
  if {[llength [dict get $fence_members $unit]] == 0} {
    error "fences: no cell belongs to $unit"
  }
}

# Boxes, west to east along the north strip
# The AXI slave holds the west end. Slice 0 stands over its cluster. The merge,
# with the time base and the clocks, stands over the clusters of u_part1 and
# u_part2, which meet at the middle of the die. The north clamps of u_part2
# take the bottom rows of the strip right over that partition's cluster, a
# notch in the merge's fence, so that the heads pass their clamps on the way
# up. Slice 2 follows east of the merge and slice 1 stands west of it. The clamps and slice of u_part3 follow at its cluster, and the
# sequencer goes east of slice 3, towards the rail_good pin.
set fence_boxes [dict create]
set fence_notches [dict create]
proc put_box {unit x1 y1 y2} {
  set x1 [snap_x $x1]
  set x2 [expr {$x1 + [fence_width $unit [expr {$y2 - $y1}]]}]
  dict set ::fence_boxes $unit [list $x1 $y1 $x2 $y2]
  return $x2
}
proc box_edge {unit side} {
  lassign [dict get $::fence_boxes $unit] x1 y1 x2 y2
  return [expr {$side eq "west" ? $x1 : $x2}]
}
proc cluster_centre {p} {
  lassign [dict get $::fence_clusters $p] x1 x2
  return [expr {($x1 + $x2) / 2.0}]
}
set ::fence_clusters $clusters

put_box axi $core_llx $north_lo $north_hi
set x [expr {[cluster_centre 0] - [fence_width slice0 $north_h] / 2.0}]
put_box slice0 [expr {max($x, [box_edge axi east])}] $north_lo $north_hi

# clamps of u_part2: the cluster's width, as many rows as they need
lassign [dict get $clusters 2] x1 x2
set x1 [snap_x $x1]
set x2 [expr {[snap_x $x2] + $site_width}]
set need [expr {int(ceil([fence_area [dict get $fence_members north2]] / $clamp_target / ($x2 - $x1) / $row_height))}]
set rows $need
while {[fence_rows [expr {$rows * $row_height}]] < $need} {
  incr rows
}
set notch [list $x1 $north_lo $x2 [expr {$north_lo + $rows * $row_height}]]
dict set fence_boxes north2 $notch

# merge, widened by the notch it leaves to the clamps, and centred between the
# clusters of u_part0 and u_part3, so that the heads and pops of the two outer
# partitions, the longest wires of the loop, run equally far. Slice 2's
# configuration bus then runs under the merge's east part (about 400 long
# wires at the worst cut); ending the merge at the notch instead kept the cut
# at 308 but left the loop 1.0 ns short at placement.
set notch_area [expr {($x2 - $x1) * [fence_rows [expr {$rows * $row_height}]]}]
set merge_w [expr {[fence_width merge $north_h] + ceil($notch_area / [fence_rows $north_h] / $site_width) * $site_width}]
set merge_x1 [snap_x [expr {([cluster_centre 0] + [cluster_centre 3]) / 2.0 - $merge_w / 2.0}]]
set merge_x1 [expr {min(max($merge_x1, $x2 - $merge_w), $x1)}]
set merge_x2 [expr {$merge_x1 + $merge_w}]
dict set fence_boxes merge [list $merge_x1 $north_lo $merge_x2 $north_hi]
dict set fence_notches merge $notch
if {$x1 < $merge_x1 || $x2 > $merge_x2} {
  error "fences: the clamps of u_part2 are wider than the merge's fence"
}

put_box slice1 [expr {[box_edge merge west] - [fence_width slice1 $north_h]}] $north_lo $north_hi
put_box slice2 [box_edge merge east] $north_lo $north_hi

set ::fence_target $clamp_target
set x [expr {[cluster_centre 3] - [fence_width north3 $north_h] / 2.0}]
put_box north3 [expr {max($x, [box_edge slice2 east])}] $north_lo $north_hi
set ::fence_target $target
put_box slice3 [box_edge north3 east] $north_lo $north_hi
put_box power [box_edge slice3 east] $north_lo $north_hi

# South strip: the input clamps of each upper partition under its sample pins
set ::fence_target $clamp_target
foreach p {2 3} {
  lassign [dict get $sample_spans $p] x1 x2
  put_box south$p [expr {($x1 + $x2) / 2.0 - [fence_width south$p $south_h] / 2.0}] $south_lo $south_hi
}
set ::fence_target $target

# Regions and groups
set north_area 0.0
set fenced_cells 0.0
set fenced_area 0.0
foreach unit $fence_units {
  lassign [dict get $fence_boxes $unit] x1 y1 x2 y2
  if {$x1 < $core_llx || $x2 > $core_urx} {
    error "fences: $unit ([format %.1f-%.1f $x1 $x2] um) leaves the core"
  }
  foreach other $fence_units {
    lassign [dict get $fence_boxes $other] ox1 oy1 ox2 oy2
    if {([dict exists $fence_notches $unit] && [dict get $fence_notches $unit] eq [list $ox1 $oy1 $ox2 $oy2])
        || ([dict exists $fence_notches $other] && [dict get $fence_notches $other] eq [list $x1 $y1 $x2 $y2])} {
      continue
    }
    if {[lsearch $fence_units $other] < [lsearch $fence_units $unit]
        && $x1 < $ox2 - 0.001 && $ox1 < $x2 - 0.001 && $y1 < $oy2 - 0.001 && $oy1 < $y2 - 0.001} {
      error "fences: $unit overlaps $other"
    }
  }
  set region [odb::dbRegion_create $block fence_$unit]
  $region setRegionType INCLUSIVE
  # a notch at the bottom leaves boxes west of it, over it and east of it
  set boxes [list [list $x1 $y1 $x2 $y2]]
  if {[dict exists $fence_notches $unit]} {
    lassign [dict get $fence_notches $unit] nx1 ny1 nx2 ny2
    set boxes [list [list $x1 $y1 $nx1 $y2] [list $nx1 $ny2 $nx2 $y2] [list $nx2 $y1 $x2 $y2]]
  }
  set base [expr {$y1 >= $north_lo - 0.001 ? $north_lo : $south_lo}]
  set box_area 0.0
  foreach box [concat {*}[lmap box $boxes {stripes {*}$box $base}]] {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 - $bx1 < 0.001} {
      continue
    }
    set box_area [expr {$box_area + ($bx2 - $bx1) * ($by2 - $by1)}]
    odb::dbBox_create $region [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] \
      [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region fence_$unit]
  foreach inst [dict get $fence_members $unit] {
    $group addInst $inst
  }
  set area [fence_area [dict get $fence_members $unit]]
  set fenced_cells [expr {$fenced_cells + $area}]
  set fenced_area [expr {$fenced_area + $box_area}]
  puts [format "fences: %-7s %5d cells %8.0f um2 in %7.1f-%7.1f by %6.1f-%6.1f um, %.1f%%" \
    $unit [llength [dict get $fence_members $unit]] $area $x1 $x2 $y1 $y2 [expr {100.0 * $area / $box_area}]]
}
puts [format "fences: %.0f um2 of cells in %.0f um2 of fences, %.1f%%; fences %.1f um high in the north strip" \
  $fenced_cells $fenced_area [expr {100.0 * $fenced_cells / $fenced_area}] $north_h]
