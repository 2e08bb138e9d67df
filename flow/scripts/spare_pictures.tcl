# Layout pictures of the spare cells and the ECO's nets on the routed top
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
source $::env(SPARE_MARKS)
set block [ord::get_db_block]
set prefix $::env(PICTURE_PREFIX)

# Highlights
# The DEF escapes the brackets of bus nets, the marks do not.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [string map {\\ ""} [$net getName]] [$net getName]
}
foreach name $free_spares {
  gui::highlight_inst $name 0
}
foreach name $used_spares {
  gui::highlight_inst $name 4
}
foreach name $tie_cells {
  gui::highlight_inst $name 7
}
foreach name $eco_nets {
  if {![dict exists $net_names $name]} {
    utl::error FLW 120 "spare pictures: no net $name in $::env(STAGE_DEF)"
  }
  gui::highlight_net [dict get $net_names $name] 1
}

# Display
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# clusters that the ECO took spares from
set taken_clusters {}
foreach name $used_spares {
  lappend taken_clusters [lindex [split $name _] 1]
}

# One view: name, area in um below the die's top edge, picture width, label
# size, and options: marked circles each cluster, named names the used spares.
# Labels of neighbours that would overlap go to further rows.
proc save_view {view x0 y0 x1 width size options} {
  global cluster_boxes used_spares taken_clusters prefix die_top dbu
  gui::clear_labels
  set scale [expr {double($width) / ($x1 - $x0)}]
  set step [expr {1.5 * $size / $scale}]
  set y1 [expr {$die_top + 5 * $step}]

  # legend above the die
  set x [expr {$x0 + 10 / $scale}]
  foreach {text color} {"free spare" green "used spare" red "tie cell" blue "ECO net" yellow} {
    gui::add_label $x [expr {$die_top + 4 * $step}] $text "left center" $color $size
    set x [expr {$x + (0.8 * $size * [string length $text] + 30) / $scale}]
  }

  # clusters, the north and south bands apart
  set last_x [dict create north -1e9 south -1e9]
  set row [dict create north 0 south 0]
  foreach box [lsort -real -index 1 $cluster_boxes] {
    lassign $box cluster bx0 by0 bx1 by1
    # the extents run between cell origins, so a cell's size is added
    set centre_x [expr {($bx0 + $bx1 + 6) / 2}]
    set centre_y [expr {($by0 + $by1 + 4) / 2}]
    if {$centre_x < $x0 || $centre_x > $x1 || $centre_y < $y0} {
      continue
    }
    set band [expr {$by0 < 500 ? "south" : "north"}]
    set crowded [expr {($centre_x - [dict get $last_x $band]) * $scale < 0.6 * $size * 8}]
    dict set row $band [expr {$crowded ? ([dict get $row $band] + 1) % 3 : 0}]
    dict set last_x $band $centre_x
    set offset [expr {(1 + [dict get $row $band]) * $step}]
    set label_y [expr {$band eq "south" ? $by1 + 4 + $step + $offset : $by0 - $offset}]
    gui::add_label $centre_x $label_y $cluster "center" "white" $size
    if {"marked" in $options} {
      set color [expr {[lsearch -exact $taken_clusters $cluster] >= 0 ? "red" : "green"}]
      gui::add_label $centre_x $centre_y "\u25cb" "center" $color [expr {3 * $size}]
    }
  }

  # used spares named above the die
  if {"named" in $options} {
    set row_ends {-1e9 -1e9 -1e9}
    foreach name $used_spares {
      set box [[[ord::get_db_block] findInst $name] getBBox]
      lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
    foreach entry [lsort -real -index 1 $placed] {
      lassign $entry name x
      if {$x < $x0 || $x > $x1} {
        continue
      }
      set text [string range $name 6 end]
      set half [expr {0.5 * ($size - 2) * [string length $text] / $scale}]
      set row 0
      while {$row < 2 && [lindex $row_ends $row] > $x - $half} {
        incr row
      }
      lset row_ends $row [expr {$x + $half}]
      gui::add_label $x [expr {$die_top + (1 + $row) * $step}] $text "center" "red" [expr {$size - 2}]
    }
  }
  save_image -area [list $x0 $y0 $x1 $y1] -width $width ${prefix}_$view.png
}

save_view axi 0 1010 370 2800 16 {}
save_view power 5500 1040 5880 2400 14 named
save_view north01 510 1102 600 1600 14 named
gui::set_display_controls "Instances/StdCells/*" visible false
save_view die -40 -70 [expr {$die_right + 40}] 4800 16 marked
