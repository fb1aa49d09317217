# DEF of a stage

read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)
