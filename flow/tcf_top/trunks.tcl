# Repeater trunks of the top: shared procedures
#
# clock_trunk.tcl and reset_trunk.tcl draw a trunk with these. They read the
# globals block, dbu, trunk_master, trunk_step, trunk_y, trunk_sig_type and
# trunk_cells, which the caller sets.

# A buffer at (x, y) um driven by in_net; returns its output net, which is
# named after the buffer with _net added (a netlist may not give a cell and a
# net one name)
proc trunk_buffer {name x y in_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  if {$inst eq "NULL"} {
    error "trunks: cannot create $name"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType $::trunk_sig_type
  [$inst findITerm X] connect $out
  incr ::trunk_cells
  return $out
}

# Repeaters from (x0, y0) to (x1, y1), along x first, at most trunk_step um
# apart; the last one stands at the end. Returns the last net.
proc trunk_chain {name in_net x0 y0 x1 y1} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set net $in_net
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count)}]
    if {$along <= $dx} {
      set x [expr {$x0 + $sx * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + $sy * ($along - $dx)}]
    }
    set net [trunk_buffer ${name}_$k $x $y $net]
  }
  return $net
}

# Binary tree of chains along the band; returns the tap nets west to east
proc trunk_tree {name net x half levels} {
  if {$levels == 0} {
    return [list $net]
  }
  set taps {}
  foreach side {w e} sign {-1 1} {
    set end [expr {$x + $sign * $half}]
    set out [trunk_chain ${name}$side $net $x $::trunk_y $end $::trunk_y]
    lappend taps {*}[trunk_tree ${name}$side $out $end [expr {$half / 2.0}] [expr {$levels - 1}]]
  }
  return $taps
}

