# Layout database to DEF, paths from IR_DB and IR_DEF
read_db $::env(IR_DB)
write_def $::env(IR_DEF)
