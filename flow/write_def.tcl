read_db $::env(RIM_ODB)
write_def $::env(RIM_DEF)
