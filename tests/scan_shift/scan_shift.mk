# SCAN SHIFT SIMULATION
# make scan-shift LEVEL=mtr_peer (or mtr_top). SCAN_NETLIST and SCAN_CHAINS override the
# stitched netlist and chain file of the level.
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_SEED ?= 1
# Icarus by default; SCAN_SIMULATOR=verilator for the top, where Icarus is slow.
SCAN_SIMULATOR ?=

.PHONY: scan-shift
scan-shift:
	@test -n "$(LEVEL)" || { echo "SCAN SHIFT FAIL no LEVEL given (mtr_peer or mtr_top)"; exit 1; }
	python3 tests/scan_shift/scan_shift.py $(LEVEL) --out $(SCAN_SHIFT_DIR)/$(LEVEL) --seed $(SCAN_SHIFT_SEED) \
		$(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) \
		$(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR))
