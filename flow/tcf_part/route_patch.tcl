# Metal patches on the routed partition
# Sign-off's checker reads a Metal2 notch of 0.1 um between the enclosure of a
# pin's Via1 and the net's own wire beside it, which the router's checker
# passes. Each patch fills such a notch with the net's own metal. A patch whose
# net or wire is not where it was found stops the stage, so that a changed
# layout is looked at again.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# net, layer, point on its wire (dbu), rectangle about the point (dbu); the
# current layout needs none
set patches {}

foreach {name layer point rect} $patches {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 85 "route patch: no routed net $name"
  }
  set found 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
        && [$shape xMin] <= [lindex $point 0] && [$shape xMax] >= [lindex $point 0]
        && [$shape yMin] <= [lindex $point 1] && [$shape yMax] >= [lindex $point 1]} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 86 "route patch: $name has no $layer wire at $point"
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint {*}$point
  $encoder addRect {*}$rect
  $encoder end
  utl::info FLW 87 "route patch: $name on $layer at $point"
}
write_db $::env(STAGE_DB)
