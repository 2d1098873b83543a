# Before global route: the project's constraints once more

# The SDC that the flow writes after the tree names the state store's derate twice and the channel stores' not at all.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
