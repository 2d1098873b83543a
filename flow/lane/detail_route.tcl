# Before detailed routing: filler and decap cells, so that the router sees them and routes clean around them
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
