# Layout picture of a placed or routed level
# PICTURE_WIRES=1 draws the signal and clock wires too.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
  -display_option [list Nets/Clock [expr {$wires ? "true" : "false"}]] \
  $::env(PICTURE)
