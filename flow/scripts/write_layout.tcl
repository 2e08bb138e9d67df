# Netlist and DEF of a layout database
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
write_def $::env(DEF)
