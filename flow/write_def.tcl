# Write a stage's database as DEF

read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
