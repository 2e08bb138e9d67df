# Repair after the clock tree keeps the logic as it stands
# Setup repair would rebuild some isolation clamps, which the power intent names,
# into the logic beside them, and holding the clamps would leave their long nets
# without buffers. The cones are therefore kept (no rebuilding and no copies of
# gates) once the placement's repair has shaped them, and sizing and buffering go on.
set_opt_config -keep_logic 1
