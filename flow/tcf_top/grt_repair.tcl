# Repeaters back beside their nets, after the global route's repair
#
# Legalization keeps each fence's members inside their fence, and a repeater
# that repair added inside a fence joins it (fence_members.tcl). After the
# global route stage's repair, a repeater can stand in its fence far from every
# pin of its nets: rebuffer4589 stood at x = 5,358 um in the fence where
# placement's repair had added it, driving loads at 2,833 um, and the
# configuration write data to u_slice3 missed setup by 0.6 ns at the slow
# corner. Each repeater that repair added and that stands more than
# REPEATER_REACH um outside the box of its driver and loads moves to the median
# of those pins, leaves its fence, and joins the fence that it then stands in.
# The moved nets are routed again, and setup is repaired once more on the
# global routes, with the fences' members far outside them released before
# legalization. Antenna repair with its margin follows (antenna_margin.tcl).
#
# The flow sources this file inside a procedure: shared names are global.
global block dbu reach
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(REPEATER_REACH) * $dbu)}]

# Centres of a net's pins, instance terminals and ports, but those of one instance
proc net_points {net skip_inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip_inst} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc far_repeaters {} {
  set far {}
  foreach inst [$::block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set points [concat [net_points [lindex $inputs 0] $inst] [net_points [lindex $outputs 0] $inst]]
    if {[llength $points] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set distance [expr {max(0, max($x1 - $cx, $cx - $x2)) + max(0, max($y1 - $cy, $cy - $y2))}]
    if {$distance > $::reach} {
      lappend far [list $inst $distance [median $xs] [median $ys]]
    }
  }
  return $far
}

set far [far_repeaters]
set worst 0
global_route -start_incremental
foreach entry $far {
  lassign $entry inst distance x y
  set worst [expr {max($worst, $distance)}]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
utl::info FLW 70 [format "%d repeaters moved to the median of their pins, the farthest %.1f um outside their pins' box" \
  [llength $far] [expr {$worst / double($dbu)}]]
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] fence_members.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters.rpt

# Setup repair on the routes of the moved nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] fence_members.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeater_repair.rpt
estimate_parasitics -global_routing
set left [llength [far_repeaters]]
utl::info FLW 71 "$left repeaters stand more than [expr {$reach / double($dbu)}] um outside their pins' box after the repair."

source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] .. scripts antenna_margin.tcl]
