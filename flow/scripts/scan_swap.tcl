# Scan flops
# Every flop becomes its scan twin, with the test enable on scan_en. Until the
# chains are stitched after global placement, each flop shifts its own output
# back in, so the shift paths are timed as short as a stitched chain's.

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] scan_twins.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 33 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} {
    continue
  }

  # The scan twin has two more pins, so it replaces the flop under the same name.
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] $name]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }

  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$flop findITerm SCD] connect [$output getNet]
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 34 "$swapped flops replaced by scan flops"
