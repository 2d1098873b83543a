# Slew and setup repair at global route

estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental
