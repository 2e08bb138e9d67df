# Die of a level from its synthesized netlist
# The cells, each flop counted as its scan twin and with REPAIR_ALLOWANCE percent
# more for the buffers that placement adds, fill CELL_UTILIZATION of the core less
# the macros' footprints. The core is CORE_WIDTH wide and a whole number of rows
# high, with a margin of a few sites and rows to the die.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_NETLIST)
link_design $::env(DESIGN_NAME)
source [file join [file dirname [info script]] scan_twins.tcl]

set db [ord::get_db]
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set row 3.78
set margin_x 9.6
set margin_y [expr {3 * $row}]
set core_width $::env(CORE_WIDTH)
set placed_area [expr {$cell_area * (1 + $::env(REPAIR_ALLOWANCE) / 100.0)}]
set core_area [expr {$placed_area / ($::env(CELL_UTILIZATION) / 100.0) + $macro_area}]
set rows [expr {int(ceil($core_area / $core_width / $row))}]
set core_top [expr {$margin_y + $rows * $row}]

set channel [open $::env(DIE_FILE) w]
puts $channel [format "# cells %.0f um2 with scan twins, %.0f um2 placed, macros %.0f um2, core %.0f um2, %d rows" \
  $cell_area $placed_area $macro_area $core_area $rows]
puts $channel [format "DIE_AREA='0 0 %.2f %.2f'" [expr {$core_width + 2 * $margin_x}] [expr {$core_top + $margin_y}]]
puts $channel [format "CORE_AREA='%.2f %.2f %.2f %.2f'" $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
puts $channel "export DIE_AREA CORE_AREA"
close $channel
