# Clock trunk of the top, built before the tree
#
# The tree builder, left to the whole clock, clocked the top's registers over
# 2.4 ns (slow corner): 4.3 ns at the west end and up to 6.7 ns at the east
# end, so that hundreds of paths missed hold. The top's registers lie in a strip
# 6.6 mm long and 87 um high, and the partitions' clock pins want their clock
# about 1.35 ns before the registers (the insertion delay of the partition's
# view). So the top draws its own trunk:
#
# - a root buffer under the clk port, at the middle of the north edge;
# - for the registers, a binary tree of repeater chains along the band of rows
#   at the top of the north strip, three levels deep, ending in eight taps at
#   the centres of eight equal spans of the strip. Every way from the root to a
#   tap has the same number of buffers and the same length of wire. Each
#   register (and the configuration clock gate's branch, below) is hung on the
#   tap of its span, and the tree builder then builds a local tree on each tap
#   net (clock_tree_synthesis -clk_nets);
# - for the partitions and the clock gates, branches of their own that leave
#   the root ahead of the register trunk, so that they arrive early. After the
#   tree, delay buffers at their pins bring each to its target (cts_repair.tcl).
#
# The bank's clock gate moves from the sequencer's fence to the root, so that
# the upper partitions' branches start early; its enable comes from a register
# of the sequencer, its test enable from a port.
#
# The flow sources this file inside a procedure: shared names are global.

global block dbu trunk_master trunk_step trunk_y trunk_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step $::env(TOP_TRUNK_STEP)
set trunk_cells 0
if {$trunk_master eq "NULL"} {
  error "clock_trunk: no sg13g2_buf_16"
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
# second row from the top of the core, inside the band that the fences leave
# free (TOP_REPEATER_ROWS)
set trunk_y [expr {$core_ury - 2 * $row_height}]

source [file join [file dirname [info script]] trunks.tcl]
set ::trunk_sig_type CLOCK

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set clk_net [$block findNet clk]
if {$clk_net eq "NULL" || [llength [$clk_net getBTerms]] != 1} {
  error "clock_trunk: no net clk on the clk port"
}
set port_box [[lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

# Sinks of clk, sorted
set cfg_gate [$block findInst u_clocks.u_cfg_gate.u_cell]
set bank_gate [$block findInst u_power.u_bank_gate.u_cell]
if {$cfg_gate eq "NULL" || $bank_gate eq "NULL"} {
  error "clock_trunk: a clock gate is missing"
}
set registers {}
set parts [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set parts [$inst getName] $iterm
  } elseif {$inst ne $cfg_gate && $inst ne $bank_gate} {
    lappend registers $iterm
  }
}
set bank_gclk [[$bank_gate findITerm GCLK] getNet]
set bank_parts {}
foreach iterm [$bank_gclk getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_parts $iterm
  }
}
if {[dict size $parts] != 2 || [llength $bank_parts] != 2} {
  error "clock_trunk: expected two partitions on clk and two behind the bank's gate"
}

# Root
set root [trunk_buffer clk_trunk_root $port_x $trunk_y $clk_net]
foreach iterm [concat $registers [dict values $parts] [list [$cfg_gate findITerm CLK] [$bank_gate findITerm CLK]]] {
  $iterm disconnect
}

# Register trunk: TOP_TRUNK_DELAY buffers at the core's centre, then the tree
set centre [expr {($core_llx + $core_urx) / 2.0}]
set width [expr {$core_urx - $core_llx}]
set net $root
for {set k 0} {$k < $::env(TOP_TRUNK_DELAY)} {incr k} {
  set net [trunk_buffer clk_trunk_delay_$k $centre $trunk_y $net]
}
set taps [trunk_tree clk_trunk_ $net $centre [expr {$width / 4.0}] 3]
set span [expr {$width / [llength $taps]}]
set counts [lrepeat [llength $taps] 0]
foreach iterm $registers {
  lassign [pin_centre $iterm] x y
  set index [expr {min([llength $taps] - 1, max(0, int(($x - $core_llx) / $span)))}]
  $iterm connect [lindex $taps $index]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}

# A tap with no register in its span (the east end) loses its chain back to
# the fork
set used {}
foreach net $taps count $counts {
  if {$count > 0} {
    lappend used $net
    continue
  }
  while {[llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr trunk_cells -1
    set net $input
  }
}
set taps $used

# Branches of the partitions on clk, ending 5 um above each clock pin
dict for {name iterm} $parts {
  lassign [pin_centre $iterm] x y
  set out [trunk_chain clk_branch_$name $root $port_x $trunk_y $x [expr {$y + 5.0}]]
  $iterm connect $out
}

# The bank's gate, beside the root over the channel that u_part2's clock pin
# faces, a buffer at its output, and a branch from that to each upper
# partition's clock pin
set xs {}
set ys {}
foreach iterm $bank_parts {
  lassign [pin_centre $iterm] x y
  lappend xs $x
  lappend ys $y
}
set gate_x [expr {$port_x + 20.0}]
set gate_y [expr {[tcl::mathfunc::max {*}$ys] + 10.0}]
set group [$bank_gate getGroup]
if {$group ne "NULL"} {
  $group removeInst $bank_gate
}
$bank_gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
$bank_gate setPlacementStatus PLACED
set out [trunk_chain clk_branch_bank_gate $root $port_x $trunk_y $gate_x $gate_y]
[$bank_gate findITerm CLK] connect $out
foreach iterm $bank_parts {
  $iterm disconnect
}
set bank_drive [trunk_buffer clk_branch_bank_drive [expr {$gate_x + 5.0}] $gate_y $bank_gclk]
foreach iterm $bank_parts {
  set name [[$iterm getInst] getName]
  lassign [pin_centre $iterm] x y
  set out [trunk_chain clk_branch_$name $bank_drive $gate_x $gate_y $x [expr {$y + 5.0}]]
  $iterm connect $out
}

# The configuration clock gate, where its fence put it
lassign [$cfg_gate getLocation] gx gy
set gx [expr {$gx / double($dbu)}]
set out [trunk_chain clk_branch_cfg_gate $root $port_x $trunk_y $gx $trunk_y]
[$cfg_gate findITerm CLK] connect $out

global_connect
utl::info FLW 60 [format "clock trunk: %d buffers, %d taps in use, %.0f um apart, with %s registers" \
  $trunk_cells [llength $taps] $span [join $counts " "]]

# The tree builder builds local trees on the taps and behind the configuration
# gate; the trunk, the branches and the bank's gate stay as drawn here.
set cfg_net [[$cfg_gate findITerm GCLK] getNet]
set tap_names [lmap net $taps {$net getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $tap_names [list [$cfg_net getName]]]]]
utl::info FLW 61 "clock trunk: trees on [join $tap_names { }] [$cfg_net getName]"
