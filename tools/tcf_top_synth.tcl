# Synthesis options of the top
# The merge loop crosses the north strip twice in one cycle, which the
# synthesis estimate of the wires does not see, so its compares are built for
# speed rather than to the clock.
set synthesize_options {-goal speed}

# The merge and the clock and reset unit stay modules of their own, built in
# place, so that every cell of them carries its instance path and can be fenced
# by name: the merge's compares and pick, and the test-mode selects of the
# resets, which would otherwise drift away from their synchronizers.
set_keep_hierarchy -in_place {tcf_merge tcf_clocks}
