# Routing of an ECO on a routed design
# The new nets are held to ECO_LAYERS. The router's own antenna cure may add
# diodes, which are base layers: here it may bridge with metal alone.
set_net_routing -layers $::env(ECO_LAYERS) $::eco_new_nets
global_route -end_incremental
detailed_route -bridge_antennas -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
