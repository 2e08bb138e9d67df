# Final netlist of a routed level, with and without its physical-only cells

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Physical-only masters: fill, decap, tap and end cells and antenna diodes,
# and any other cell without a signal output. Tie cells and macros stay.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name] || [$master isBlock]} {
    continue
  }
  set drives 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG} && [$mterm getIoType] in {OUTPUT INOUT}} {
      set drives 1
    }
  }
  if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP CORE_SPACER}
      || [string match ENDCAP* [$master getType]] || !$drives} {
    dict set physical $name [$master getType]
  }
}

set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $physical $name]} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts [format "physical-only %-24s %-18s %7d instances" $name [dict get $physical $name] $count]
}

write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
