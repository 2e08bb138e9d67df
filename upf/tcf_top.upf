# Power intent of the front-end top level
#
# Written to IEEE 1801 (UPF 2.0 commands), after the forms shown in "Low Power
# Verification of Data Manipulation IP using UPF Methodology" (chapter 2) and
# "PA-APIs: Looking beyond power intent specification formats" (section IX).

set_design_top tcf_top

# Power domains
# The partitions are hard blocks, so their pins form the domain boundary
# ("Stepping into UPF 2.1 world", Hard Macro Boundary). Everything but the upper
# bank is on VDD, the isolation gates and the top's cells in the east half
# included (Low Power Verification ..., 2.1 Power Domains).
create_power_domain PD_TOP -include_scope
create_power_domain PD_UP -elements {u_part2 u_part3}

# Supply ports and nets (Low Power Verification ..., 2.2 Supply Networks and Switching)
create_supply_port VDD -direction in
create_supply_port VDD_UP -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_UP -domain PD_UP
create_supply_net VSS -domain PD_UP -reuse

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_UP -ports {VDD_UP}
connect_supply_net VSS -ports {VSS}

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_UP -primary_power_net VDD_UP -primary_ground_net VSS

# Power states
# VDD_UP comes from the board's load switch, which has no switch cell on the
# die, so the off state is a state of the supply port (Low Power
# Verification ..., 2.3 Supply Port States and Power State Table).
add_port_state VDD -state {ON 1.2}
add_port_state VDD_UP -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst tcf_pst -supplies {VDD VDD_UP VSS}
add_pst_state bank_on -pst tcf_pst -state {ON ON GND}
add_pst_state bank_off -pst tcf_pst -state {ON OFF GND}

# Isolation (Low Power Verification ..., 2.4 Isolation Strategies)
# The gates stand in the RTL: tcf_iso_bank instances g_upper[2].u_iso and
# g_upper[3].u_iso, one sg13g2_and2_1 behind tcf_iso_low for each pin, placed in
# the parent on VDD. Each upper partition's clamps take an active-low enable
# from two of the sequencer's four isolation registers: iso_n[0] and iso_n[2]
# for the north pins of u_part2 and u_part3, iso_n[1] and iso_n[3] for their
# sample pins in the south strip. Every output clamps to 0, the reset value of
# every partition output register, so the merge sees the bank as absent
# (PA-APIs ..., III: a clamp value equals the reset value). Every input is held
# low, sample buses, reset and scan included, so that no driver on VDD feeds an
# unpowered gate. The clock of each upper partition is held low by the
# sequencer's own clock gate, u_power.u_bank_gate, which is closed in OFF and
# opens on entry to WAKE, one cycle before the isolation registers release.

# u_part2: north pin cluster, then the sample pins
set_isolation iso_part2 -domain PD_UP \
  -elements {u_part2} \
  -applies_to both \
  -clamp_value 0 \
  -location parent \
  -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation_control iso_part2 -domain PD_UP \
  -isolation_signal iso_n[0] \
  -isolation_sense low

set_isolation iso_part2_samples -domain PD_UP \
  -elements {u_part2/smp_data u_part2/smp_valid} \
  -applies_to inputs \
  -clamp_value 0 \
  -location parent \
  -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation_control iso_part2_samples -domain PD_UP \
  -isolation_signal iso_n[1] \
  -isolation_sense low

# u_part3: north pin cluster, then the sample pins
set_isolation iso_part3 -domain PD_UP \
  -elements {u_part3} \
  -applies_to both \
  -clamp_value 0 \
  -location parent \
  -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation_control iso_part3 -domain PD_UP \
  -isolation_signal iso_n[2] \
  -isolation_sense low

set_isolation iso_part3_samples -domain PD_UP \
  -elements {u_part3/smp_data u_part3/smp_valid} \
  -applies_to inputs \
  -clamp_value 0 \
  -location parent \
  -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation_control iso_part3_samples -domain PD_UP \
  -isolation_signal iso_n[3] \
  -isolation_sense low

# The clock pins pass no clamp: the sequencer's clock gate holds them low.
set_isolation iso_up_clocks -domain PD_UP \
  -elements {u_part2/clk u_part3/clk} \
  -no_isolation
