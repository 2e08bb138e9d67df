# Partition pins
# Samples enter in the gap between the south banks; everything else sits in one
# cluster at the east end of the north edge, which faces the top's merge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left  [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top   [ord::dbu_to_microns [$die yMax]]

# Pins alternate between Metal2 and Metal4, ordered by bit from west to east.
# The outline leaves the sample gap and the cluster about 290 um wide, so the
# pins stand two tracks apart (0.96 um), each layer's four tracks apart, which
# spreads the wires that leave them on both levels.
proc place_pin_row {names x_start y step} {
  set x $x_start
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.20 1.00} -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set step 0.96

# Samples, centred on the die where the south banks leave their gap
set samples [concat [bus smp_data 64] smp_valid [lrange [bus smp_data 128] 64 end]]
set die_middle [expr {($die_left + $die_right) / 2}]
set x [expr {round(($die_middle - [llength $samples] * $step / 2) / $step) * $step}]
place_pin_row $samples $x 0 $step

# North cluster, west to east: configuration, clock and test, status, head
set north [concat \
  [bus cfg_skew 128] [bus cfg_enable 16] [bus cfg_window 8] [bus cap_time 21] \
  scan_en [bus scan_in 4] [bus scan_out 4] rst_n clk \
  [bus ovf_pulse 16] \
  hd_pop hd_active hd_old hd_valid [bus hd_wm 24] [bus hd_data 38]]
set east_margin 10.0
set x [expr {round(($die_right - $east_margin - [llength $north] * $step) / $step) * $step}]
place_pin_row $north $x $die_top $step
