# Own sign-off scripts

PYTHON ?= python3
OWN_TOP_OUT ?= build/signoff/vcp_top
OWN_TILE_OUT ?= build/signoff/vcp_tile
OWN_WORK ?= build/own_checks
OWN_FLAT_JOBS ?= 2
OWN_FLAT_THREADS ?= 2
OWN_POWER_THREADS ?= 4

.PHONY: flat-timing clock-skew vt-share power-ratio own-checks own-checks-negative own-views-placed

OWN_FLAT = $(PYTHON) scripts/flat_timing/flat_timing.py --top-out $(OWN_TOP_OUT) --tile-out $(OWN_TILE_OUT) \
  --work $(OWN_WORK)/flat_timing --jobs $(OWN_FLAT_JOBS) --threads $(OWN_FLAT_THREADS)
OWN_SKEW = $(PYTHON) scripts/clock_tree/clock_tree.py --flat $(OWN_WORK)/flat_timing
OWN_VT = $(PYTHON) scripts/vt_share.py --netlist vcp_tile=$(OWN_TILE_OUT)/layout/final.v \
  --netlist vcp_top=$(OWN_TOP_OUT)/layout/final.v
# Views without a clock tree need ideal clocks: OWN_POWER_ARGS=--ideal-clock-slew 50
OWN_POWER_ARGS ?=
OWN_POWER = $(PYTHON) scripts/power_ratio/power_ratio.py --top-out $(OWN_TOP_OUT) --tile-out $(OWN_TILE_OUT) \
  --work $(OWN_WORK)/power_ratio --threads $(OWN_POWER_THREADS) $(OWN_POWER_ARGS)

# Setup and hold of the top with all eight tiles
flat-timing:
	$(OWN_FLAT)

# Skew and insertion, from the clock arrivals of the flat timing
clock-skew:
	$(OWN_SKEW)

vt-share:
	$(OWN_VT)

# Idle over load power, from two windows of the workload on the final netlists
power-ratio:
	$(OWN_POWER)

# Every script, each run even when one before it fails
own-checks:
	@failed=""; \
	$(OWN_FLAT) || failed="$$failed flat-timing"; \
	$(OWN_SKEW) || failed="$$failed clock-skew"; \
	$(OWN_VT) || failed="$$failed vt-share"; \
	$(OWN_POWER) || failed="$$failed power-ratio"; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Each script on a bad input, which must fail
own-checks-negative:
	$(PYTHON) tests/own_checks/run_negative.py --work $(OWN_WORK)/negative

# Netlists and estimated parasitics from the placed databases, for a run before routing:
# make own-checks OWN_TOP_OUT=build/own_checks/placed/vcp_top OWN_TILE_OUT=build/own_checks/placed/vcp_tile
own-views-placed:
	VIEWS_OUT=$(OWN_WORK)/placed/vcp_tile VIEWS_ODB=build/vcp_tile/3_place.odb VIEWS_LIBS="$(LIBS_SS)" \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/flat_timing/placement_views.tcl
	VIEWS_OUT=$(OWN_WORK)/placed/vcp_top VIEWS_ODB=build/vcp_top/placed.odb \
	  VIEWS_LIBS="$(LIBS_SS) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/vcp_tile/views/vcp_tile_ss.lib" \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/flat_timing/placement_views.tcl
