# Tools of the setup loss analysis. A routed DEF is timed in OpenROAD, on
# sign-off's extraction, as sign-off times it. A stage database of the flow
# can be read only by laypnr, which times it on estimated wires.

analysis_signoff_timing = openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit $(1)
analysis_stage_timing = /usr/local/bin/laypnr -no_init -threads $(SLICE_THREADS) -exit $(1)
