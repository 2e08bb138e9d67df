# Worst setup and hold slack by path group, in a session already loaded and constrained
#
#   PATH_GROUPS_REPORT=out.rpt [PATH_GROUPS="inside loop"] [PATH_GROUPS_SKIP=glob]
#
# The session holds the partition alone, the top with the partitions' views,
# or both levels flat.

# Partition ports by group
set heads {hd_valid hd_data[*] hd_wm[*] hd_old hd_active}
set configuration {cfg_skew[*] cfg_enable[*] cfg_window[*]}
set samples {smp_data[*] smp_valid}
set inputs [concat {rst_n scan_en scan_in[*] hd_pop cap_time[*]} $configuration $samples]
set outputs [concat {scan_out[*] ovf_pulse[*]} $heads]

# Session
if {[llength [get_ports -quiet hd_pop]]} {
  set session partition
} elseif {[get_property [get_cells u_part0] is_hierarchical]} {
  set session flat
} else {
  set session views
}

# The partition's edge: its own ports, or the pins of the four copies
proc edge {names} {
  if {$::session eq "partition"} {
    return [get_ports $names]
  }
  return [get_pins [lmap name $names { string cat u_part*/ $name }]]
}

# Register clock pins inside the partitions
proc partition_registers {} {
  set pins [all_registers -clock_pins]
  if {$::session eq "partition"} {
    return $pins
  }
  lmap pin $pins { if {![string match u_part* [get_full_name $pin]]} continue; set pin }
}

# Groups by session
switch $session {
  partition {
    set groups [dict create \
      all       {} \
      inside    [list -from [partition_registers]] \
      ports_in  [list -from [edge $inputs]] \
      ports_out [list -to [edge $outputs]] \
      loop_out  [list -to [edge $heads]] \
      loop_in   [list -from [edge hd_pop]] \
      cfg       [list -from [edge $configuration]] \
      smp       [list -from [edge $samples]]]
  }
  views {
    set groups [dict create \
      all       {} \
      ports_in  [list -to [edge $inputs]] \
      ports_out [list -through [edge $outputs]] \
      loop      [list -through [edge $heads] -through [edge hd_pop]] \
      cfg       [list -to [edge $configuration]] \
      smp       [list -from [get_ports smp*] -to [edge $samples]]]
  }
  flat {
    set groups [dict create \
      all       {} \
      inside    [list -from [partition_registers]] \
      ports_in  [list -through [edge $inputs]] \
      ports_out [list -through [edge $outputs]] \
      loop      [list -through [edge $heads] -through [edge hd_pop]] \
      cfg       [list -through [edge $configuration]] \
      smp       [list -from [get_ports smp*] -through [edge $samples]]]
  }
}

# Every group that the session holds, unless PATH_GROUPS names some
set asked [expr {[info exists ::env(PATH_GROUPS)] ? $::env(PATH_GROUPS) : [dict keys $groups]}]

# Endpoints that are not judged, such as the upper bank's in bank_off
set skip [expr {[info exists ::env(PATH_GROUPS_SKIP)] ? $::env(PATH_GROUPS_SKIP) : ""}]

# A path inside a partition passes no port of it: alone, every point is a
# cell's pin, and flat, every point lies in the partition it starts in.
proc inside {path} {
  set within */*
  if {$::session eq "flat"} {
    set within [lindex [split [get_full_name [get_property $path startpoint]] /] 0]/*
  }
  foreach point [get_property $path points] {
    if {![string match $within [get_full_name [$point pin]]]} {
      return 0
    }
  }
  return 1
}

# Worst path of a group. A group with no path fails the run, and so does one
# whose paths, searched wider where some are left out, are all left out.
proc worst {group check side arguments} {
  set filtered [expr {$group eq "inside" || $::skip ne ""}]
  set count [expr {$filtered ? 2000 : 1}]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count \
    -endpoint_path_count [expr {$filtered ? 8 : 1}] {*}$arguments]
  if {![llength $paths]} {
    error "path group $group: no $check path"
  }
  foreach path [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $paths] {
    if {$::skip ne "" && [string match $::skip [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    if {$group eq "inside" && ![inside $path]} {
      continue
    }
    return $path
  }
  error "path group $group: none of the [llength $paths] worst $check paths is kept"
}

# Report, written only once every group asked for has its paths
set report $::env(PATH_GROUPS_REPORT)
file delete -force $report
set lines [list "# session $session, mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]" \
  [format "%-9s %-5s %9s %9s %9s  %s" group check slack arrival required "endpoint <- startpoint"]]
foreach group $asked {
  if {![dict exists $groups $group]} {
    error "path group $group: a session of the $session holds no such group"
  }
  foreach {side check} {max setup min hold} {
    set path [worst $group $check $side [dict get $groups $group]]
    set slack [expr {[$path slack] * 1e9}]
    set arrival [expr {[[lindex [get_property $path points] end] arrival] * 1e9}]
    set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    lappend lines [format "%-9s %-5s %9.4f %9.4f %9.4f  %s <- %s" $group $check $slack $arrival $required \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
