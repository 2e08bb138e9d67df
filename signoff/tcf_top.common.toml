# Front-end top level: settings shared by the base and the ECO's configurations

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Each capture partition enters as its abstract and timing views and its GDS
[[macro]]
name = "tcf_part"
lef = "$part_views/tcf_part.lef"
gds = "$part_final/tcf_part.gds"
lib = { slow = "$part_views/tcf_part_slow.lib", typical = "$part_views/tcf_part_typ.lib", fast = "$part_views/tcf_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tcf_top.sdc"]

[[mode]]
name = "bank_off"
sdc = ["constraints/tcf_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tcf_top.sdc"]

# Port budgets beside the specification's: test ports, cfg_phase, and the
# functional ports in scan_shift, where the SDC keeps their budgets in ns
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = "cfg_phase"
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = "smp*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "evt_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

# clock, resets, rail_good and the test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Peak activity: the workload while the queues fill, from the first write to the
# first drop at a full queue, as the bench prints its bounds (design review R10)
[power]
workload = "test=workload"
from_ns = "fill_start_ns"
to_ns = "fill_end_ns"

# Scan chains are stitched in layout after global placement; the RTL declares the
# scan ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The AXI4-Lite byte address is word aligned ("Timing capture front-end:
# interface", section Register map)
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register file takes word-aligned accesses, so the byte address's two low bits are ignored"

# Asynchronous inputs ("Timing capture front-end: specification", sections
# Resets and Power and isolation). scan_shift only shifts and is not searched.
[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
to = ["u_power.u_rail_sync.first"]
modes = ["func", "bank_off"]
reason = "the board's rail-good, asynchronous, into the sequencer's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_core_sync.first", "u_clocks.u_domain_sync.first"]
gated_by = ["u_clocks.u_core_sync.second", "u_clocks.divider", "u_clocks.u_domain_sync.second"]
modes = ["func", "bank_off"]
reason = "the core reset falls alone through two two-stage synchronizers: the first stops the AXI slave's ready, the second clears the core domain at the next cfg_clk edge after the first has fallen, so its second stage holds while the first synchronizer's output and the divider allow it"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocks.u_cfg_sync.first"]
modes = ["func", "bank_off"]
reason = "the configuration reset asserts through its own two-stage synchronizer when it falls alone"

# The core domain's synchronizer holds its output stage through a gate (it falls
# only at a cfg_clk edge), so the checker does not take that stage as the second
# of the chain from its first stage
[[crossing]]
scheme = "other"
from = ["cfg_rst_n", "rst_n"]
to = ["u_clocks.u_domain_sync.second"]
modes = ["func", "bank_off"]
reason = "both resets low also clear the output stage of the core domain's synchronizer, whose input, its first stage, is cleared with it; the clear's release therefore meets a low input, and the stage then follows its first stage through the gate, as the bench's reset runs check"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n", "rst_n"]
to = ["u_clocks.u_cfg_sync.first", "u_clocks.u_cfg_sync.second", "u_clocks.u_core_sync.first", "u_clocks.u_core_sync.second", "u_clocks.u_domain_sync.first", "u_clocks.u_joint_sync.first", "u_clocks.u_joint_sync.second"]
gated_by = ["u_clocks.u_core_sync.second", "u_clocks.divider", "u_clocks.u_domain_sync.second"]
modes = ["func", "bank_off"]
reason = "both resets low clear the four synchronizers at once; the joint clear is released through the joint synchronizer on core_clk"
