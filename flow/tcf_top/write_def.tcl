# Placed top as DEF, for the picture and for the early sign-off check
read_db $::env(TOP_RESULTS)/3_place.odb
write_def $::env(TOP_BUILD)/tcf_top_place.def
