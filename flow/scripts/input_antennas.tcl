# Antenna diodes at the inputs
# The level's abstract carries no antenna values, so at the level above a wire
# that ends on one of its input pins goes unchecked. Each gate behind an input
# port gets a diode beside it before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [odb::dbInst_create $block $diode "input_antenna_$count"]
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
}
utl::info FLW 50 "$count antenna diodes at input gates"

global_connect
detailed_placement
check_placement -verbose
