# Synthesis options of the top
# The merge loop crosses the north strip twice in one cycle, which the
# synthesis estimate of the wires does not see, so its compares are built for
# speed rather than to the clock.
set synthesize_options {-goal speed}
