# Reset trunk of the top, drawn after global placement
#
# The core reset leaves its synchronizer in tcf_clocks, at the middle of the
# north strip, for about 860 registers along the whole strip and the lower
# partitions' reset pins. Repair buffered it as chains that followed the
# registers along the strip: about 50 repeaters in a row to the far end, and
# the recovery check of the farthest registers missed by 0.44 ns after
# routing. The reset now gets a trunk like the clock's (clock_trunk.tcl), on
# the next row of the band at the top of the north strip: a repeater chain from
# the synchronizer's output to the core's centre, then a three-level tree of
# chains to eight taps at the centres of eight equal spans of the strip. Each
# reset pin hangs on the tap of its span, and repair buffers each tap's net.
# The trunk's nets and repeaters are kept from later repair.
#
# The flow sources this file inside a procedure: shared names are global.

global block dbu trunk_master trunk_step trunk_y trunk_sig_type trunk_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step $::env(TOP_TRUNK_STEP)
set trunk_sig_type SIGNAL
set trunk_cells 0
source [file join [file dirname [info script]] trunks.tcl]

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set trunk_y [expr {$core_ury - 3 * $row_height}]

# The reset's driver in tcf_clocks, found back from u_part0's reset pin through
# any buffers that earlier steps put on the net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "reset_trunk: [$net getName] has no driver"
}
set root_net [[[$block findInst u_part0] findITerm rst_n] getNet]
set driver_pin [net_driver $root_net]
while {[string match "sg13g2_buf_*" [[[$driver_pin getInst] getMaster] getName]]} {
  set root_net [[[$driver_pin getInst] findITerm A] getNet]
  set driver_pin [net_driver $root_net]
}
set driver [$driver_pin getInst]
if {![string match "u_clocks.*" [$driver getName]]} {
  error "reset_trunk: the core reset's driver [$driver getName] is not in u_clocks"
}

# Take out the buffers that earlier steps put on the net
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    set sinks [$out getITerms]
    foreach sink $sinks {
      if {[$sink getInst] ne $inst} {
        $sink disconnect
        $sink connect $root_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set changed 1
    break
  }
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $driver} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] < 100} {
  error "reset_trunk: only [llength $sinks] loads on [$root_net getName]"
}
foreach iterm $sinks {
  $iterm disconnect
}

# Root beside the driver, a chain to the band and the core's centre, the tree
lassign [$driver getLocation] dx dy
set dx [expr {$dx / double($dbu)}]
set dy [expr {$dy / double($dbu)}]
set net [trunk_buffer rst_trunk_root $dx $dy $root_net]
set centre [expr {($core_llx + $core_urx) / 2.0}]
set net [trunk_chain rst_trunk_up $net $dx $dy $centre $trunk_y]
set width [expr {$core_urx - $core_llx}]
set taps [trunk_tree rst_trunk_ $net $centre [expr {$width / 4.0}] 3]
set span [expr {$width / [llength $taps]}]
set counts [lrepeat [llength $taps] 0]
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {min([llength $taps] - 1, max(0, int(($x - $core_llx) / $span)))}]
  $iterm connect [lindex $taps $index]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}

# Taps without loads lose their chain back to the fork
foreach net $taps count $counts {
  if {$count > 0} {
    continue
  }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr trunk_cells -1
    set net $input
  }
}

# Keep the trunk: every net and repeater named rst_trunk_* but the taps
set kept 0
foreach inst [$block getInsts] {
  if {[string match "rst_trunk_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    set out [[$inst findITerm X] getNet]
    if {$out ni $taps} {
      $out setDoNotTouch 1
      incr kept
    }
  }
}
global_connect
set in_use [llength [lsearch -all -not -exact $counts 0]]
utl::info FLW 64 [format "reset trunk: %d buffers taken out, %d repeaters, %d nets kept, %d taps in use, %.0f um apart, with %s loads" \
  $removed $trunk_cells $kept $in_use $span [join $counts " "]]
