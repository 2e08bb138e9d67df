# Outline of the die, shared by both levels
#
# The die is a 6:1 rectangle filled by the row of four partitions, three
# channels between them and the top's two strips. With the partition at its
# utilization, these settings fix the partition's aspect: its die size script
# solves (4 W + 3 channels + 2 margins) = 6 (H + strips + 2 margins) for the
# partition's width W and height H (specification, section Floorplan). The top
# then takes its die from the partition's outline.
export DIE_ASPECT = 6

# Cell rows and placement sites of the kit
export ROW_HEIGHT = 3.78
export SITE_WIDTH = 0.48

# Partition margin between its die and core, in sites and rows
# The rows along the north and south edges only keep the cells off the pins,
# for which one row is enough. Release 1.8's RTL has 1% more cell area than
# release 1.7's, and with three rows, as before, the die size script gives a
# partition of 1,710.24 by 948.78 um (1,622,642 um2), over the specification's
# goal of 1,600,000 um2. With one row it keeps its height of 937.44 um.
export PART_MARGIN_SITES = 20
export PART_MARGIN_ROWS  = 1

# Channels
# A whole number of sites, so that every partition stands on the signal tracks
# and its pins meet the top's wires on track.
export TOP_CHANNEL = 19.68

# North strip
# Strip heights are in cell rows. The long east-west wires at the north strip's
# worst cut need 28 rows on Metal3 and Metal5 at 70% of their tracks. Global
# routing needs more: just east of the pin clusters of u_part1 and u_part2 the
# cut carries slice 2's configuration bus on its way down to u_part2's pins as
# well as the merge's own wires, and with 32 rows it overflowed there by a third
# of its tracks. With 40 rows, 12 of them free over the pins, it was still one
# track short on 17 gcell edges, at the two cuts that bound the pin clusters of
# u_part1 and u_part2, over the strip's whole height. The strip has 44 rows, of
# which the lowest TOP_PIN_ROWS stay free over the partitions' pins.
export TOP_NORTH_ROWS = 44

# South strip
# It holds, under each partition's sample pins, the sample buffers, the input
# clamps of the upper bank and an antenna diode at each sample pin of a
# partition. With 4 rows (3 below the keep-out) the buffers spilled into the
# north strip. With 6, global routing was short of Metal3 and Metal5 tracks by
# one to three on the gcell edges at both ends of each clamp fence, where the
# wires from the ports and the sample buffers beside the fence cross into it,
# so it has 8.
export TOP_SOUTH_ROWS = 8

# Least margin between the top's core and its die
export TOP_EDGE_MARGIN = 5
