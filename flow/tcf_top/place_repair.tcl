# Setup repair after detailed placement
# Hold is left to the clock tree stage, since ideal clocks give no hold figure
# that the tree keeps. Every added cell joins the fence it stands in before
# legalization.
if {[info exists ::env(LAYOUT_OPTIONS_TCL)] && $::env(LAYOUT_OPTIONS_TCL) ne ""} {
  source $::env(LAYOUT_OPTIONS_TCL)
}

estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname $::env(POST_DETAIL_PLACE_TCL)] fence_members.tcl]
detailed_placement
utl::info FLW 35 "Placement violations after repair [check_placement -verbose]."
global_connect
estimate_parasitics -placement
