# Power grid of the top: VDD and VSS across the die, VDD_UP over the upper bank

# Supplies
# The upper bank's partitions take VDD_UP on their VDD pins. A pin joins the net
# of the first rule that names it, so that rule comes first.
add_global_connection -net VDD_UP -inst_pattern {^u_part[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_UP

# Strap pitch
# One VDD and VSS pair of TopMetal2 straps lies over each strip, and the pairs
# between them are evenly spaced over the partitions. A VDD_UP strap runs
# halfway between two pairs. Offsets count to a strap's centre line. The straps
# of a pair are 6 um wide and 5 um apart: the kit's layout rules (section
# TopMetal2, rule TM2.bR) ask 5 um beside a line wider than 5 um where the two
# run side by side for more than 50 um (rules/topmetal2_wide.drc).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set south_centre [expr {$core_lly + $::env(TOP_SOUTH_ROWS) * $row_height / 2}]
set north_centre [expr {$core_ury - $::env(TOP_NORTH_ROWS) * $row_height / 2}]
set strap_width 6.0
set strap_space 5.0
set pair_count 13
set strap_pitch [expr {round(($north_centre - $south_centre) / $pair_count * 100) / 100.0}]
set pair_offset [expr {round(($south_centre - ($strap_width + $strap_space) / 2 - $core_lly) * 100) / 100.0}]
set up_offset [expr {round(($south_centre + $strap_pitch / 2 - $core_lly) * 100) / 100.0}]

# Cell rows, strips and straps
# The VDD_UP straps cross the whole core here and are cut back to the upper
# bank once the grid is built, since pdngen draws a strap set over its grid's
# whole area.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_space \
  -pitch $strap_pitch -offset $pair_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $up_offset -nets {VDD_UP}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 supply pins meet the straps above them.
define_pdn_grid -name partitions -macro -cells tcf_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
