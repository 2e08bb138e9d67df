# Setup repair after detailed placement
# Hold is left to the clock tree stage, since ideal clocks give no hold figure
# that the tree keeps. Every added cell joins the fence it stands in before
# legalization.
if {[info exists ::env(LAYOUT_OPTIONS_TCL)] && $::env(LAYOUT_OPTIONS_TCL) ne ""} {
  source $::env(LAYOUT_OPTIONS_TCL)
}

# The power intent names every clamp of the upper bank, and setup repair would
# rebuild some of them into the logic beside them. They are held for this step
# only, since a held cell's nets get no buffers.
set clamps [get_cells -quiet {g_upper*.u_iso.*u_cell}]
set_dont_touch $clamps

# The detailed placement step has loaded the platform's parasitics again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_touch $clamps
source [file join [file dirname $::env(POST_DETAIL_PLACE_TCL)] fence_members.tcl]
detailed_placement
utl::info FLW 35 "Placement violations after repair [check_placement -verbose]."
global_connect
estimate_parasitics -placement
