# Die and core of the top from the partition's outline
# The four partitions stand in a row with TOP_CHANNEL between them, flush with
# the core's west and east edges. Below them lie TOP_SOUTH_ROWS cell rows, above
# them TOP_NORTH_ROWS rows after the partition's height rounded up to whole rows.
# The die keeps its 6:1 aspect with at least TOP_EDGE_MARGIN round the core, and
# the core is centred in it on the placement grid.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PART_LEF)

set master [[ord::get_db] findMaster tcf_part]
if {$master eq "NULL"} {
  error "die_size: no tcf_part in $::env(PART_LEF)"
}
set part_w [ord::dbu_to_microns [$master getWidth]]
set part_h [ord::dbu_to_microns [$master getHeight]]

set row 3.78
set site 0.48
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_EDGE_MARGIN)
set part_rows [expr {int(ceil($part_h / $row - 1e-6))}]
set rows [expr {$::env(TOP_SOUTH_ROWS) + $part_rows + $::env(TOP_NORTH_ROWS)}]

set core_w [expr {4 * $part_w + 3 * $channel}]
set core_h [expr {$rows * $row}]
set die_w [expr {max($core_w + 2 * $margin, 6 * ($core_h + 2 * $margin))}]
set die_w [expr {ceil($die_w / (6 * $site)) * 6 * $site}]
set die_h [expr {$die_w / 6}]
set core_x [expr {floor(($die_w - $core_w) / 2 / $site) * $site}]
set core_y [expr {floor(($die_h - $core_h) / 2 / $row) * $row}]

set channel_file [open $::env(DIE_FILE) w]
puts $channel_file [format "# partition %.2f by %.2f um (%d rows), core %d rows, north strip %d rows, south strip %d rows" \
  $part_w $part_h $part_rows $rows $::env(TOP_NORTH_ROWS) $::env(TOP_SOUTH_ROWS)]
puts $channel_file [format "DIE_AREA='0 0 %.3f %.3f'" $die_w $die_h]
puts $channel_file [format "CORE_AREA='%.3f %.3f %.3f %.3f'" $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
puts $channel_file "export DIE_AREA CORE_AREA"
close $channel_file
