# Checks on a placed level, in the mode that SIGNOFF_MODE names (else the flow's)
# Each finding is listed in the report, and any finding fails the run.

set check_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set check_mode $::env(SIGNOFF_MODE)
}
set report_file $::env(REPORT_DIR)/ci_checks_$check_mode.rpt
set findings {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Constraints that match nothing
# Every query of the SDC that finds no object is recorded while it is read. Queries
# with -quiet come from the reader's own commands, which look up names by trial.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched [concat %1$s $args]
    }
    return $found
  } $query]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
foreach query $::unmatched {
  lappend findings "sdc: matches nothing: $query"
}

# Unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend findings "timing: check_setup reports unconstrained endpoints, unclocked registers or loops (see the log)"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend findings "macros: none found"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend findings "macros: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macros: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macros: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set region [$other getBBox]
    if {[$box xMin] < [$region xMax] && [$region xMin] < [$box xMax]
        && [$box yMin] < [$region yMax] && [$region yMin] < [$box yMax]} {
      lappend findings "macros: $name overlaps [$other getName]"
    }
  }
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend findings "supply: [expr {$unconnected - 20}] more supply pins are not connected"
}

set channel [open $report_file w]
puts $channel "checked: $::env(STAGE_DB)"
puts $channel "constraints: $::env(CHECK_SDC), mode $check_mode"
puts $channel "macros: [llength $macros], instances: [llength [$block getInsts]]"
foreach finding $findings {
  puts $channel "FAIL $finding"
}
puts $channel [expr {[llength $findings] ? "result: FAIL ([llength $findings] findings)" : "result: PASS"}]
close $channel

if {[llength $findings]} {
  foreach finding $findings {
    puts "FAIL $finding"
  }
  exit 1
}
