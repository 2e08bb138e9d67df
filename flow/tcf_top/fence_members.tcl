# Cells that placement and repair have added join the fence they stand in
# New buffers belong to no group, so legalization would push them out of every
# fence. Each one that lies inside a fence becomes a member of it.

set block [ord::get_db_block]

# A member that repair has put more than 30 um outside its fence leaves it
# first. Repair places the buffers of a rebuilt net along the net's wires, and
# a buffer that had joined one fence was otherwise pulled back to that fence's
# edge, up to 5 mm from its loads. Placement leaves the fences' own cells at
# most a few microns outside them, and they stay.
proc fence_distance {inst boxes} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set cx [expr {$x + [$master getWidth] / 2}]
  set cy [expr {$y + [$master getHeight] / 2}]
  set best -1
  foreach box $boxes {
    set dx [expr {max(0, max([$box xMin] - $cx, $cx - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $cy, $cy - [$box yMax]))}]
    if {$best < 0 || $dx + $dy < $best} {
      set best [expr {$dx + $dy}]
    }
  }
  return $best
}
proc fence_inside {inst boxes} {
  return [expr {[fence_distance $inst $boxes] == 0}]
}
set far_out [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set left 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[$inst isPlaced] && ![$inst isFixed] && [fence_distance $inst $boxes] > $far_out} {
        $group removeInst $inst
        incr left
      }
    }
  }
}
utl::info FLW 37 "$left cells far outside their fence left it."

set joined 0
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 0} {
    continue
  }
  set group [lindex $groups 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || ![$inst isPlaced]
          || [$inst isFixed] || ![[$inst getMaster] isCore]} {
        continue
      }
      if {[fence_inside $inst [list $box]]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 36 "$joined added cells joined the fence they stand in."
