# A stage's database as DEF, which OpenROAD reads
read_db $::env(ENGINE_DB)
write_def $::env(ENGINE_DEF_OUT)
