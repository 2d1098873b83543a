# M8 and M9 resistance for the final drop analysis

# The platform gives the two top layers no resistance, and the analysis
# stops on them (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
