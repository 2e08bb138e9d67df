# Parasitics of a routed level at nominal, for the corners' SPEF files
#
# The layout is read from its DEF with the LEF files rather than from the flow's
# database: the platform's setRC.tcl sets the via layers to a tenth of the
# technology LEF's resistance, and the database keeps those values. Sign-off
# extracts with the LEF's values.

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
