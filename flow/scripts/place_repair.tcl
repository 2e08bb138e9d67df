# Setup repair after detailed placement
# Hold is left to the clock tree stage, since ideal clocks give no hold figure
# that the tree keeps.
# The detailed placement step has loaded the platform's parasitics again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 35 "Placement violations after repair [check_placement -verbose]."
global_connect
estimate_parasitics -placement
