# Cells that placement and repair have added join the fence they stand in
# New buffers belong to no group, so legalization would push them out of every
# fence. Each one that lies inside a fence becomes a member of it.

set block [ord::get_db_block]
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
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set cx [expr {$x + [$master getWidth] / 2}]
      set cy [expr {$y + [$master getHeight] / 2}]
      if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 36 "$joined added cells joined the fence they stand in."
