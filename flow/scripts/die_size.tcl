# Die of a level from its synthesized netlist
# The cells, each flop counted as its scan twin and with REPAIR_ALLOWANCE percent
# more for the buffers that placement adds, fill CELL_UTILIZATION of the core less
# the macros' footprints. The core's width is the one at which four such dies in
# a row, with the top's channels, strips and margins, make a die of DIE_ASPECT
# to 1; its height is then a whole number of rows that holds the core's area.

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

set row $::env(ROW_HEIGHT)
set site $::env(SITE_WIDTH)
set margin_x [expr {$::env(PART_MARGIN_SITES) * $site}]
set margin_y [expr {$::env(PART_MARGIN_ROWS) * $row}]
set placed_area [expr {$cell_area * (1 + $::env(REPAIR_ALLOWANCE) / 100.0)}]
set core_area [expr {$placed_area / ($::env(CELL_UTILIZATION) / 100.0) + $macro_area}]

# Outline
# With the partition's core w by h, its die is w + 2 margin_x by h + 2 margin_y,
# and the top's die is 4 such widths, 3 channels and 2 edge margins wide and one
# such height, the strips and 2 edge margins high. Equal to the aspect, this
# gives h = 4 w / aspect + offset, and w h = core_area a quadratic in w.
set aspect $::env(DIE_ASPECT)
set strips [expr {($::env(TOP_NORTH_ROWS) + $::env(TOP_SOUTH_ROWS)) * $row}]
set edge $::env(TOP_EDGE_MARGIN)
set top_width_extra [expr {8 * $margin_x + 3 * $::env(TOP_CHANNEL) + 2 * $edge}]
set offset [expr {$top_width_extra / $aspect - $strips - 2 * $edge - 2 * $margin_y}]
set slope [expr {4.0 / $aspect}]
set core_width [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]
set core_width [expr {round($core_width / $site) * $site}]
set rows [expr {int(ceil($core_area / $core_width / $row))}]
set core_top [expr {$margin_y + $rows * $row}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_top + $margin_y}]
set top_width [expr {4 * $die_width + $top_width_extra - 8 * $margin_x}]
set top_height [expr {$die_height + $strips + 2 * $edge}]

set channel [open $::env(DIE_FILE) w]
puts $channel [format "# cells %.0f um2 with scan twins, %.0f um2 placed, macros %.0f um2, core %.0f um2, %d rows" \
  $cell_area $placed_area $macro_area $core_area $rows]
puts $channel [format "# top from this outline: %.2f by %.2f um, %.2f to 1" \
  $top_width $top_height [expr {$top_width / $top_height}]]
puts $channel [format "DIE_AREA='0 0 %.2f %.2f'" $die_width $die_height]
puts $channel [format "CORE_AREA='%.2f %.2f %.2f %.2f'" $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
puts $channel "export DIE_AREA CORE_AREA"
close $channel
