# vcp_tile flow through placement

include flow/common/platform.mk

TILE_LANES ?= 8
TILE_BUILD := build/vcp_tile$(if $(filter-out 8,$(TILE_LANES)),/lanes$(TILE_LANES))
TILE_SDC := constraints/vcp_tile.func.sdc
TILE_SHIFT_SDC := constraints/vcp_tile.shift.sdc

# RTL from the design description, else the tile folder
TILE_JSON := designs/vcp_tile.json
TILE_RTL ?= $(if $(wildcard $(TILE_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))'),$(wildcard rtl/tile/*.sv) rtl/common/vcp_clock_gate.sv)

# Floorplan settings
TILE_UTILIZATION := 0.58
TILE_ASPECT := 2.0
TILE_CORE_MARGIN := 0.54
TILE_NORTH_MARGIN := 1.08
TILE_STRAP_PITCH := 4.32
TILE_STRAP_OFFSET := 1.08

# Placement and scan settings
# A target of 0.60 cost 35 ps of setup at placement and left the north rows
# nearly as full after the clock tree, so 0.66 stays.
TILE_PLACE_DENSITY := 0.66
TILE_TOP_LAYER := M5
TILE_SCAN_CHAINS := 2
TILE_SYNC_FIRST_STAGE := *.meta

export TILE_UTILIZATION TILE_ASPECT TILE_CORE_MARGIN TILE_NORTH_MARGIN TILE_STRAP_PITCH TILE_STRAP_OFFSET
export TILE_PLACE_DENSITY TILE_TOP_LAYER TILE_SCAN_CHAINS TILE_SYNC_FIRST_STAGE TILE_SDC TILE_SHIFT_SDC

# Clock tree and repair settings
TILE_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TILE_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TILE_CTS_CLUSTER_SIZE := 30
TILE_CTS_CLUSTER_DIAMETER := 50
TILE_CTS_LEAF_BUFFER := BUFx12f_ASAP7_75t_L
TILE_CTS_DIRECT_REGISTERS := 16
TILE_CTS_DIRECT_GATE := ICGx5_ASAP7_75t_L
TILE_CTS_LEAF_REACH := 10
# After the tree is built, second-level gates with at least this many registers
# get a trunk buffer of their own. Delay buffers are then removed or added, one
# step (BUFx12f into BUFx12f at SS) at a time, until each branch sits at the
# mean arrival of the registers that had none.
TILE_CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
TILE_CTS_TRUNK_REGISTERS := 64
TILE_CTS_DELAY_BUFFER := BUFx12f_ASAP7_75t_L
TILE_CTS_DELAY_STEP := 18
TILE_SETUP_MARGIN := 5
TILE_HOLD_MARGIN := 5
export TILE_CTS_ROOT_BUFFER TILE_CTS_BUFFERS TILE_CTS_CLUSTER_SIZE TILE_CTS_CLUSTER_DIAMETER TILE_CTS_LEAF_BUFFER
export TILE_CTS_DIRECT_REGISTERS TILE_CTS_DIRECT_GATE TILE_CTS_LEAF_REACH TILE_CTS_TRUNK_BUFFER TILE_CTS_TRUNK_REGISTERS TILE_CTS_DELAY_BUFFER TILE_CTS_DELAY_STEP
export TILE_SETUP_MARGIN TILE_HOLD_MARGIN

# Chain order after the tree
# A hop from QN to the next SI misses hold when the capture clock, derated late,
# comes after the launch clock, derated early, by more than the clock-to-output
# covers. Only the path below the two flops' common clock driver is derated, so
# the walk prefers flops on the same branch. It accepts 2 um of extra wire for
# each picosecond of hold shortfall at FF, about what one hold buffer and its
# wire cost. The allowance is the clock-to-output at FF (28 ps) less the hold
# time (7 ps), the hold uncertainty (10 ps) and a margin of 5 ps.
TILE_SCAN_ORDER_WEIGHT := 2
TILE_CLOCK_DERATE := 0.05
TILE_SCAN_ORDER_ALLOWANCE := 6
export TILE_SCAN_ORDER_WEIGHT TILE_CLOCK_DERATE TILE_SCAN_ORDER_ALLOWANCE

# Routing, fill and stream settings
# Capacity held back per layer at global route, so that long wires leave M2 and
# M3 to pin access and climb to M4 and M5. Only the global router reads these.
TILE_GRT_ADJUSTMENT := M2 0.6 M3 0.4 M4 0.15 M5 0.1
TILE_GRT_SETUP_LIMIT := 20
# Detailed routing keeps 12 threads on every run, so that its result repeats
# (8 threads took 5 hours on a shared machine).
TILE_ROUTE_THREADS := 12
TILE_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

export TILE_GRT_ADJUSTMENT TILE_GRT_SETUP_LIMIT TILE_ROUTE_THREADS TILE_FILL_CELLS CELL_GDS RCX_RULES

TILE_ENV = BUILD_DIR=$(TILE_BUILD) LANES=$(TILE_LANES) TMPDIR=/tmp CLOCK_GATE_LIBERTY=$(TILE_BUILD)/liberty

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-views tile-picture tile-check tile-check-test tile-early tile-faults
.PHONY: tile-vt-test tile-views-grt tile-views-route tile-liberty tile-cts tile-grt tile-route tile-fill tile-eco1 tile-eco2 tile-eco tile-gds tile-final tile-handoff tile-route-picture

# Synthesis
TILE_SYNTH_STAMP = $(TILE_BUILD)/1_synth.stamp --setting LANES=$(TILE_LANES) \
  --output $(TILE_BUILD)/synth.v \
  $(TILE_RTL) flow/tile/synth.tcl flow/common/platform.mk flow/common/cell_count.py

tile-synth:
	@mkdir -p $(TILE_BUILD)
	@if $(STAMP) check $(TILE_SYNTH_STAMP); then exit 0; fi; set -e; \
	echo "synth: vcp_tile at LANES=$(TILE_LANES)"; \
	$(TILE_ENV) RTL_FILES="$(TILE_RTL)" $(YOSYS) -q -c flow/tile/synth.tcl -l $(TILE_BUILD)/1_synth.log; \
	$(PYTHON) flow/common/cell_count.py $(TILE_BUILD)/synth.v $(TILE_BUILD)/synth_stat.txt; \
	$(STAMP) commit $(TILE_BUILD)/1_synth.stamp

# Floorplan: outline, grid, pins, scan flops
TILE_FLOORPLAN_STAMP = $(TILE_BUILD)/2_floorplan.stamp \
  --setting "$(TILE_UTILIZATION) $(TILE_ASPECT) $(TILE_CORE_MARGIN) $(TILE_NORTH_MARGIN) $(TILE_STRAP_PITCH) $(TILE_STRAP_OFFSET)" \
  --output $(TILE_BUILD)/2_floorplan.odb \
  $(TILE_BUILD)/synth.v flow/common/platform.mk flow/tile/outline.py flow/tile/floorplan.tcl flow/common/checks.tcl flow/tile/pins.py flow/tile/scan_swap.py

tile-floorplan: tile-synth
	@if $(STAMP) check $(TILE_FLOORPLAN_STAMP); then exit 0; fi; set -e; \
	echo "floorplan: outline"; \
	$(TILE_ENV) $(OPENROAD) -no_splash -no_init -python -exit flow/tile/outline.py $(TILE_BUILD)/synth.v $(TILE_BUILD)/2_1_outline.odb > $(TILE_BUILD)/2_1_outline.log 2>&1 || { tail -20 $(TILE_BUILD)/2_1_outline.log; exit 1; }; \
	grep '^outline:' $(TILE_BUILD)/2_1_outline.log; \
	echo "floorplan: tracks, taps and grid"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/floorplan.tcl,$(TILE_BUILD)/2_2_grid.log); \
	echo "floorplan: pins"; \
	$(OPENROAD) -no_splash -no_init -python -exit flow/tile/pins.py $(TILE_BUILD)/2_2_grid.odb $(TILE_BUILD)/2_3_pins.odb; \
	echo "floorplan: scan flops"; \
	$(OPENROAD) -no_splash -no_init -python -exit flow/tile/scan_swap.py $(TILE_BUILD)/2_3_pins.odb $(TILE_BUILD)/2_floorplan.odb; \
	$(STAMP) commit $(TILE_BUILD)/2_floorplan.stamp

