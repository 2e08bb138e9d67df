# One setting of scripts/correlate.sh, then the worst path of each group

set setting $::env(CORRELATE_SETTING)
switch $setting {
  F {
    # the root's own timing of its final stage
    source $::env(FLOW_TIMING)
  }
  V - P {
    foreach lib $::env(SESSION_LIBS) {
      read_liberty $lib
    }
    read_db $::env(SESSION_DB)

    # Sign-off reads the parasitics ahead of the constraints, whose port budgets
    # count from the clock's mean arrival, and once more after them. Its SPEF
    # files may name another divider than the database.
    proc read_parasitics {} {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SESSION_SPEF)] 1]
      read_spef $::env(SESSION_SPEF)
      sta::set_path_divider /
    }
    read_parasitics
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
    source $::env(SESSION_SDC)
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics
  }
  S {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_verilog $::env(PART_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design tcf_top
    read_spef $::env(TOP_SPEF)
    foreach p {0 1 2 3} {
      read_spef -path u_part$p $::env(PART_SPEF)
    }
    set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
    set ::clock_tree_built 1
    source $::env(PORT_REFERENCE)
    read_sdc $::env(TOP_SDC)
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
  }
  default {
    error "correlate: no setting $setting"
  }
}
puts [format "correlate %s: worst setup %.4f ns, hold %.4f ns" $setting [sta::worst_slack -max] [sta::worst_slack -min]]

source [file join [file dirname [info script]] path_groups.tcl]
