# Netlist and placement-estimated parasitics of one placed level
#
#   STAGE_DB=placed.odb LIB_FILES="..." OUT_NETLIST=level.v OUT_SPEF=level.spef
#   run in the layout tool; feeds merge_loop.tcl. PARASITICS=global_routing takes
#   the global routes of a routed stage.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::env(RC_CORNER) slow
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -[expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}] -spef_file $::env(OUT_SPEF)
write_verilog $::env(OUT_NETLIST)
