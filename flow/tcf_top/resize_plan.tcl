# Buffering of the placed top, planned anew for every net
# The reset and the long east-west wires of the north strip then get repeater
# trees rather than the chains that repair of single limits leaves.
if {[info exists ::env(LAYOUT_OPTIONS_TCL)] && $::env(LAYOUT_OPTIONS_TCL) ne ""} {
  source $::env(LAYOUT_OPTIONS_TCL)
}
source [file join [file dirname $::env(PRE_RESIZE_TCL)] reset_trunk.tcl]
estimate_parasitics -placement
repair_design -pre_placement