# Global placement and scan chains
TILE_GLOBAL_STAMP = $(TILE_BUILD)/3_global.stamp \
  --setting "$(TILE_PLACE_DENSITY) $(TILE_TOP_LAYER) $(TILE_SCAN_CHAINS) $(TILE_SYNC_FIRST_STAGE)" \
  --output $(TILE_BUILD)/3_2_scan.odb \
  $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC) flow/common/platform.mk flow/common/liberty.tcl \
  flow/tile/global_place.tcl flow/tile/scan_stitch.py

tile-global: tile-floorplan
	@if $(STAMP) check $(TILE_GLOBAL_STAMP); then exit 0; fi; set -e; \
	echo "global: timing-driven placement"; \
	$(TILE_ENV) CORNER=SS $(call openroad_tcl,flow/tile/global_place.tcl,$(TILE_BUILD)/3_1_global.log); \
	echo "global: scan chains"; \
	$(OPENROAD) -no_splash -no_init -python -exit flow/tile/scan_stitch.py $(TILE_BUILD)/3_1_global.odb $(TILE_BUILD)/3_2_scan.odb $(TILE_BUILD)/scan_chains.json; \
	$(STAMP) commit $(TILE_BUILD)/3_global.stamp

# Repair and legal placement
TILE_PLACE_STAMP = $(TILE_BUILD)/3_place.stamp \
  --output $(TILE_BUILD)/3_place.odb \
  $(TILE_BUILD)/3_2_scan.odb $(TILE_SDC) flow/common/platform.mk flow/common/liberty.tcl \
  flow/common/checks.tcl flow/tile/place.tcl

