# Slew repair behind the hold repair at global route

# The flow repairs slew before hold at this stage, and a few hold buffers
# were then driven past the 320 ps limit of the slow corner.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental
