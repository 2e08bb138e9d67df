# Partition power grid
# Cells draw from Metal1 rails, which TopMetal1 straps join north-south. The
# TopMetal1 straps are also the partition's supply pins. Metal5 straps run
# east-west between them and over the banks.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The Metal5 straps sit half a row off the rails, because a strap over a rail
# would block the rail's via stack to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Banks
# The SRAM's supply pins run north-south on Metal4 along its east side, so
# Metal5 straps cross them over the whole bank.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
