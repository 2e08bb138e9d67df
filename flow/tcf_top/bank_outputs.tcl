# Nets from the upper bank's outputs to their clamps
# A buffer there would stand on VDD with its input floating while VDD_UP is
# off, and put an unknown ahead of the clamp. Repair after the tree and after
# global routing once added hold buffers there (hd_wm of u_part2 and u_part3),
# so these nets are held during repair; hold delay goes after the clamps
# instead. The antenna diodes at the clamps are placed before they are held.
set bank_outputs {}
foreach pin [get_pins -quiet {u_part2/* u_part3/*} -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    lappend bank_outputs $net
  }
}
if {[llength $bank_outputs] == 0} {
  error "bank_outputs: no output net of u_part2 or u_part3"
}
set_dont_touch $bank_outputs
utl::info FLW 69 "[llength $bank_outputs] nets from the upper bank's outputs to their clamps held"