tile-place: tile-global
	@if $(STAMP) check $(TILE_PLACE_STAMP); then exit 0; fi; set -e; \
	echo "place: repair and legalize"; \
	$(TILE_ENV) CORNER=SS $(call openroad_tcl,flow/tile/place.tcl,$(TILE_BUILD)/3_3_place.log); \
	cat $(TILE_BUILD)/3_place.rpt; \
	$(STAMP) commit $(TILE_BUILD)/3_place.stamp

# Kit Liberty with the clock gates' shift arcs
TILE_SEQ_LIBS := $(foreach lib,$(LIBS_SS) $(LIBS_FF) $(LIBS_TT),$(if $(findstring _SEQ_,$(lib)),$(lib)))
TILE_GATE_LIBS = $(foreach lib,$(TILE_SEQ_LIBS),$(TILE_BUILD)/liberty/$(notdir $(lib)))
TILE_LIBERTY_STAMP = $(TILE_BUILD)/4_liberty.stamp $(foreach lib,$(TILE_GATE_LIBS),--output $(lib)) \
  $(TILE_SEQ_LIBS) flow/common/platform.mk flow/common/clock_gate_liberty.py

tile-liberty:
	@mkdir -p $(TILE_BUILD)
	@if $(STAMP) check $(TILE_LIBERTY_STAMP); then exit 0; fi; set -e; \
	$(PYTHON) flow/common/clock_gate_liberty.py $(TILE_BUILD)/liberty $(TILE_SEQ_LIBS); \
	$(STAMP) commit $(TILE_BUILD)/4_liberty.stamp

# Clock tree, port budgets from the tree, repair at both corners, then hold of the chains in shift
TILE_CTS_STAMP = $(TILE_BUILD)/4_cts.stamp \
  --setting "$(TILE_CTS_ROOT_BUFFER) $(TILE_CTS_BUFFERS) $(TILE_CTS_CLUSTER_SIZE) $(TILE_CTS_CLUSTER_DIAMETER) $(TILE_CTS_LEAF_BUFFER)" \
  --setting "$(TILE_CTS_DIRECT_REGISTERS) $(TILE_CTS_DIRECT_GATE) $(TILE_CTS_LEAF_REACH) $(TILE_CTS_TRUNK_BUFFER) $(TILE_CTS_TRUNK_REGISTERS) $(TILE_CTS_DELAY_BUFFER) $(TILE_CTS_DELAY_STEP)" \
  --setting "$(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_SCAN_ORDER_WEIGHT) $(TILE_CLOCK_DERATE) $(TILE_SCAN_ORDER_ALLOWANCE)" \
  --output $(TILE_BUILD)/4_cts.odb --output $(TILE_BUILD)/scan_chains_cts.json \
  $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/scan_chains.json $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_GATE_LIBS) \
  flow/common/platform.mk flow/common/corners.tcl flow/common/checks.tcl flow/tile/cts.tcl flow/tile/cts_balance.tcl \
  flow/tile/scan_order.py flow/tile/cts_repair.tcl flow/tile/cts_shift.tcl

tile-cts: tile-place tile-liberty
	@if $(STAMP) check $(TILE_CTS_STAMP); then exit 0; fi; set -e; \
	echo "cts: clock tree"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/cts.tcl,$(TILE_BUILD)/4_0_tree.log); \
	echo "cts: scan chains in clock order"; \
	$(TILE_ENV) $(OPENROAD) -no_splash -no_init -python -exit flow/tile/scan_order.py $(TILE_BUILD)/4_0_tree.odb \
	  $(TILE_BUILD)/4_0_arrivals.txt $(TILE_BUILD)/4_0_tree_arrivals.txt $(TILE_BUILD)/scan_chains.json \
	  $(TILE_BUILD)/4_0_scan.odb $(TILE_BUILD)/scan_chains_cts.json; \
	echo "cts: repair"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/cts_repair.tcl,$(TILE_BUILD)/4_1_cts.log); \
	cat $(TILE_BUILD)/4_cts.rpt; \
	echo "cts: hold of the scan chains"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/cts_shift.tcl,$(TILE_BUILD)/4_2_shift.log); \
	cat $(TILE_BUILD)/4_cts_shift.rpt; \
	$(STAMP) commit $(TILE_BUILD)/4_cts.stamp

