# Write a DEF of a stage's database: DEF_DB in, DEF_OUT out
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
