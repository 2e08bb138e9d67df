# Bank placement
# Banks 0 and 1 lie along the south edge, mirrored so that their pins face north,
# with the sample gap between them. Banks 2 and 3 lie along the north edge with
# their pins facing south, pushed west to leave the east end to the pin cluster.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
      utl::error FLW 31 "no bank index in [$inst getName]"
    }
    dict set banks $index $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 32 "expected banks 0 to 3, found [dict keys $banks]"
}

# place_macro aligns each bank's pins to the routing tracks, which can move it by
# up to a track, so the banks keep a spacing of 2 um between them and the core edge.
set spacing 2.0
set master [[dict get $banks 0] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

place_macro -macro_name [[dict get $banks 0] getName] -orientation MX \
  -location [list [expr {$core_left + $spacing}] [expr {$core_bottom + $spacing}]]
place_macro -macro_name [[dict get $banks 1] getName] -orientation MX \
  -location [list [expr {$core_right - $spacing - $width}] [expr {$core_bottom + $spacing}]]
place_macro -macro_name [[dict get $banks 2] getName] -orientation R0 \
  -location [list [expr {$core_left + $spacing}] [expr {$core_top - $spacing - $height}]]
place_macro -macro_name [[dict get $banks 3] getName] -orientation R0 \
  -location [list [expr {$core_left + 2 * $spacing + $width}] [expr {$core_top - $spacing - $height}]]

# Halos
# No cell stands within 10 um of a bank, which leaves the router room to reach
# the 372 pins along the bank's inner edge.
set halo [ord::microns_to_dbu 10.0]
dict for {index inst} $banks {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
