# Wire and via parasitics for estimates
# Sourced after the platform's values, in place of them. The platform's vias
# carry a tenth of the technology LEF's resistance and its layers no corner, so
# estimates and the flow's extraction read faster than sign-off's. Sign-off
# extracts with the LEF's via resistance and the kit's nominal rules, and
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.
source $::env(PLATFORM_DIR)/setRC.tcl

# Vias at the technology LEF's resistance (kohm)
foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}

# Capacitance factor of each corner
# A session of one corner names it in RC_CORNER.
set rc_factors {slow 1.12 typ 1.0 fast 0.88}
set rc_corners {}
foreach corner [sta::corners] {
  set name [$corner name]
  if {$name eq "default"} {
    if {![info exists ::env(RC_CORNER)]} {
      error "set_rc: a session without named corners needs RC_CORNER (slow, typ or fast)"
    }
    set factor [dict get $rc_factors $::env(RC_CORNER)]
  } elseif {[dict exists $rc_factors $name]} {
    set factor [dict get $rc_factors $name]
  } else {
    error "set_rc: no capacitance factor for corner $name"
  }
  lappend rc_corners $name $factor
}

# Routing layers at nominal (kohm and pF per um), fitted by least squares to
# sign-off's extraction of each routed level (scripts/layer_rc.py). Resistance
# is 0.44 ohm/um on Metal2 to Metal5 alike. Capacitance follows the wiring's
# density, and the top's long buses on Metal5 see more of it than the
# partition's wires. TopMetal1 carries too little wire to fit: its resistance
# is the kit's rules' and its capacitance the technology LEF's.
set rc_layers [dict create tcf_part {
  Metal2    4.434E-04 1.421E-04
  Metal3    4.431E-04 1.722E-04
  Metal4    4.370E-04 1.565E-04
  Metal5    4.407E-04 1.476E-04
} tcf_top {
  Metal2    4.384E-04 1.660E-04
  Metal3    4.409E-04 1.912E-04
  Metal4    4.373E-04 1.227E-04
  Metal5    4.401E-04 1.949E-04
  TopMetal1 1.098E-05 1.100E-04
}]

# Wires of the placement estimate, which has no vias: their resistance is
# spread over the length of the partition's routed nets
set rc_signal {3.009E-03 1.570E-04}
set rc_clock  {3.057E-03 1.532E-04}

foreach {corner factor} $rc_corners {
  foreach {layer resistance capacitance} [dict get $rc_layers $::env(DESIGN_NAME)] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $corner
  }
  set_wire_rc -signal -resistance [lindex $rc_signal 0] -capacitance [expr {[lindex $rc_signal 1] * $factor}] -corner $corner
  set_wire_rc -clock -resistance [lindex $rc_clock 0] -capacitance [expr {[lindex $rc_clock 1] * $factor}] -corner $corner
}