# Global route, with a last repair on its parasitics
TILE_GRT_STAMP = $(TILE_BUILD)/5_1_grt.stamp \
  --setting "$(TILE_GRT_ADJUSTMENT) $(TILE_GRT_SETUP_LIMIT) $(TILE_HOLD_MARGIN)" \
  --output $(TILE_BUILD)/5_1_grt.odb \
  $(TILE_BUILD)/4_cts.odb $(TILE_SDC) $(TILE_GATE_LIBS) flow/common/platform.mk flow/common/corners.tcl \
  flow/common/checks.tcl flow/tile/global_route.tcl

tile-grt: tile-cts
	@if $(STAMP) check $(TILE_GRT_STAMP); then exit 0; fi; set -e; \
	echo "route: global route"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/global_route.tcl,$(TILE_BUILD)/5_1_grt.log); \
	cat $(TILE_BUILD)/5_1_grt.rpt; \
	$(STAMP) commit $(TILE_BUILD)/5_1_grt.stamp

# Detailed route
TILE_ROUTE_STAMP = $(TILE_BUILD)/5_route.stamp --setting "$(TILE_ROUTE_THREADS)" \
  --output $(TILE_BUILD)/5_route.odb \
  $(TILE_BUILD)/5_1_grt.odb flow/common/platform.mk flow/tile/detail_route.tcl

tile-route: tile-grt
	@if $(STAMP) check $(TILE_ROUTE_STAMP); then exit 0; fi; set -e; \
	echo "route: detailed route on $(TILE_ROUTE_THREADS) threads"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/detail_route.tcl,$(TILE_BUILD)/5_2_route.log); \
	grep '^detail_route:' $(TILE_BUILD)/5_2_route.log; \
	$(STAMP) commit $(TILE_BUILD)/5_route.stamp

# Fill cells
TILE_FILL_STAMP = $(TILE_BUILD)/6_fill.stamp --setting "$(TILE_FILL_CELLS)" \
  --output $(TILE_BUILD)/6_fill.odb --output $(TILE_BUILD)/6_fill.def \
  $(TILE_BUILD)/5_route.odb flow/common/platform.mk flow/common/checks.tcl flow/tile/fill.tcl

tile-fill: tile-route
	@if $(STAMP) check $(TILE_FILL_STAMP); then exit 0; fi; set -e; \
	echo "fill: every row"; \
	$(TILE_ENV) $(call openroad_tcl,flow/tile/fill.tcl,$(TILE_BUILD)/6_fill.log); \
	$(STAMP) commit $(TILE_BUILD)/6_fill.stamp

# Last repairs on the routed database, in two rounds and the threshold swaps
# Parasitics are extracted in sessions of their own, before and after each round.
# The first round repairs timing, hold, slew and capacitance, with a slew margin
# for nets whose placement estimate reads better than their extraction, makes the
# tile's clock tree edits (TILE_ECO1_EDITS) on the routed tile's extraction, and
# routes the changed nets. The second repairs hold by threshold swaps on the
# first one's extraction (below). The repairs read the tester inputs' earliest
# arrival from the shift mode (flow/tile/eco_hold.sdc), so that their hold is
# repaired for both modes, and each result is checked in both modes.
# On the first tree, the first round repaired in the functional mode alone and
# without the margin, and left shift-mode hold (-9.9 ps at FF on 19 intake
# registers) and 5 slew misses to sign-off (runs/vcp_tile_signoff.rst).
TILE_ECO_SLEW_MARGIN := 20
# The rounds' detailed route (flow/common/eco_route.tcl): passes of an attempt, and attempts, each in a
# session of its own. The tile's second round came down to one marker in its thirteenth pass and kept it
# through the following ones, about 7 minutes each.
TILE_ECO_ROUTE_END_ITER := 16
TILE_ECO_ROUTE_ATTEMPTS := 4
# The last attempt routes the whole tile again from its guides once an attempt has stopped on a pin
# without access, in as many passes as the tile's own detailed route
TILE_ECO_ROUTE_FULL_END_ITER := 64
# The first round's clock tree edits, chosen on the routed tile's figures (none when empty)
TILE_ECO1_EDITS := flow/tile/eco_clock.tcl
TILE_ECO_ENV = $(TILE_ENV) ECO_DIR=$(TILE_BUILD) ECO_ROUTE_END_ITER=$(TILE_ECO_ROUTE_END_ITER) ECO_ROUTE_ATTEMPTS=$(TILE_ECO_ROUTE_ATTEMPTS) \
  ECO_ROUTE_FULL_LAST=1 ECO_ROUTE_FULL_END_ITER=$(TILE_ECO_ROUTE_FULL_END_ITER) ECO_LIBS=flow/common/corners.tcl ECO_SDC=$(TILE_SDC) \
  ECO_SIGNAL_LAYERS=M2-$(TILE_TOP_LAYER) ECO_CLOCK_LAYERS=M4-$(TILE_TOP_LAYER) \
  ECO_GRT_ADJUSTMENT="$(TILE_GRT_ADJUSTMENT)" ECO_HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
  ECO_THREADS=$(TILE_ROUTE_THREADS) ECO_FILL_CELLS="$(TILE_FILL_CELLS)" ECO_FREE_PORTS="" \
  ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN)
