# Capture partition
#
# SIGNOFF_MODE selects func or scan_shift. Without it (the layout flow) the func
# clock is used and scan_en is left free, so that the shift paths get hold repair too.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set flow_mode [expr {![info exists ::env(SIGNOFF_MODE)]}]

# Clocks
if {$mode eq "scan_shift"} {
  set clock scan_clk
  create_clock -name scan_clk -period 40.0 [get_ports clk]
} else {
  set clock core_clk
  create_clock -name core_clk -period 8.333 [get_ports clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# scan_en selects the shift path of every scan flop and opens the clock gates, so
# it is held low in func and high in scan_shift.
if {!$flow_mode} {
  set_case_analysis [expr {$mode eq "scan_shift" ? 1 : 0}] [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# The port budgets below are set for the core clock and hold in scan_shift too,
# where the same paths have 40 ns.

# Samples
# The top's port budget of 3.3 ns, plus its sample buffer, the upper bank's input
# clamp and the wire across the south strip: up to 35 um straight up and 180 um
# along the strip from the buffers beside the clamps (0.7 ns at the slow corner).
set_input_delay {*}$outside -max 4.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -min 0.1 [get_ports {smp_data[*] smp_valid}]

# Head
# hd_pop closes a loop through the top's merge within one cycle: the head port
# registers, 1.8 mm to the merge, the pick, 1.8 mm back and the head stage.
# Of the 8.333 ns period less the 0.25 ns uncertainty the partition takes 1.05 ns
# from the mean clock arrival to its head pins and 1.383 ns from hd_pop to its
# head registers, and the top 5.65 ns from pin to pin (two repeated wires, the
# four-way compare and the pick, at most 5.64 ns on the routed top timed flat).
# Each of the two checks here applies the uncertainty, so the head outputs are
# due 8.333 - 1.05 - 0.25 = 7.033 ns before the next edge, and hd_pop arrives at
# 1.05 + 5.65 = 6.7 ns.
set_output_delay {*}$outside -max 7.033 [get_ports {hd_valid hd_data[*] hd_wm[*] hd_old hd_active}]
set_output_delay {*}$outside -min 0.0 [get_ports {hd_valid hd_data[*] hd_wm[*] hd_old hd_active}]
set_input_delay {*}$outside -max 6.7 [get_ports hd_pop]
set_input_delay {*}$outside -min 0.1 [get_ports hd_pop]

# Configuration
# From the register slice's port registers above the pin cluster: clock to output
# and up to 0.4 mm of wire with the upper bank's clamp, 2.0 ns.
set_input_delay {*}$outside -max 2.0 [get_ports {cfg_skew[*] cfg_enable[*] cfg_window[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {cfg_skew[*] cfg_enable[*] cfg_window[*]}]

# cap_time comes from the time base, which feeds all four partitions: up to
# 3 mm of buffered wire to the farthest pin cluster, 3.0 ns.
set_input_delay {*}$outside -max 3.0 [get_ports {cap_time[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {cap_time[*]}]

# Status
# ovf_pulse sets the sticky flags in the register slice above the pin cluster.
set_output_delay {*}$outside -max 3.0 [get_ports {ovf_pulse[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ovf_pulse[*]}]

# Reset
# rst_n leaves the top's reset synchronizer and reaches the partition across the
# north strip; the partition keeps 5 ns for its reset tree.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Test
# The chains pass the top's wiring from its south edge, a quarter of the scan
# period each way in scan_shift. In the other modes they have the reset's budget.
set scan_budget [expr {$mode eq "scan_shift" ? 10.0 : 3.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
