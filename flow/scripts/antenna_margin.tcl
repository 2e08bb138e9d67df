# Antenna repair with a margin
# The chip's own wiring and later ECOs add to the ratios at the level's gates,
# and the kit's stricter reading counts no diode that only a higher metal
# joins, so repair keeps ANTENNA_RATIO_MARGIN percent below the rules' limits.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
utl::info FLW 52 "Placement violations after antenna repair [check_placement -verbose]."
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