TILE_ECO1_ENV = $(TILE_ECO_ENV) ECO_INPUT=6_fill ECO_OUTPUT=7_eco1 ECO_REPORT=eco1 ECO_EDIT_TCL=$(TILE_ECO1_EDITS)
# The second round repairs hold by threshold swaps (flow/common/eco_vt_hold.tcl): no cell moves and no
# wire changes. Endpoints under TILE_HOLD_MARGIN ps of hold slack get the cells of their paths, the
# launching register first, at the next higher threshold, where the worst setup slack stays at least
# TILE_ECO2_SETUP_GUARD ps or where it was. On the RTL with the 8-entry input queue the first round
# left one endpoint at -0.29 ps; a routed second round (56 hold buffers, 338 nets) then stopped twice on
# DRT-1231 at queue register pins that it had not touched, far from its new cells, and came clean only
# from the whole tile's guides, after 21 passes (runs/vcp_tile_route.rst).
TILE_ECO2_SETUP_GUARD := 5.0
TILE_ECO2_ENV = $(TILE_ECO_ENV) ECO_INPUT=7_eco1 ECO_OUTPUT=7_eco2 ECO_REPORT=eco2 \
  ECO_VT_HOLD_MARGIN=$(TILE_HOLD_MARGIN) ECO_VT_SETUP_GUARD=$(TILE_ECO2_SETUP_GUARD) ECO_VT_ORDER="L R" NUM_THREADS=4
TILE_ECO_REPAIR_SDC := flow/tile/eco_hold.sdc
TILE_ECO_SCRIPTS := flow/common/platform.mk flow/common/corners.tcl flow/common/checks.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_round.sh \
  flow/common/eco_extract.tcl flow/common/eco_report.tcl flow/common/eco_check.tcl
TILE_ECO_STAMP = $(TILE_BUILD)/7_eco.stamp \
  --setting "$(TILE_GRT_ADJUSTMENT) $(TILE_HOLD_MARGIN) $(TILE_ROUTE_THREADS) $(TILE_FILL_CELLS) $(TILE_ECO_SLEW_MARGIN) $(TILE_ECO1_EDITS)" \
  --setting "$(TILE_ECO_ROUTE_END_ITER) $(TILE_ECO_ROUTE_ATTEMPTS) $(TILE_ECO_ROUTE_FULL_END_ITER)" \
  --output $(TILE_BUILD)/7_eco1.odb --output $(TILE_BUILD)/7_eco1.def --output $(TILE_BUILD)/7_eco1.spef \
  $(TILE_BUILD)/6_fill.odb $(TILE_BUILD)/6_fill.def $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_ECO_REPAIR_SDC) \
  $(TILE_GATE_LIBS) $(TILE_ECO_SCRIPTS) flow/common/clock_edits.tcl $(TILE_ECO1_EDITS)
TILE_ECO2_STAMP = $(TILE_BUILD)/7_eco2.stamp \
  --setting "$(TILE_HOLD_MARGIN) $(TILE_ECO2_SETUP_GUARD) L R" \
  --output $(TILE_BUILD)/7_eco2.odb --output $(TILE_BUILD)/7_eco2.def --output $(TILE_BUILD)/7_eco2.spef \
  $(TILE_BUILD)/7_eco1.odb $(TILE_BUILD)/7_eco1.spef $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_ECO_REPAIR_SDC) \
  $(TILE_GATE_LIBS) flow/common/platform.mk flow/common/corners.tcl flow/common/eco_vt_hold.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

