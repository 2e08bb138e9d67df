# Synthesis of one level, with gatesyn
# Inputs come from the make variables of the level (see tools.mk): DESIGN_NAME,
# VERILOG_FILES, SYNTH_LIB_FILES, TECH_LEF, SDC_FILE, SYNTH_DONT_USE, SYNTH_OUT.

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first Liberty sets the units, so the cells come first and the SRAM last.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top {*}$::env(VERILOG_FILES)

# Registers
# Registers keep their names, places and polarity, including those that are
# constant or equal from reset on, so that the RTL checks and the equivalence
# check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The clock gates that the RTL instantiates stay as written. No more are inferred,
# because an inferred gate would have no test enable.
set_clock_gating -off

# Options of the level, from tools/LEVEL_synth.tcl where it exists. They are read
# before the constraints link the design, so that they may keep modules.
set synthesize_options {}
set level_options [file join [file dirname [info script]] ${top}_synth.tcl]
if {[file exists $level_options]} {
  source $level_options
}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize {*}$synthesize_options -stages $out_dir/stages

# Results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
