# Small routed case for the routed-repair probe: gcd on asap7, slow and fast corners

export PLATFORM = asap7
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = probe_gcd
export WORK_HOME = $(PROBE_WORK)

# netlist from synthesis at SS, copied in as the flow's own
export SYNTH_NETLIST_FILES = $(PROBE_NETLIST)
export SDC_FILE = $(PROBE_HOME)/gcd.sdc
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan and placement
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.5
export PLACE_DENSITY = 0.60
export OR_SEED = 1

# clock tree and repair
# Hold is repaired at FF with the flow's margin only, so that the probe's
# second pass, with a larger margin, has work to do on the routed layout.
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1