tile-eco1: tile-fill
	@if $(STAMP) check $(TILE_ECO_STAMP); then exit 0; fi; set -e; \
	echo "eco: parasitics of the routed database"; \
	$(TILE_ECO1_ENV) ECO_EXTRACT_DB=6_fill $(call openroad_tcl,flow/common/eco_extract.tcl,$(TILE_BUILD)/7_0_extract.log); \
	echo "eco: first round, clock tree edits ($(or $(TILE_ECO1_EDITS),none)), timing, hold, slew and capacitance on extracted parasitics"; \
	$(TILE_ECO1_ENV) ECO_SDC=$(TILE_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TILE_BUILD)/7_eco || exit 1; \
	echo "eco: parasitics and timing of the first round, functional and shift modes"; \
	$(TILE_ECO1_ENV) ECO_EXTRACT_DB=7_eco1 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TILE_BUILD)/7_2_extract.log); \
	$(TILE_ECO1_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TILE_BUILD)/7_3_check.log); \
	$(TILE_ECO1_ENV) ECO_SDC=$(TILE_SHIFT_SDC) ECO_REPORT=eco1_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TILE_BUILD)/7_3_check_shift.log); \
	cat $(TILE_BUILD)/eco1.rpt $(TILE_BUILD)/eco1_after.rpt $(TILE_BUILD)/eco1_shift_after.rpt; \
	grep '^eco_check:' $(TILE_BUILD)/7_3_check.log $(TILE_BUILD)/7_3_check_shift.log; \
	$(STAMP) commit $(TILE_BUILD)/7_eco.stamp

tile-eco2: tile-eco1
	@if $(STAMP) check $(TILE_ECO2_STAMP); then exit 0; fi; set -e; \
	echo "eco: second round, hold swaps on the first round's extraction"; \
	$(TILE_ECO2_ENV) ECO_SDC=$(TILE_ECO_REPAIR_SDC) $(call openroad_tcl,flow/common/eco_vt_hold.tcl,$(TILE_BUILD)/7_4_eco2.log); \
	grep '^eco_vt_hold:' $(TILE_BUILD)/7_4_eco2.log; \
	echo "eco: parasitics and timing of the second round, functional and shift modes"; \
	$(TILE_ECO2_ENV) ECO_EXTRACT_DB=7_eco2 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TILE_BUILD)/7_5_extract.log); \
	$(TILE_ECO2_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TILE_BUILD)/7_6_check.log); \
	$(TILE_ECO2_ENV) ECO_SDC=$(TILE_SHIFT_SDC) ECO_REPORT=eco2_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TILE_BUILD)/7_7_check_shift.log); \
	cat $(TILE_BUILD)/eco2.rpt $(TILE_BUILD)/eco2_after.rpt $(TILE_BUILD)/eco2_shift_after.rpt; \
	grep '^eco_check:' $(TILE_BUILD)/7_6_check.log $(TILE_BUILD)/7_7_check_shift.log; \
	$(STAMP) commit $(TILE_BUILD)/7_eco2.stamp

# Last setup repairs by threshold swap (flow/common/eco_vt.tcl), no cell moved and no wire
# changed: R cells on paths with under TILE_VT_MARGIN ps of setup slack become L cells of the
# same footprint, where their outputs keep TILE_VT_HOLD_GUARD ps of hold slack. On the new tree
# the second round left setup at -0.017 ps on one endpoint, through a chain of MAJx2 R cells.
TILE_VT_MARGIN := 5.0
TILE_VT_HOLD_GUARD := 10.0
TILE_ECO3_ENV = $(TILE_ECO_ENV) ECO_INPUT=7_eco2 ECO_OUTPUT=final ECO_REPORT=eco3 \
  ECO_VT_MARGIN=$(TILE_VT_MARGIN) ECO_VT_HOLD_GUARD=$(TILE_VT_HOLD_GUARD) ECO_VT_ORDER="R L" NUM_THREADS=4
TILE_ECO3_STAMP = $(TILE_BUILD)/7_eco3.stamp --setting "$(TILE_VT_MARGIN) $(TILE_VT_HOLD_GUARD) R L" \
  --output $(TILE_BUILD)/final.odb --output $(TILE_BUILD)/final.def --output $(TILE_BUILD)/final.spef \
  $(TILE_BUILD)/7_eco2.odb $(TILE_BUILD)/7_eco2.spef $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_GATE_LIBS) \
  flow/common/platform.mk flow/common/corners.tcl flow/common/eco_vt.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

