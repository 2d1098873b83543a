# The patch's logic in the spare cells' functions: yosys -c tools/metal_map.tcl, with METAL_LOGIC and METAL_MAPPED set
yosys read_verilog $::env(METAL_LOGIC)
yosys hierarchy -top metal_patch
yosys proc
yosys opt -purge
yosys techmap
yosys opt -purge

# AOI3 and OAI3 are AOI21 and OAI21, AOI4 and OAI4 the 22 forms; NOT is always allowed.
yosys abc -g NAND,NOR,XOR,XNOR,AOI3,OAI3,AOI4,OAI4
yosys opt_clean -purge
yosys stat
yosys write_json $::env(METAL_MAPPED)
