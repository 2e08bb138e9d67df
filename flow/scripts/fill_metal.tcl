# Metal fill of a routed level by the router's fill (specification, section Fill
# and density): first with the platform's rules as installed, then, on the layers
# that the project's rules name (Metal1 to Metal4), that fill taken out and drawn
# again at the kit's smaller sizes and spacings, which the platform's 5 by 2 um
# shapes 1 um from any wire leave under the kit's density minimums. The keep-outs
# are taken out of the written DEF afterwards (scripts/fill_keepout.py); nothing
# else of the database changes.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
foreach fill [$block getFills] {
  error "fill_metal: $::env(STAGE_DB) holds fill already"
}
density_fill -rules $::env(FILL_RULES)

proc fill_count {block} {
  set counts [dict create]
  foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
  }
  return $counts
}
puts "fill_metal: platform's rules: [fill_count $block]"

if {[info exists ::env(FILL_DENSE_RULES)] && $::env(FILL_DENSE_RULES) ne ""} {
  set text [read [set handle [open $::env(FILL_DENSE_RULES)]]]
  close $handle
  set dense_layers [regexp -all -inline {"name": "([A-Za-z0-9]+)"} $text]
  set names {}
  foreach {match name} $dense_layers {
    lappend names $name
  }
  if {[llength $names] == 0} {
    error "fill_metal: no layer in $::env(FILL_DENSE_RULES)"
  }
  set removed 0
  foreach fill [$block getFills] {
    if {[lsearch -exact $names [[$fill getTechLayer] getName]] >= 0} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  puts "fill_metal: $removed fill shapes of [join $names {, }] taken out for the project's rules"
  density_fill -rules $::env(FILL_DENSE_RULES)
  puts "fill_metal: with the project's rules: [fill_count $block]"
}

set count 0
foreach fill [$block getFills] {
  incr count
}
puts "fill_metal: $count fill shapes"
write_def $::env(FILL_RAW_DEF)