tile-eco: tile-eco2
	@if $(STAMP) check $(TILE_ECO3_STAMP); then exit 0; fi; set -e; \
	echo "eco: threshold swaps on the second round's extraction"; \
	$(TILE_ECO3_ENV) $(call openroad_tcl,flow/common/eco_vt.tcl,$(TILE_BUILD)/7_8_vt.log); \
	grep '^eco_vt:' $(TILE_BUILD)/7_8_vt.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TILE_ECO3_ENV) ECO_EXTRACT_DB=final $(call openroad_tcl,flow/common/eco_extract.tcl,$(TILE_BUILD)/7_9_extract.log); \
	$(TILE_ECO3_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TILE_BUILD)/7_10_check.log); \
	$(TILE_ECO3_ENV) ECO_SDC=$(TILE_SHIFT_SDC) ECO_REPORT=eco3_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TILE_BUILD)/7_11_check_shift.log); \
	cat $(TILE_BUILD)/eco3.rpt $(TILE_BUILD)/eco3_after.rpt $(TILE_BUILD)/eco3_shift_after.rpt; \
	grep '^eco_check:' $(TILE_BUILD)/7_10_check.log $(TILE_BUILD)/7_11_check_shift.log; \
	$(STAMP) commit $(TILE_BUILD)/7_eco3.stamp

# The threshold swap's footprint comparison on good and bad inputs
tile-vt-test:
	OPENROAD=$(OPENROAD) bash tests/flow_faults/vt_footprint.sh

# GDS streamed from the final DEF, cells kept as instances
TILE_GDS_STAMP = $(TILE_BUILD)/8_gds.stamp --output $(TILE_BUILD)/final.gds \
  $(TILE_BUILD)/final.def flow/common/platform.mk flow/common/stream.py

tile-gds: tile-eco
	@if $(STAMP) check $(TILE_GDS_STAMP); then exit 0; fi; set -e; \
	echo "gds: stream"; \
	$(KLAYOUT_PYTHON) flow/common/stream.py $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds vcp_tile; \
	$(STAMP) commit $(TILE_BUILD)/8_gds.stamp

tile-final: tile-gds

# Hand-off views of the final tile, one session a corner
# They replace the placed views that the top reads, unless another folder is named.
TILE_HANDOFF_DIR ?= $(TILE_BUILD)/views
export TILE_HANDOFF_DIR
TILE_HANDOFF_STAMP = $(TILE_BUILD)/9_handoff.stamp \
  --output $(TILE_HANDOFF_DIR)/vcp_tile.lef --output $(TILE_HANDOFF_DIR)/vcp_tile.v \
  --output $(TILE_HANDOFF_DIR)/vcp_tile.sdc \
  $(foreach corner,ss tt ff,--output $(TILE_HANDOFF_DIR)/vcp_tile_$(corner).lib --output $(TILE_HANDOFF_DIR)/vcp_tile_$(corner).spef) \
  $(TILE_BUILD)/final.odb $(TILE_SDC) flow/common/platform.mk flow/common/liberty.tcl flow/tile/handoff.tcl

tile-handoff: tile-final
	@if $(STAMP) check $(TILE_HANDOFF_STAMP); then exit 0; fi; set -e; \
	for corner in SS TT FF; do \
	  echo "handoff: $$corner"; \
	  $(TILE_ENV) CORNER=$$corner $(call openroad_tcl,flow/tile/handoff.tcl,$(TILE_BUILD)/9_handoff_$$corner.log); \
	done; \
	ls $(TILE_HANDOFF_DIR); \
	$(STAMP) commit $(TILE_BUILD)/9_handoff.stamp

# Interim views of the routed tile before its ECO rounds, written like the hand-off views, so that the top can
# be placed and routed while the rounds run. Their LEF must equal the hand-off LEF, which the top's first ECO
# round checks before it reads the hand-off timing.
TILE_ROUTE_VIEWS := $(TILE_BUILD)/views_route
TILE_VIEWS_ROUTE_STAMP = $(TILE_BUILD)/6_views_route.stamp \
  --output $(TILE_ROUTE_VIEWS)/vcp_tile.lef --output $(TILE_ROUTE_VIEWS)/vcp_tile.v \
  $(foreach corner,ss tt ff,--output $(TILE_ROUTE_VIEWS)/vcp_tile_$(corner).lib) \
  $(TILE_BUILD)/6_fill.odb $(TILE_SDC) flow/common/platform.mk flow/common/liberty.tcl flow/tile/handoff.tcl

