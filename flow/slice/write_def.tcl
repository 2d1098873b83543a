# DEF of a slice database, for tools that can't read it
read_db $::env(SLICE_DATABASE)
write_def $::env(SLICE_DEF)
