# Metal-only ECO of release 1.3: STATUS rail_lost on the register file's spares
#
# The flag, its clear, the STATUS decode and the read into local_word[3] are
# built from the spares of clusters axi0, axi1 and north00 at the AXI slave.
# The set term needs the sequencer's state and rail_good, which stand at the
# east end: it is formed there from the registers' own outputs on the spares of
# cluster power, and brought west as one signal through the spare buffers of
# the north clusters, one every 359 um. No cell is added, removed or moved:
# only spare pins leave their ties for the design's nets, and only the nets
# whose pins change are routed again.

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

set west_clusters {axi0 axi1 north00}
set east_clusters {power}
set repeater_clusters {power north15 north14 north13 north12 north11 north10 north09 north08
  north07 north06 north05 north04 north03 north02 north01}

# Design nets
proc clean_name {name} {
  return [string map {\\ ""} $name]
}

proc register_of {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [clean_name [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name]
        && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 90 "eco: [llength $found] registers named $prefix*"
  }
  return [lindex $found 0]
}

proc q_of {prefix} {
  return [[[register_of $prefix] findITerm Q] getNet]
}

set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [q_of "u_axi.bus_address\[$bit\]\$"]
}
set bank_en [q_of "u_axi.bank_en\$"]
set write_pulse [q_of "u_axi.write_pulse\$"]
set write_strobe0 [q_of "u_axi.write_strobe\[0\]\$"]
set write_data3 [q_of "u_axi.write_data\[3\]\$"]
set read_pulse [q_of "u_axi.read_pulse\$"]
set live [q_of "u_power.live\$"]
set on [q_of "u_power.on\$"]
set rail_good [q_of "u_power.u_rail_sync.second\$"]
set local_word3 [register_of "u_axi.local_word\[3\]\$"]

# The core reset from its trunk: the register file's own reset net ends a
# chain of small buffers, where the flag's pin and wire would slow the resets
# of every register behind it
set core_reset [[[register_of "u_axi.bank_en\$"] findITerm RESET_B] getNet]
while {true} {
  set driver [lindex [lmap iterm [$core_reset getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    utl::error FLW 95 "eco: the core reset net [$core_reset getName] has no driver"
  }
  set inst [$driver getInst]
  if {[string match "rst_trunk_*" [$inst getName]]} {
    break
  }
  if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    utl::error FLW 96 "eco: no reset trunk above [$core_reset getName]"
  }
  set core_reset [[$inst findITerm A] getNet]
}
utl::info FLW 97 "eco: the flag's reset from [$core_reset getName], driven by [$inst getName]"

# Spares: a pool of each cell kind on each side, taken in cluster order
proc spare_pool {clusters} {
  set pool [dict create]
  foreach cluster $clusters {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^spare_${cluster}_(nand2|nor2|inv|mux2|xor2|aoi21|buf|flop)\[0-9\]+\$" [$inst getName] -> stem]} {
        dict lappend pool $stem $inst
      }
    }
  }
  return $pool
}
set pools [dict create west [spare_pool $west_clusters] east [spare_pool $east_clusters]]
set used {}
proc take {side stem} {
  upvar #0 pools pools used used
  set pool [dict get $pools $side]
  if {![dict exists $pool $stem] || [llength [dict get $pool $stem]] == 0} {
    utl::error FLW 92 "eco: no spare $stem left in the $side clusters"
  }
  set inst [lindex [dict get $pool $stem] 0]
  dict set pools $side $stem [lrange [dict get $pool $stem] 1 end]
  lappend used $inst
  return $inst
}

proc tie_high_of {inst} {
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster
  set net [[ord::get_db_block] findNet "spare_${cluster}_tiehigh0_net"]
  if {$net eq "NULL"} {
    utl::error FLW 93 "eco: cluster $cluster has no tie-high net"
  }
  return $net
}

# Pins and nets that change
# A net that loses a pin is routed anew, since its wire to that pin would be
# left hanging. A net that only gains a pin keeps its wires, and the router
# adds the branch, so that layers it has no need of stay as they were.
set touched [dict create]
set cut [dict create]
set created {}
proc touch {net} {
  upvar #0 touched touched
  dict set touched [$net getName] $net
}

