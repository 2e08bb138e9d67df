# TopMetal2 beside a wide line (the kit's layout rules, section TopMetal2, rule
# TM2.bR): a line wider than 5.0 um keeps 5.0 um from any other TopMetal2 where
# the two run side by side for more than 50.0 um.
#
# A line is wide where it is still there after shrinking by half the width
# limit and growing back. Two forms are checked: a line of any width beside a
# wide one, and two wide lines or a wide line's own notch. The second form holds
# pairs of wide straps, whose edges face each other across a gap that neither
# line covers.
#
# Sign-off runs this deck in its drc check (decks.own): it passes the GDS as
# $input, its top cell as $top_cell and the report's path as $report.

source($input, $top_cell)
report("TopMetal2 beside wide lines, rule TM2.bR", $report)
deep

space = 5.0
wide_width = 5.0
run = 50.0

topmetal2 = input(134, 0)
wide = topmetal2.sized(-(wide_width / 2).um).sized((wide_width / 2).um)
beside_wide = topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil))
wide_pairs = wide.space(space.um, projection_limits((run + 0.001).um, nil))
(beside_wide + wide_pairs).output("TM2.bR",
  "TopMetal2 space beside a line wider than #{wide_width} um over a parallel run of more than #{run} um: #{space} um or more")
