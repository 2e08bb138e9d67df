# Capture partition: settings shared by the final and the filled layout's configurations

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcf_part.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tcf_part.sdc"]

# Port budgets of the partition, derived in its SDC from the top's budgets
[[timing.port]]
name = "*"
input_ns = [0.1, 2.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# samples: the top's 3.3 ns, its buffer, clamp and the south strip
[[timing.port]]
name = "smp_*"
input_ns = [0.1, 4.0]

# the head loop through the top's merge: 5.65 ns of it pin to pin at the top
[[timing.port]]
name = "hd_pop"
input_ns = [0.1, 6.7]

[[timing.port]]
name = "hd_*"
output_ns = [0.0, 7.033]

# the time base's buffered run to the farthest pin cluster
[[timing.port]]
name = "cap_time*"
input_ns = [0.1, 3.0]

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

# The pin order of the routed partition, written by make pins and committed
[[rebuilt]]
committed = "doc/pins/tcf_part.pins"
built = "build/tcf_part/pins/tcf_part.pins"

# The partition alone, with the capture time stepped through a long stall to a mark of the head stage
[[extra_bench]]
top = "tcf_part_tb"
files = ["tb/tcf_part_tb.sv"]
plusargs = ["+test=mark +seed=1", "+test=mark_busy +seed=2", "+test=mark_near +seed=1"]
