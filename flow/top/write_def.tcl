# A stage's database as DEF, which OpenROAD reads
read_db $::env(TOP_DB)
write_def $::env(TOP_DEF_OUT)
