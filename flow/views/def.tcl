# DEF of a routed level, which the GDS merge streams

read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
