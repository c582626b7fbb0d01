# Project checks outside sign-off

PYTHON ?= python3
XCHECK_WORK ?= build/xcheck
XCHECK_FAULT ?= tests/faults/xcheck_port_valid.patch

.PHONY: xcheck xcheck-fault scan-shift

# Four-state reset check
xcheck:
	$(PYTHON) scripts/xcheck/xcheck.py --work $(XCHECK_WORK)

# Same check on a broken copy, which must fail
xcheck-fault:
	$(PYTHON) scripts/xcheck/xcheck.py --work $(XCHECK_WORK)/fault --fault $(XCHECK_FAULT)

# Scan shift through every chain of the stitched databases
SCAN_SHIFT_WORK ?= build/scan_shift
SCAN_SHIFT_TIMEOUT ?= 10800
SCAN_TILE_DB ?= build/vcp_tile/final.odb
SCAN_TILE_CHAINS ?= build/vcp_tile/scan_chains_cts.json
SCAN_TOP_DB ?= build/vcp_top/final.odb
SCAN_TOP_CHAINS ?= build/vcp_top/scan_chains.json

.PHONY: scan-shift-tile scan-shift-top

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(PYTHON) scripts/scan_shift/scan_shift.py --top vcp_tile --work $(SCAN_SHIFT_WORK)/vcp_tile \
	  --odb $(SCAN_TILE_DB) --chains $(SCAN_TILE_CHAINS) --timeout $(SCAN_SHIFT_TIMEOUT)

# The top runs on the tile's own netlist, and the macros on their behavioural models. The top's
# chains pass through the tiles' chains, whose lengths come from the tile's records.
scan-shift-top:
	$(PYTHON) scripts/scan_shift/scan_shift.py --top vcp_top --work $(SCAN_SHIFT_WORK)/vcp_top \
	  --odb $(SCAN_TOP_DB) --odb $(SCAN_TILE_DB) --chains $(SCAN_TOP_CHAINS) --tile-chains $(SCAN_TILE_CHAINS) \
	  --model sim/fakeregfile_64x64.v --model sim/fakeregfile_128x64.v --timeout $(SCAN_SHIFT_TIMEOUT)
