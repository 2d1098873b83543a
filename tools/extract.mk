# Sign-off's parasitics come from OpenROAD's extractor, the one that sign-off
# runs. laypnr's own extractor, on the same DEF, rules and via resistances,
# gave the slice 14% more capacitance at the median and 1.5% less
# resistance, under each of its engine versions and settings tried. Every
# timing read of a routed layout in the flow reads this extraction.

EXTRACT_TOOL := openroad
EXTRACT_THREADS := 4
extract_script = $(EXTRACT_TOOL) -no_init -no_splash -threads $(EXTRACT_THREADS) -exit $(1)
