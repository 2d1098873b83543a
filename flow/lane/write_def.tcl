# DEF of a lane database, for tools that can't read it: LANE_DB in, LANE_DEF_OUT out
read_db $::env(LANE_DB)
write_def $::env(LANE_DEF_OUT)
