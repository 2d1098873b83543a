# Netlist of a lane database without taps: LANE_DB in, LANE_NETLIST_OUT out
read_db $::env(LANE_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(LANE_NETLIST_OUT)