tile-views-route: tile-fill
	@if $(STAMP) check $(TILE_VIEWS_ROUTE_STAMP); then exit 0; fi; set -e; \
	for corner in SS TT FF; do \
	  echo "views from the routed tile: $$corner"; \
	  $(TILE_ENV) CORNER=$$corner HANDOFF_DB=6_fill TILE_HANDOFF_DIR=$(TILE_ROUTE_VIEWS) \
	    $(call openroad_tcl,flow/tile/handoff.tcl,$(TILE_BUILD)/6_views_route_$$corner.log); \
	done; \
	ls $(TILE_ROUTE_VIEWS); \
	$(STAMP) commit $(TILE_BUILD)/6_views_route.stamp

# Layout picture of the routed tile
tile-route-picture: tile-final
	@$(KLAYOUT_PYTHON) flow/common/picture.py $(TILE_BUILD)/final.def runs/vcp_tile_route.png 900 450

# Abstract views for the top, one session a corner
TILE_VIEWS_STAMP = $(TILE_BUILD)/4_views.stamp \
  --output $(TILE_BUILD)/views/vcp_tile.lef --output $(TILE_BUILD)/views/vcp_tile_ss.lib --output $(TILE_BUILD)/views/vcp_tile_tt.lib --output $(TILE_BUILD)/views/vcp_tile_ff.lib \
  $(TILE_BUILD)/3_place.odb $(TILE_SDC) flow/common/platform.mk flow/common/liberty.tcl flow/tile/views.tcl

tile-views: tile-place
	@if $(STAMP) check $(TILE_VIEWS_STAMP); then exit 0; fi; set -e; \
	for corner in SS TT FF; do \
	  echo "views: $$corner"; \
	  $(TILE_ENV) CORNER=$$corner $(call openroad_tcl,flow/tile/views.tcl,$(TILE_BUILD)/4_views_$$corner.log); \
	done; \
	ls $(TILE_BUILD)/views; \
	$(STAMP) commit $(TILE_BUILD)/4_views.stamp

# Interim views from the global-route database, clock tree and repairs included,
# for top runs ahead of the routed tile; the hand-off views replace them.
TILE_VIEWS_GRT_STAMP = $(TILE_BUILD)/5_views_grt.stamp \
  --output $(TILE_BUILD)/views_grt/vcp_tile.lef --output $(TILE_BUILD)/views_grt/vcp_tile_ss.lib \
  --output $(TILE_BUILD)/views_grt/vcp_tile_tt.lib --output $(TILE_BUILD)/views_grt/vcp_tile_ff.lib \
  $(TILE_BUILD)/5_1_grt.odb $(TILE_SDC) flow/common/platform.mk flow/common/liberty.tcl flow/tile/views.tcl

tile-views-grt: tile-grt
	@if $(STAMP) check $(TILE_VIEWS_GRT_STAMP); then exit 0; fi; set -e; \
	for corner in SS TT FF; do \
	  echo "views from global route: $$corner"; \
	  $(TILE_ENV) CORNER=$$corner VIEWS_DB=5_1_grt VIEWS_DIR=views_grt \
	    $(call openroad_tcl,flow/tile/views.tcl,$(TILE_BUILD)/5_views_grt_$$corner.log); \
	done; \
	ls $(TILE_BUILD)/views_grt; \
	$(STAMP) commit $(TILE_BUILD)/5_views_grt.stamp

# Layout picture of the placement
tile-picture: tile-place
	@$(KLAYOUT_PYTHON) flow/common/picture.py $(TILE_BUILD)/3_place.def $(TILE_BUILD)/vcp_tile_place.png

# Floorplan and scan targets
tile-check: tile-place
	$(OPENROAD) -no_splash -no_init -python -exit scripts/check_floorplan.py --targets flow/tile/targets.json \
	  --floorplan $(TILE_BUILD)/2_floorplan.odb --placed $(TILE_BUILD)/3_place.odb \
	  --setting utilization=$(TILE_UTILIZATION) --setting aspect=$(TILE_ASPECT) \
	  --setting top_layer=$(TILE_TOP_LAYER) --setting chains=$(TILE_SCAN_CHAINS)

# The floorplan check on good and bad inputs
tile-check-test: tile-place
	bash tests/flow_faults/check_floorplan.sh

# Constraints and taps by sign-off, on the placed database
tile-early: tile-place
	signoff run signoff/vcp_tile.toml --early $(TILE_BUILD)/3_place.odb

# Flow checks on bad inputs
tile-faults: tile-place
	bash tests/flow_faults/run.sh
