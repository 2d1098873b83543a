# Tools of the scan shift runs and flat timing: poppy simulates, laypnr writes netlists and times

SCAN_SIMULATOR := poppy
SCAN_LAYOUT_TOOL := /usr/local/bin/laypnr
SCAN_THREADS := 4

# Four states from X, zero delay: the cells' specify blocks are off.
# $(call simulate_scan_shift,FILE_LIST,CHAIN_LIST,LEVEL)
simulate_scan_shift = $(SCAN_SIMULATOR) sim -f $(1) -nospecify --threads $(SCAN_THREADS) --seed 1 \
  --top scan_shift_tb $(if $(filter slice,$(3)),+define+SCAN_SLICE) +chains=$(2)

# netlist of a database: $(call write_scan_netlist,DATABASE,NETLIST)
write_scan_netlist = SCAN_DATABASE=$(1) SCAN_NETLIST=$(2) \
  $(SCAN_LAYOUT_TOOL) -no_init -threads $(SCAN_THREADS) -exit scripts/write_netlist.tcl

# one mode at one corner, with its settings in the environment
flat_timing_session = $(SCAN_LAYOUT_TOOL) -no_init -threads $(SCAN_THREADS) -exit scripts/flat_timing.tcl