proc join_pin {inst pin net} {
  upvar #0 cut cut
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    dict set cut [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  upvar #0 created created
  set net [odb::dbNet_create [ord::get_db_block] "eco_$name"]
  lappend created $net
  return $net
}

# A gate of a side's pool on its input nets; pins named high go to the
# cluster's tie-high net
proc gate {side stem output inputs} {
  set inst [take $side $stem]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    if {$net eq "high"} {
      set net [tie_high_of $inst]
      $net setDoNotTouch 0
    }
    join_pin $inst $pin $net
  }
  set out_pin [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
  set net [new_net $output]
  join_pin $inst $out_pin $net
  return $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# STATUS decode: bus_address == 1
lassign $address a0 a1 a2 a3 a4 a5 a6 a7 a8 a9
set zero23 [gate west nor2 status_zero23 [list A $a2 B $a3]]
set zero45 [gate west nor2 status_zero45 [list A $a4 B $a5]]
set zero67 [gate west nor2 status_zero67 [list A $a6 B $a7]]
set zero89 [gate west nor2 status_zero89 [list A $a8 B $a9]]
set not_a0 [gate west inv status_not_a0 [list A $a0]]
set low01 [gate west nor2 status_low01 [list A $a1 B $not_a0]]
set high25 [gate west nand2 status_high25 [list A $zero23 B $zero45]]
set high69 [gate west nand2 status_high69 [list A $zero67 B $zero89]]
set zero29 [gate west nor2 status_zero29 [list A $high25 B $high69]]
set not_status [gate west nand2 status_not [list A $zero29 B $low01]]
set status [gate west inv status [list A $not_status]]

# Set, east: WAKE or ON (live or on) with the rail low; bank_en joins in the west
set off [gate east nor2 rail_lost_off [list A $live B $on]]
set dropped [gate east nor2 rail_lost_dropped [list A $off B $rail_good]]
set net $dropped
foreach cluster $repeater_clusters {
  set repeater [$block findInst "spare_${cluster}_buf0"]
  if {$repeater eq "NULL"} {
    utl::error FLW 98 "eco: no spare buffer in cluster $cluster"
  }
  lappend used $repeater
  $repeater setDoNotTouch 0
  join_pin $repeater A $net
  set net [new_net rail_lost_dropped_$cluster]
  join_pin $repeater X $net
}
set dropped_west $net

# Clear: write pulse to STATUS with wstrb[0] and wdata[3]
set not_write0 [gate west nand2 rail_lost_not_write0 [list A $write_pulse B $write_strobe0]]
set not_data3 [gate west nand2 rail_lost_not_data3 [list A $status B $write_data3]]
set clear [gate west aoi21 rail_lost_clear [list A1 $not_write0 A2 high B1 $not_data3]]

# The flag on a spare flop, which keeps its clock and its place in its chain
set flop [take west flop]
set rail_lost [[$flop findITerm Q] getNet]
set kept [gate west mux2 rail_lost_kept [list A0 $rail_lost S $clear]]
set not_next [gate west aoi21 rail_lost_not_next [list A1 $dropped_west A2 $bank_en B1 $kept]]
set next [gate west inv rail_lost_next [list A $not_next]]
join_pin $flop D $next
join_pin $flop RESET_B $core_reset

# Read: local_word[3] takes rail_lost when STATUS is read
set old_data [[$local_word3 findITerm D] getNet]
set status_lost [gate west mux2 rail_lost_status [list A1 $status S $rail_lost]]
set not_read_lost [gate west nand2 rail_lost_not_read [list A $status_lost B $read_pulse]]
set word3 [gate west mux2 rail_lost_word3 [list A0 high A1 $old_data S $not_read_lost]]
join_pin $local_word3 D $word3

# Nets that lost a pin lose their wires. The new nets keep to the layers of
# ECO_LAYERS, below those that the change is meant to leave alone; the routing
# script closes the global route and routes in detail.
dict for {name net} $cut {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set ::eco_new_nets [lmap net $created {$net getName}]
source $::env(ECO_ROUTE_TCL)

# Record
set report [open $::env(ECO_REPORT) w]
puts $report "# spares used: instance cell"
foreach inst $used {
  puts $report "spare [clean_name [$inst getName]] [[$inst getMaster] getName]"
}
puts $report "# nets created"
foreach net $created {
  puts $report "created [clean_name [$net getName]]"
}
puts $report "# nets rerouted"
dict for {name net} $touched {
  puts $report "rerouted [clean_name $name]"
}
close $report
utl::info FLW 94 "eco: [llength $used] spares used, [llength $created] nets created, [dict size $touched] nets rerouted"

write_db $::env(ECO_DB_OUT)
