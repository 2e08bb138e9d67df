# Capture partition: implementation settings beside the specification's limits
include = "signoff/tcf_part.limits.toml"
design = "designs/tcf_part.json"

[files]
synth = "build/tcf_part/synth/tcf_part.v"
odb = "build/tcf_part/final/tcf_part.odb"
gds = "build/tcf_part/final/tcf_part.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcf_part.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tcf_part.sdc"]
