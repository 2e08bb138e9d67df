# Front-end top level: implementation settings beside the specification's limits
include = "signoff/tcf_top.limits.toml"
design = "designs/tcf_top.json"

[files]
synth = "build/tcf_top/synth/tcf_top.v"
odb = "build/tcf_top/final/tcf_top.odb"
gds = "build/tcf_top/final/tcf_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcf_top.sdc"]

[[mode]]
name = "bank_off"
sdc = ["constraints/tcf_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tcf_top.sdc"]
