# Setup repair after placement

# The flow's step does not apply the list of barred cells, and the repair
# would bring in the small xp cells that the rest of the flow keeps out.
set_dont_use $::env(DONT_USE_CELLS)
