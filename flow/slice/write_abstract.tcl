# The slice's LEF abstract: size and pins from the routed database

# Its obstructions are replaced by cover_abstract.py, so the writer's
# cheapest form serves.
read_db $::env(SLICE_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_ABSTRACT)
