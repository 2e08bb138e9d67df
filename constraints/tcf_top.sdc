# Front-end top level: func, bank_off, scan_shift by SIGNOFF_MODE
#
# Without SIGNOFF_MODE the flow gets the functional clocks with scan_en and
# test_mode left free, so that shift paths are repaired with the rest.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func bank_off scan_shift flow}} {
  error "tcf_top.sdc: unknown mode $mode"
}

set core_period 8.333
set scan_period 40.0

# Clocks

if {$mode eq "scan_shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports clk]
  set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
  set data_clock scan_clk
  set axi_clock scan_clk
} else {
  create_clock -name core_clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

  # The configuration clock is the core clock through the gate in tcf_clocks,
  # opened on every other core edge. It is high for half a core period and low
  # for one and a half, so it is written by edges: rise, fall, next rise.
  set cfg_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_cfg_gate*]
  create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins -of_objects $cfg_gate -filter "direction == output"]
  set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
  set data_clock core_clk
  set axi_clock cfg_clk
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins by mode

switch $mode {
  func -
  bank_off {
    # Functional modes: test_mode low selects the reset synchronizers and
    # scan_en low the functional data of every scan flop.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  scan_shift {
    # Shift: test_mode bypasses the reset synchronizers, keeps the bank on and
    # opens both clock gates; scan_en selects the scan data.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Upper bank off

if {$mode eq "bank_off"} {
  # The bank is off: the sequencer's four isolation registers (iso_n, active
  # low) are clear, so the enable pin of every clamp at the upper bank's pins is
  # low and each clamp holds its output at 0. The case is set on the clamps'
  # enable pins themselves, behind the buffer trees of the four copies. The
  # bank's clock stays defined, so that its pins are clocked though no path
  # reaches them.
  set_case_analysis 0 [get_pins -hierarchical *u_iso*u_cell/B]
}

# Environment

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The port budgets count from the clock's mean arrival at the top's own
# registers, as sign-off measures it at this level. Flat timing of both levels
# would take the partitions' registers into that mean, so it names the top's
# register nearest the mean in port_reference (scripts/port_reference.tcl).
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set data_edge [list -clock $data_clock -reference_pin [get_pins $::port_reference($data_clock)]]
  set axi_edge [list -clock $axi_clock -reference_pin [get_pins $::port_reference($axi_clock)]]
} else {
  set data_edge [at_mean_arrival $data_clock]
  set axi_edge [at_mean_arrival $axi_clock]
}

# Samples, south edge
set_input_delay {*}$data_edge -max 3.3 [get_ports {smp*_data[*] smp*_valid}]
set_input_delay {*}$data_edge -min 0.0 [get_ports {smp*_data[*] smp*_valid}]

# Events, mid north edge
set_input_delay {*}$data_edge -max 4.2 [get_ports evt_ready]
set_input_delay {*}$data_edge -min 0.0 [get_ports evt_ready]
set_output_delay {*}$data_edge -max 4.2 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$data_edge -min 0.0 [get_ports {evt_valid evt_data[*]}]

# Configuration port, west end of the north edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 7.5 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.5 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs
if {$mode eq "flow"} {
  # The flow keeps 0.1 ns of hold margin at the AXI outputs. Flat timing of
  # both levels, whose mean arrival counts every register of the partitions
  # too, read their hold in scan_shift up to 0.061 ns short at the fast corner,
  # where the timing by the partitions' views passed.
  set_output_delay {*}$axi_edge -min -0.1 $axi_outputs
}
set_output_delay {*}$data_edge -max 4.2 [get_ports cfg_phase]
set_output_delay {*}$data_edge -min 0.0 [get_ports cfg_phase]

# Scan, south ends: 40% of the capture clock's period each way
set scan_budget [expr {0.4 * ($mode eq "scan_shift" ? $scan_period : $core_period)}]
set_input_delay {*}$data_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$data_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$data_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$data_edge -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  # scan_en is timed in the flow only for its buffer tree and hold repair. It
  # switches only in scan_shift, where its budget is the shift clock's, so here
  # it gets no input delay against the core clock.
  set_input_delay {*}$data_edge -max 0.0 [get_ports scan_en]
  set_input_delay {*}$data_edge -min 0.0 [get_ports scan_en]
  set_input_delay {*}$data_edge 0.0 [get_ports test_mode]
  # test_mode is static in every mode, and each sign-off mode holds it by case
  # analysis. The flow keeps it free so that its port gets a buffer, and leaves
  # its paths untimed.
  set_false_path -from [get_ports test_mode]
}

# Asynchronous inputs
#
# rst_n and cfg_rst_n reach the reset synchronizers (data and joint clear) and,
# in test mode, every register's reset. rail_good reaches the sequencer's
# synchronizer. The board drives them with no relation to clk, so each is given
# a zero delay at the pin and a bound of one period of the mode's clock instead
# of a clocked check. In scan_shift test_mode passes rst_n straight to the
# resets of registers that only the shift clock runs, so the bound there is
# the shift period.
set async_inputs [get_ports {rst_n cfg_rst_n rail_good}]
set async_bound [expr {$mode eq "scan_shift" ? $scan_period : $core_period}]
set_input_delay 0.0 -clock $data_clock $async_inputs
# Bound from the pin, since the edge may come at any point of the clock period
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
# No hold check, since the synchronizers take an edge at any time
set_false_path -hold -from $async_inputs
