# vcp_top flow

include flow/common/platform.mk

TOP_BUILD := $(BUILD)/vcp_top
TOP_FLOW := flow/top
# The top is placed and routed on the tile's hand-off views, which its ECO rounds, streaming and sign-off read
# too. Interim views (views_route, views_grt) let a scratch top start ahead of the signed-off tile: the first
# ECO round then stops unless their LEF equals the hand-off LEF (the tile's ECO route can change its blockages).
TOP_TILE_VIEWS ?= $(BUILD)/vcp_tile/views
TOP_PLAN_VIEWS ?= $(TOP_TILE_VIEWS)
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/vcp_top.func.sdc
TOP_THREADS := 4

# Placement and scan settings
TOP_PLACE_DENSITY := 0.60
TOP_SYNC_FIRST_STAGE := *_sync.meta$$_DFF_P_

TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TILE_VIEWS=$(TOP_PLAN_VIEWS) TOP_SDC=$(TOP_SDC) \
	NUM_THREADS=$(TOP_THREADS) TMPDIR=/tmp
TOP_OPENROAD := $(OPENROAD) -no_splash -no_init -threads $(TOP_THREADS)
TOP_TIMING_INPUTS := $(TOP_SDC) $(TOP_PLAN_VIEWS)/vcp_tile_ss.lib $(TOP_PLAN_VIEWS)/vcp_tile_ff.lib \
	$(TOP_FLOW)/libs.tcl flow/common/platform.mk

.PHONY: top-synth top-floorplan top-global top-place top-picture top-check top-early top-clean
.PHONY: top-grid-probe top-signoff top-liberty top-cts top-grt top-grt-probe top-route top-fill top-eco1 top-eco2 top-eco top-eco4 top-eco5 top-eco6 top-eco7 top-eco8 top-eco9 top-eco10 top-eco11 top-eco12 top-gds top-final top-route-picture top-clock-picture top-trunk-guides

# Synthesis at the slow corner, the tile as a Liberty cell
# Synthesis sees only the tile's ports, so a view with new timing alone does not start it again.
TOP_MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib $(TOP_PLAN_VIEWS)/vcp_tile_ss.lib
TOP_SYNTH_STAMP = $(TOP_BUILD)/1_synth.stamp --output $(TOP_BUILD)/synth.v \
  $(TOP_RTL) $(TOP_BUILD)/tile_ports.txt $(TOP_FLOW)/synth.tcl flow/common/platform.mk flow/common/cell_count.py

top-synth:
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@$(PYTHON) $(TOP_FLOW)/tile_ports.py $(TOP_PLAN_VIEWS)/vcp_tile_ss.lib $(TOP_BUILD)/tile_ports.txt
	@if $(STAMP) check $(TOP_SYNTH_STAMP); then exit 0; fi; set -e; \
	echo "synth: vcp_top"; \
	BUILD_DIR=$(TOP_BUILD) TMPDIR=/tmp RTL_FILES="$(TOP_RTL)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(YOSYS) -q -c $(TOP_FLOW)/synth.tcl -l $(TOP_BUILD)/logs/1_synth.log; \
	$(PYTHON) flow/common/cell_count.py $(TOP_BUILD)/synth.v $(TOP_BUILD)/reports/synth_cells.txt; \
	$(STAMP) commit $(TOP_BUILD)/1_synth.stamp

# Floorplan: die, macros, pins, grid, scan flops
TOP_FLOORPLAN_STAMP = $(TOP_BUILD)/2_floorplan.stamp --output $(TOP_BUILD)/2_5_scan.odb \
  $(TOP_BUILD)/synth.v $(TOP_PLAN_VIEWS)/vcp_tile.lef flow/common/platform.mk \
  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.py $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/rail_vias.tcl \
  flow/tile/scan_swap.py

top-floorplan: top-synth
	@if $(STAMP) check $(TOP_FLOORPLAN_STAMP); then exit 0; fi; set -e; \
	echo "floorplan: die and rows"; \
	$(TOP_ENV) $(call openroad_tcl,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/2_1_floorplan.log); \
	grep '^Die' $(TOP_BUILD)/logs/2_1_floorplan.log; \
	echo "floorplan: macros"; \
	$(TOP_ENV) $(TOP_OPENROAD) -python -exit $(TOP_FLOW)/macros.py > $(TOP_BUILD)/logs/2_2_macros.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_2_macros.log; exit 1; }; \
	echo "floorplan: pins"; \
	$(TOP_ENV) $(call openroad_tcl,$(TOP_FLOW)/pins.tcl,$(TOP_BUILD)/logs/2_3_pins.log); \
	echo "floorplan: taps and grid"; \
	$(TOP_ENV) $(call openroad_tcl,$(TOP_FLOW)/grid.tcl,$(TOP_BUILD)/logs/2_4_grid.log); \
	echo "floorplan: scan flops"; \
	$(TOP_OPENROAD) -python -exit flow/tile/scan_swap.py $(TOP_BUILD)/2_4_grid.odb $(TOP_BUILD)/2_5_scan.odb \
	  > $(TOP_BUILD)/logs/2_5_scan.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/2_5_scan.log; exit 1; }; \
	grep '^scan_swap' $(TOP_BUILD)/logs/2_5_scan.log; \
	$(STAMP) commit $(TOP_BUILD)/2_floorplan.stamp

# Port registers, global placement and scan chains through the tiles
TOP_GLOBAL_STAMP = $(TOP_BUILD)/3_global.stamp --setting '$(TOP_PLACE_DENSITY) $(TOP_SYNC_FIRST_STAGE) $(TOP_SCAN_OUT_BUFFER)' \
  --output $(TOP_BUILD)/3_2_scan.odb --output $(TOP_BUILD)/scan_chains.json \
  $(TOP_BUILD)/2_5_scan.odb $(TOP_TIMING_INPUTS) $(TOP_FLOW)/port_registers.py $(TOP_FLOW)/global_place.tcl \
  $(TOP_FLOW)/scan_stitch.py

top-global: top-floorplan
	@if $(STAMP) check $(TOP_GLOBAL_STAMP); then exit 0; fi; set -e; \
	echo "global: port registers beside their pins"; \
	$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/port_registers.py $(TOP_BUILD)/2_5_scan.odb $(TOP_BUILD)/3_0_ports.odb \
	  > $(TOP_BUILD)/logs/3_0_ports.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/3_0_ports.log; exit 1; }; \
	grep '^port_registers' $(TOP_BUILD)/logs/3_0_ports.log; \
	echo "global: timing-driven placement"; \
	$(TOP_ENV) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(call openroad_tcl,$(TOP_FLOW)/global_place.tcl,$(TOP_BUILD)/logs/3_1_global.log); \
	echo "global: scan chains"; \
	TOP_SYNC_FIRST_STAGE='$(TOP_SYNC_FIRST_STAGE)' TOP_SCAN_OUT_BUFFER=$(TOP_SCAN_OUT_BUFFER) \
	  $(TOP_OPENROAD) -python -exit $(TOP_FLOW)/scan_stitch.py \
	  $(TOP_BUILD)/3_1_global.odb $(TOP_BUILD)/3_2_scan.odb $(TOP_BUILD)/scan_chains.json \
	  > $(TOP_BUILD)/logs/3_2_scan.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/3_2_scan.log; exit 1; }; \
	grep '^scan_stitch' $(TOP_BUILD)/logs/3_2_scan.log | grep -v 'chain [0-9]* has'; \
	$(STAMP) commit $(TOP_BUILD)/3_global.stamp

# Repair and legal placement
TOP_PLACE_STAMP = $(TOP_BUILD)/3_place.stamp --output $(TOP_BUILD)/placed.odb \
  $(TOP_BUILD)/3_2_scan.odb $(TOP_TIMING_INPUTS) $(TOP_FLOW)/place.tcl flow/common/checks.tcl

top-place: top-global
	@if $(STAMP) check $(TOP_PLACE_STAMP); then exit 0; fi; set -e; \
	echo "place: repair and legalize"; \
	$(TOP_ENV) $(call openroad_tcl,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/3_3_place.log); \
	cat $(TOP_BUILD)/reports/3_place.rpt; \
	$(STAMP) commit $(TOP_BUILD)/3_place.stamp

# Clock tree settings
# The SRAM lead is how far the macros' clock pins are scheduled ahead of the top registers.
TOP_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_CLUSTER_SIZE := 30
TOP_CTS_CLUSTER_DIAMETER := 50
TOP_CTS_GATE := ICGx3_ASAP7_75t_L
TOP_CTS_SRAM_BUFFER := BUFx6f_ASAP7_75t_L
TOP_CTS_SRAM_LEAD := 50
TOP_CTS_INSERTION_LIMIT := 600
# Trim buffers lift early tile pins, gates and leaf nets; branch chains aim their latest 1% at the
# registers' target and this allowance, about half the tile's own spread.
TOP_CTS_TRIM_BUFFER := BUFx2_ASAP7_75t_L
TOP_CTS_LATE_ALLOWANCE := 20
# Leaf nets whose pins spread wider are split right after the tree is built (flow/top/cts_split.tcl), the rule
# of the second ECO round (flow/top/eco_clock.tcl)
TOP_CTS_LEAF_SPREAD := 70
# After the trims on the placement estimate, trim again with each round measured on a global route of the
# tree (flow/top/cts.tcl). Off until its first run has ended and been read (runs/vcp_top_cts.rst).
TOP_CTS_GRT_TRIM := 0
TOP_SCAN_OUT_BUFFER := BUFx4_ASAP7_75t_L
TOP_SETUP_MARGIN := 5
TOP_HOLD_MARGIN := 5

# Routing, fill and stream settings
# Detailed routing keeps 8 threads on every run, so that its result repeats.
# Over the tiles M6 and M7 are the only free layers and carry no pins, so they keep no reserve.
# With 0.2 on M2 to M5 and 0.1 on M6 and M7 the router spent its congestion iterations ripping up the
# spine's nets, clock nets with them, which came back with detours (a 59 um clock net got 295 um of
# guides; the top registers' clock at SS spread to 604-906 ps, p5 to max). With 0.05 and 0 the same tree
# routed without overflow in 99 s, and its registers read 592-696 ps (p5 608, p95 656); the clock nets
# routed alone read 586-726 ps (p5 603, p95 631). Runs of 2026-12-20, runs/vcp_top_route.rst.
# That route's detailed route then slowed on M2 (278 markers after 16 passes, two thirds on M2, the pin-access
# layer). Pin access gets its reserve back on M2 and M3 alone: a scratch route with 0.3 and 0.2 there kept the clock
# registers at 603-734 ps (p95 686) and had 26,800, 11,087 and 9,780 markers after its first three detailed passes,
# against 37,531, 17,796 and 15,705 (runs/vcp_top_route.rst, Detailed route on the new global route).
TOP_GRT_ADJUSTMENT := 0.05
TOP_GRT_UPPER_ADJUSTMENT := 0.0
TOP_GRT_PIN_ADJUSTMENT := M2 0.3 M3 0.2
# The setup repair on global routes left scan_out[0] at -27.0 ps (its functional-mode budget, from a tile's
# scan output across the die); the routed database's ECO repairs it on extracted parasitics.
TOP_GRT_SETUP_LIMIT := 40
TOP_ROUTE_THREADS := 8
# Clock nets from the tree stage on: M6 and M7, and the tree stage's estimate on M6. On M4 to M7 the clock
# gates' trunk in the spine, whose horizontal tracks carry the buses between tiles and SRAMs, routed up to 2.7
# times its span (a 59 um arm 160 um long), and the routed top registers spread to 510.6-637.5 ps at SS (p5 to
# p95, latest 654.5 ps) against 469.8-512.8 ps estimated. With M6 and M7 (lower resistance, free over the tiles)
# the same placement routed to 491.2-556.2 ps (latest 584.1 ps), and setup before the ECO rounds went from
# -93.9 to -50.1 ps (runs/vcp_top_cts.rst). The stages before the tree keep M4 to M7: their clocks are ideal.
TOP_CLOCK_LAYERS := M6-M7
TOP_CLOCK_RC_LAYER := M6
# The ECO rounds' detailed routes run alone on the machine, on 12 threads on every run (their first pass
# revisits the whole die); the repairs and extractions around them run on one.
TOP_ECO_THREADS := 12
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_GDS_ALLOW_EMPTY := fakeregfile_*
TOP_TILE_GDS ?= $(BUILD)/vcp_tile/final.gds
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(TOP_TILE_VIEWS)/vcp_tile.lef

# Kit Liberty with the clock gates' shift arcs, for every stage from the clock tree on
TOP_SEQ_LIBS := $(foreach lib,$(LIBS_SS) $(LIBS_FF),$(if $(findstring _SEQ_,$(lib)),$(lib)))
TOP_GATE_LIBS = $(foreach lib,$(TOP_SEQ_LIBS),$(TOP_BUILD)/liberty/$(notdir $(lib)))
mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(TOP_BUILD)/liberty/$(notdir $(lib)),$(lib)))
TOP_LATE_ENV = $(TOP_ENV) LIBS_SS="$(call mended,$(LIBS_SS))" LIBS_FF="$(call mended,$(LIBS_FF))" \
	TOP_SHIFT_SDC=constraints/vcp_top.shift.sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	TOP_CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" \
	TOP_CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) TOP_CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
	TOP_CTS_GATE=$(TOP_CTS_GATE) TOP_CTS_SRAM_BUFFER=$(TOP_CTS_SRAM_BUFFER) TOP_CTS_SRAM_LEAD=$(TOP_CTS_SRAM_LEAD) \
	TOP_CTS_INSERTION_LIMIT=$(TOP_CTS_INSERTION_LIMIT) TOP_CTS_TRIM_BUFFER=$(TOP_CTS_TRIM_BUFFER) \
	TOP_CTS_LATE_ALLOWANCE=$(TOP_CTS_LATE_ALLOWANCE) TOP_SCAN_OUT_BUFFER=$(TOP_SCAN_OUT_BUFFER) \
	TOP_CTS_LEAF_SPREAD=$(TOP_CTS_LEAF_SPREAD) TOP_CTS_GRT_TRIM=$(TOP_CTS_GRT_TRIM) \
	TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	TOP_GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) TOP_GRT_UPPER_ADJUSTMENT=$(TOP_GRT_UPPER_ADJUSTMENT) \
	TOP_GRT_PIN_ADJUSTMENT="$(TOP_GRT_PIN_ADJUSTMENT)" TOP_GRT_SETUP_LIMIT=$(TOP_GRT_SETUP_LIMIT) \
	TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) TOP_FILL_CELLS="$(TOP_FILL_CELLS)" \
	TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_CLOCK_RC_LAYER=$(TOP_CLOCK_RC_LAYER)
TOP_LATE_INPUTS = $(TOP_SDC) constraints/vcp_top.shift.sdc $(TOP_PLAN_VIEWS)/vcp_tile_ss.lib \
	$(TOP_PLAN_VIEWS)/vcp_tile_ff.lib $(TOP_GATE_LIBS) $(TOP_FLOW)/libs.tcl flow/common/platform.mk flow/common/checks.tcl
TOP_ECO_INPUTS = $(TOP_SDC) constraints/vcp_top.shift.sdc $(TOP_TILE_VIEWS)/vcp_tile.lef $(TOP_TILE_VIEWS)/vcp_tile_ss.lib \
	$(TOP_TILE_VIEWS)/vcp_tile_ff.lib $(TOP_GATE_LIBS) $(TOP_FLOW)/libs.tcl flow/common/platform.mk flow/common/checks.tcl

TOP_LIBERTY_STAMP = $(TOP_BUILD)/4_liberty.stamp $(foreach lib,$(TOP_GATE_LIBS),--output $(lib)) \
  $(TOP_SEQ_LIBS) flow/common/platform.mk flow/common/clock_gate_liberty.py

top-liberty:
	@mkdir -p $(TOP_BUILD)/liberty
	@if $(STAMP) check $(TOP_LIBERTY_STAMP); then exit 0; fi; set -e; \
	$(PYTHON) flow/common/clock_gate_liberty.py $(TOP_BUILD)/liberty $(TOP_SEQ_LIBS); \
	$(STAMP) commit $(TOP_BUILD)/4_liberty.stamp

# Clock tree, repair at both corners, then hold of the chains in shift
TOP_CTS_STAMP = $(TOP_BUILD)/4_cts.stamp \
  --setting "$(TOP_CTS_ROOT_BUFFER) $(TOP_CTS_BUFFERS) $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_CLUSTER_DIAMETER)" \
  --setting "$(TOP_CTS_GATE) $(TOP_CTS_SRAM_BUFFER) $(TOP_CTS_SRAM_LEAD) $(TOP_CTS_INSERTION_LIMIT)" \
  --setting "$(TOP_CTS_TRIM_BUFFER) $(TOP_CTS_LATE_ALLOWANCE) $(TOP_SCAN_OUT_BUFFER) $(TOP_CTS_LEAF_SPREAD)" \
  --setting "$(TOP_CTS_GRT_TRIM) $(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT)" \
  --setting "$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_CLOCK_LAYERS) $(TOP_CLOCK_RC_LAYER)" \
  --output $(TOP_BUILD)/4_cts.odb \
  $(TOP_BUILD)/placed.odb $(TOP_LATE_INPUTS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_split.tcl flow/common/clock_edits.tcl \
  $(TOP_FLOW)/cts_shift.tcl

top-cts: top-place top-liberty
	@if $(STAMP) check $(TOP_CTS_STAMP); then exit 0; fi; set -e; \
	echo "cts: clock tree and repair"; \
	$(TOP_LATE_ENV) $(call openroad_tcl,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/logs/4_1_cts.log); \
	grep '^cts:' $(TOP_BUILD)/logs/4_1_cts.log; \
	cat $(TOP_BUILD)/reports/4_cts.rpt; \
	echo "cts: hold of the scan chains"; \
	$(TOP_LATE_ENV) $(call openroad_tcl,$(TOP_FLOW)/cts_shift.tcl,$(TOP_BUILD)/logs/4_2_shift.log); \
	cat $(TOP_BUILD)/reports/4_cts_shift.rpt; \
	$(STAMP) commit $(TOP_BUILD)/4_cts.stamp

# Global route, with a last repair on its parasitics
TOP_GRT_STAMP = $(TOP_BUILD)/5_1_grt.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_GRT_SETUP_LIMIT) $(TOP_HOLD_MARGIN) $(TOP_CLOCK_LAYERS)" \
  --output $(TOP_BUILD)/5_1_grt.odb \
  $(TOP_BUILD)/4_cts.odb $(TOP_LATE_INPUTS) $(TOP_FLOW)/global_route.tcl

top-grt: top-cts
	@if $(STAMP) check $(TOP_GRT_STAMP); then exit 0; fi; set -e; \
	echo "route: global route"; \
	$(TOP_LATE_ENV) $(call openroad_tcl,$(TOP_FLOW)/global_route.tcl,$(TOP_BUILD)/logs/5_1_grt.log); \
	cat $(TOP_BUILD)/reports/5_1_grt.rpt; \
	$(STAMP) commit $(TOP_BUILD)/5_1_grt.stamp

# Global route of the placement alone, with ideal clocks, to judge congestion ahead of the clock tree
TOP_PROBE_INPUT ?= $(TOP_BUILD)/placed.odb
TOP_PROBE_NAME ?= probe
TOP_PROBE_ITERATIONS ?= 5

top-grt-probe: top-place
	@echo "route: global route of $(TOP_PROBE_INPUT)"
	@$(TOP_ENV) TOP_PROBE_INPUT=$(TOP_PROBE_INPUT) TOP_PROBE_NAME=$(TOP_PROBE_NAME) \
	  TOP_GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) TOP_GRT_UPPER_ADJUSTMENT=$(TOP_GRT_UPPER_ADJUSTMENT) \
	  TOP_GRT_PIN_ADJUSTMENT="$(TOP_GRT_PIN_ADJUSTMENT)" TOP_PROBE_ITERATIONS=$(TOP_PROBE_ITERATIONS) \
	  $(call openroad_tcl,$(TOP_FLOW)/grt_probe.tcl,$(TOP_BUILD)/logs/5_0_$(TOP_PROBE_NAME).log)
	@sed -n '/^Layer  *Resource/,/^Total/p' $(TOP_BUILD)/logs/5_0_$(TOP_PROBE_NAME).log
	@cat $(TOP_BUILD)/reports/5_0_$(TOP_PROBE_NAME).rpt
	@$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/picture.py $(TOP_PROBE_INPUT) \
	  $(TOP_BUILD)/reports/5_0_$(TOP_PROBE_NAME).png $(TOP_BUILD)/reports/5_0_$(TOP_PROBE_NAME)_congestion.rpt

# Detailed route
TOP_ROUTE_STAMP = $(TOP_BUILD)/5_route.stamp --setting "$(TOP_ROUTE_THREADS) $(TOP_CLOCK_LAYERS)" \
  --output $(TOP_BUILD)/5_route.odb \
  $(TOP_BUILD)/5_1_grt.odb flow/common/platform.mk $(TOP_FLOW)/detail_route.tcl

top-route: top-grt
	@if $(STAMP) check $(TOP_ROUTE_STAMP); then exit 0; fi; set -e; \
	echo "route: detailed route on $(TOP_ROUTE_THREADS) threads"; \
	$(TOP_LATE_ENV) $(call openroad_tcl,$(TOP_FLOW)/detail_route.tcl,$(TOP_BUILD)/logs/5_2_route.log); \
	grep '^detail_route:' $(TOP_BUILD)/logs/5_2_route.log; \
	$(STAMP) commit $(TOP_BUILD)/5_route.stamp

# Fill cells
TOP_FILL_STAMP = $(TOP_BUILD)/6_fill.stamp --setting "$(TOP_FILL_CELLS)" \
  --output $(TOP_BUILD)/6_fill.odb --output $(TOP_BUILD)/6_fill.def \
  $(TOP_BUILD)/5_route.odb flow/common/platform.mk flow/common/checks.tcl $(TOP_FLOW)/fill.tcl

top-fill: top-route
	@if $(STAMP) check $(TOP_FILL_STAMP); then exit 0; fi; set -e; \
	echo "fill: every row"; \
	$(TOP_LATE_ENV) $(call openroad_tcl,$(TOP_FLOW)/fill.tcl,$(TOP_BUILD)/logs/6_fill.log); \
	$(STAMP) commit $(TOP_BUILD)/6_fill.stamp

# Last repairs on the routed database, in two rounds
# Parasitics are extracted in sessions of their own, before and after each round.
# The first round repairs timing, hold, slew and capacitance and passes the
# database on unchanged when nothing fails. The second reads the first one's
# extraction and repairs again. Its edits
# (flow/top/eco_round2.tcl) rename the scan output buffers, whose names
# sign-off's power analysis could not match, buffer the inputs that met logic
# directly, and split the clock nets whose sinks spread too far.
# No slew margin at the top: with 20% the repairs inserted 266 buffers at the
# drivers, and after the route 215 load pins on 20 of their new nets read up to
# 647 ps (the nets ran up to three times their span; runs/vcp_top_route.rst).
TOP_ECO_SLEW_MARGIN :=
# The rounds' detailed route (flow/common/eco_route.tcl): passes of an attempt, and attempts, each in a
# session of its own. The tile's second round came down to one marker in its thirteenth pass and kept it
# through the following ones, about 7 minutes each.
TOP_ECO_ROUTE_END_ITER := 16
TOP_ECO_ROUTE_ATTEMPTS := 4
# The last attempt routes the whole top again from its guides once an attempt has stopped on a pin
# without access (flow/common/eco_route.tcl)
TOP_ECO_ROUTE_FULL_END_ITER := 64
TOP_ECO_ENV = $(TOP_LATE_ENV) ECO_DIR=$(TOP_BUILD) ECO_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) ECO_ROUTE_ATTEMPTS=$(TOP_ECO_ROUTE_ATTEMPTS) \
  ECO_ROUTE_FULL_LAST=1 ECO_ROUTE_FULL_END_ITER=$(TOP_ECO_ROUTE_FULL_END_ITER) ECO_LIBS=$(TOP_FLOW)/libs.tcl ECO_SDC=$(TOP_SDC) \
  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  ECO_GRT_ADJUSTMENT="$(foreach layer,M2 M3 M4 M5,$(layer) $(TOP_GRT_ADJUSTMENT)) M6 $(TOP_GRT_UPPER_ADJUSTMENT) M7 $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT)" \
  ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_THREADS=$(TOP_ECO_THREADS) ECO_FILL_CELLS="$(TOP_FILL_CELLS)" \
  ECO_FREE_PORTS="scan_en test_mode" TILE_VIEWS=$(TOP_TILE_VIEWS)
# The repair sessions read flow/top/eco_hold.sdc: the functional constraints with the reset inputs' hold timed
# as in the shift mode, which the rounds repaired in neither mode before (core_rst_n into its synchronizer
# -46.7 ps at FF in shift on the third round).
TOP_ECO_REPAIR_SDC := $(TOP_FLOW)/eco_hold.sdc
TOP_ECO1_ENV = $(TOP_ECO_ENV) ECO_INPUT=6_fill ECO_OUTPUT=7_eco1 ECO_REPORT=eco1
TOP_ECO2_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco1 ECO_OUTPUT=7_eco2 ECO_REPORT=eco2 ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_EDIT_TCL=$(TOP_FLOW)/eco_round2.tcl
# The third round repairs on the second one's extraction: the second round's
# clock edits moved some sinks' clocks once routed (hold -35.9 ps at FF on 11
# endpoints, estimated clean). Its edit (flow/top/eco_loads.tcl) buffers the
# loads of nets whose load pins read over the slew limit: repair_design judges
# slew at the drivers, and 145 load pins on 12 buffered nets read up to 394 ps
# at SS with 38 ps at a driver (runs/vcp_top_route.rst). A fanout limit of 24
# for repair_design, tried first, reached 424 nets and left 16,590 to route.
TOP_ECO3_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco2 ECO_OUTPUT=7_eco3 ECO_REPORT=eco3 ECO_EDIT_TCL=$(TOP_FLOW)/eco_loads.tcl
TOP_ECO2_EDITS := $(TOP_FLOW)/eco_round2.tcl $(TOP_FLOW)/eco_names.tcl $(TOP_FLOW)/eco_ports.tcl $(TOP_FLOW)/eco_clock.tcl \
  flow/common/clock_edits.tcl
TOP_ECO_SCRIPTS := $(TOP_ECO_REPAIR_SDC) flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_round.sh flow/common/eco_extract.tcl flow/common/eco_report.tcl flow/common/eco_check.tcl
TOP_ECO_STAMP = $(TOP_BUILD)/7_eco.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_THREADS) $(TOP_CLOCK_LAYERS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_ROUTE_FULL_END_ITER)" \
  --output $(TOP_BUILD)/7_eco1.odb --output $(TOP_BUILD)/7_eco1.def --output $(TOP_BUILD)/7_eco1.spef \
  $(TOP_BUILD)/6_fill.odb $(TOP_BUILD)/6_fill.def $(TOP_ECO_INPUTS) $(TOP_ECO_SCRIPTS)
TOP_ECO2_STAMP = $(TOP_BUILD)/7_eco2.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_THREADS) $(TOP_CLOCK_LAYERS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_ROUTE_FULL_END_ITER) $(TOP_ECO_SLEW_MARGIN)" \
  --output $(TOP_BUILD)/7_eco2.odb --output $(TOP_BUILD)/7_eco2.def --output $(TOP_BUILD)/7_eco2.spef \
  $(TOP_BUILD)/7_eco1.odb $(TOP_BUILD)/7_eco1.def $(TOP_BUILD)/7_eco1.spef $(TOP_ECO_INPUTS) $(TOP_ECO_SCRIPTS) \
  $(TOP_ECO2_EDITS)
TOP_ECO3_STAMP = $(TOP_BUILD)/7_eco3.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_THREADS) $(TOP_CLOCK_LAYERS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_ROUTE_FULL_END_ITER)" \
  --output $(TOP_BUILD)/7_eco3.odb --output $(TOP_BUILD)/7_eco3.def \
  $(TOP_BUILD)/7_eco2.odb $(TOP_BUILD)/7_eco2.def $(TOP_BUILD)/7_eco2.spef $(TOP_ECO_INPUTS) $(TOP_ECO_SCRIPTS) \
  $(TOP_FLOW)/eco_loads.tcl

top-eco1: top-fill
	@if $(STAMP) check $(TOP_ECO_STAMP); then exit 0; fi; set -e; \
	echo "eco: the hand-off LEF against the one the top was placed with"; \
	$(PYTHON) flow/common/same_lef.py $(TOP_PLAN_VIEWS)/vcp_tile.lef $(TOP_TILE_VIEWS)/vcp_tile.lef; \
	echo "eco: parasitics of the routed database"; \
	$(TOP_ECO1_ENV) ECO_EXTRACT_DB=6_fill $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_0_extract.log); \
	echo "eco: first round, timing, hold, slew and capacitance on extracted parasitics"; \
	$(TOP_ECO1_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TOP_BUILD)/logs/7_eco || exit 1; \
	echo "eco: parasitics and timing of the first round"; \
	$(TOP_ECO1_ENV) ECO_EXTRACT_DB=7_eco1 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_2_extract.log); \
	$(TOP_ECO1_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_3_check.log); \
	cat $(TOP_BUILD)/eco1.rpt $(TOP_BUILD)/eco1_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_3_check.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco.stamp

top-eco2: top-eco1
	@if $(STAMP) check $(TOP_ECO2_STAMP); then exit 0; fi; set -e; \
	echo "eco: second round, edits and repairs on the first round's extraction"; \
	$(TOP_ECO2_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TOP_BUILD)/logs/7_4_eco2 || exit 1; \
	echo "eco: parasitics and timing of the second round"; \
	$(TOP_ECO2_ENV) ECO_EXTRACT_DB=7_eco2 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_5_extract.log); \
	$(TOP_ECO2_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_6_check.log); \
	$(TOP_ECO2_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco2_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_7_check_shift.log); \
	cat $(TOP_BUILD)/eco2.rpt $(TOP_BUILD)/eco2_after.rpt; \
	cat $(TOP_BUILD)/eco2_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_6_check.log $(TOP_BUILD)/logs/7_7_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco2.stamp

top-eco: top-eco2
	@if $(STAMP) check $(TOP_ECO3_STAMP); then exit 0; fi; set -e; \
	echo "eco: third round, load buffers and repairs on the second round's extraction"; \
	$(TOP_ECO3_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TOP_BUILD)/logs/7_8_eco3 || exit 1; \
	echo "eco: parasitics and timing of the third round"; \
	$(TOP_ECO3_ENV) ECO_EXTRACT_DB=7_eco3 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_9_extract.log); \
	$(TOP_ECO3_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_10_check.log); \
	$(TOP_ECO3_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco3_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_11_check_shift.log); \
	cat $(TOP_BUILD)/eco3.rpt $(TOP_BUILD)/eco3_after.rpt; \
	cat $(TOP_BUILD)/eco3_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_10_check.log $(TOP_BUILD)/logs/7_11_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco3.stamp

# Last setup repairs by threshold swap (flow/common/eco_vt.tcl), no cell moved and no wire
# changed: R cells on paths with under TOP_VT_MARGIN ps of setup slack become L cells of the same
# footprint, where their outputs keep TOP_VT_HOLD_GUARD ps of hold slack. A miss that the swaps
# cannot mend is printed and left to sign-off (ECO_VT_STRICT=0).
TOP_VT_MARGIN := 5.0
TOP_VT_HOLD_GUARD := 10.0
TOP_ECO4_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco3 ECO_OUTPUT=7_eco4 ECO_REPORT=eco4 \
  ECO_VT_MARGIN=$(TOP_VT_MARGIN) ECO_VT_HOLD_GUARD=$(TOP_VT_HOLD_GUARD) ECO_VT_ORDER="R L" ECO_VT_STRICT=0
TOP_ECO4_STAMP = $(TOP_BUILD)/7_eco4.stamp --setting "$(TOP_VT_MARGIN) $(TOP_VT_HOLD_GUARD) R L 0" \
  --output $(TOP_BUILD)/7_eco4.odb --output $(TOP_BUILD)/7_eco4.def --output $(TOP_BUILD)/7_eco4.spef \
  $(TOP_BUILD)/7_eco3.odb $(TOP_BUILD)/7_eco3.spef $(TOP_ECO_INPUTS) flow/common/eco_vt.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

top-eco4: top-eco
	@if $(STAMP) check $(TOP_ECO4_STAMP); then exit 0; fi; set -e; \
	echo "eco: threshold swaps on the third round's extraction"; \
	$(TOP_ECO4_ENV) $(call openroad_tcl,flow/common/eco_vt.tcl,$(TOP_BUILD)/logs/7_14_vt.log); \
	grep '^eco_vt:' $(TOP_BUILD)/logs/7_14_vt.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TOP_ECO4_ENV) ECO_EXTRACT_DB=7_eco4 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_15_extract.log); \
	$(TOP_ECO4_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_16_check.log); \
	$(TOP_ECO4_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco4_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_17_check_shift.log); \
	cat $(TOP_BUILD)/eco4.rpt $(TOP_BUILD)/eco4_after.rpt $(TOP_BUILD)/eco4_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_16_check.log $(TOP_BUILD)/logs/7_17_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco4.stamp

# The fifth round mends what sign-off found on the fourth one's GDS (flow/top/eco_late.tcl): leaf
# clock drivers far from their sinks are moved to them, trims ahead of a clock gate whose port
# registers come late are taken out, and long signal nets whose load pins miss the slew limit get
# a repeater; then the round's repairs (hold among them) on the fourth round's extraction.
TOP_ECO5_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco4 ECO_OUTPUT=7_eco5 ECO_REPORT=eco5 ECO_EDIT_TCL=$(TOP_FLOW)/eco_late.tcl
TOP_ECO5_STAMP = $(TOP_BUILD)/7_eco5.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_THREADS) $(TOP_CLOCK_LAYERS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_ROUTE_FULL_END_ITER)" \
  --output $(TOP_BUILD)/7_eco5.odb --output $(TOP_BUILD)/7_eco5.def --output $(TOP_BUILD)/7_eco5.spef \
  $(TOP_BUILD)/7_eco4.odb $(TOP_BUILD)/7_eco4.def $(TOP_BUILD)/7_eco4.spef $(TOP_ECO_INPUTS) $(TOP_ECO_SCRIPTS) \
  $(TOP_FLOW)/eco_late.tcl flow/common/clock_edits.tcl

top-eco5: top-eco4
	@if $(STAMP) check $(TOP_ECO5_STAMP); then exit 0; fi; set -e; \
	echo "eco: fifth round, clock drivers, trims, repeaters and repairs on the fourth round's extraction"; \
	$(TOP_ECO5_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TOP_BUILD)/logs/7_18_eco5 || exit 1; \
	echo "eco: parasitics and timing of the fifth round, functional and shift modes"; \
	$(TOP_ECO5_ENV) ECO_EXTRACT_DB=7_eco5 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_19_extract.log); \
	$(TOP_ECO5_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_20_check.log); \
	$(TOP_ECO5_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco5_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_21_check_shift.log); \
	cat $(TOP_BUILD)/eco5.rpt $(TOP_BUILD)/eco5_after.rpt $(TOP_BUILD)/eco5_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_20_check.log $(TOP_BUILD)/logs/7_21_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco5.stamp

# The sixth round repairs the hold that the fifth one's route left by threshold swaps
# (flow/common/eco_vt_hold.tcl): no cell moves and no wire changes, and setup may not fall below
# where it was. On the first build with the fifth round, its route left hold at -6.18 ps at FF on a
# scan input behind a clock driver that the round had moved, and -1.76 ps on the stage 1 FIFO's
# write data. What the swaps cannot mend is printed and left to sign-off (ECO_VT_STRICT=0).
TOP_ECO6_SETUP_GUARD := 5.0
TOP_ECO6_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco5 ECO_OUTPUT=7_eco6 ECO_REPORT=eco6 \
  ECO_VT_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_VT_SETUP_GUARD=$(TOP_ECO6_SETUP_GUARD) ECO_VT_ORDER="L R" ECO_VT_STRICT=0 NUM_THREADS=4
TOP_ECO6_STAMP = $(TOP_BUILD)/7_eco6.stamp --setting "$(TOP_HOLD_MARGIN) $(TOP_ECO6_SETUP_GUARD) L R 0" \
  --output $(TOP_BUILD)/7_eco6.odb --output $(TOP_BUILD)/7_eco6.def --output $(TOP_BUILD)/7_eco6.spef \
  $(TOP_BUILD)/7_eco5.odb $(TOP_BUILD)/7_eco5.spef $(TOP_ECO_INPUTS) flow/common/eco_vt_hold.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

top-eco6: top-eco5
	@if $(STAMP) check $(TOP_ECO6_STAMP); then exit 0; fi; set -e; \
	echo "eco: sixth round, hold swaps on the fifth round's extraction"; \
	$(TOP_ECO6_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) $(call openroad_tcl,flow/common/eco_vt_hold.tcl,$(TOP_BUILD)/logs/7_22_eco6.log); \
	grep '^eco_vt_hold:' $(TOP_BUILD)/logs/7_22_eco6.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TOP_ECO6_ENV) ECO_EXTRACT_DB=7_eco6 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_23_extract.log); \
	$(TOP_ECO6_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_24_check.log); \
	$(TOP_ECO6_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco6_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_25_check_shift.log); \
	cat $(TOP_BUILD)/eco6.rpt $(TOP_BUILD)/eco6_after.rpt $(TOP_BUILD)/eco6_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_24_check.log $(TOP_BUILD)/logs/7_25_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco6.stamp

# The seventh round repairs setup by threshold swaps (flow/common/eco_vt.tcl) on the sixth one's
# extraction, as the fourth does, down to SLVT: the fifth round's moves of clock drivers left setup
# at -22.3 ps through the decoder's survivor registers on the first build with the rail-end moves.
TOP_ECO7_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco6 ECO_OUTPUT=7_eco7 ECO_REPORT=eco7 \
  ECO_VT_MARGIN=$(TOP_VT_MARGIN) ECO_VT_HOLD_GUARD=$(TOP_VT_HOLD_GUARD) ECO_VT_ORDER="R L SL" ECO_VT_STRICT=0
TOP_ECO7_STAMP = $(TOP_BUILD)/7_eco7.stamp --setting "$(TOP_VT_MARGIN) $(TOP_VT_HOLD_GUARD) R L SL 0" \
  --output $(TOP_BUILD)/7_eco7.odb --output $(TOP_BUILD)/7_eco7.def --output $(TOP_BUILD)/7_eco7.spef \
  $(TOP_BUILD)/7_eco6.odb $(TOP_BUILD)/7_eco6.spef $(TOP_ECO_INPUTS) flow/common/eco_vt.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

top-eco7: top-eco6
	@if $(STAMP) check $(TOP_ECO7_STAMP); then exit 0; fi; set -e; \
	echo "eco: seventh round, setup swaps on the sixth round's extraction"; \
	$(TOP_ECO7_ENV) $(call openroad_tcl,flow/common/eco_vt.tcl,$(TOP_BUILD)/logs/7_26_vt.log); \
	grep '^eco_vt:' $(TOP_BUILD)/logs/7_26_vt.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TOP_ECO7_ENV) ECO_EXTRACT_DB=7_eco7 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_27_extract.log); \
	$(TOP_ECO7_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_28_check.log); \
	$(TOP_ECO7_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco7_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_29_check_shift.log); \
	cat $(TOP_BUILD)/eco7.rpt $(TOP_BUILD)/eco7_after.rpt $(TOP_BUILD)/eco7_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_28_check.log $(TOP_BUILD)/logs/7_29_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco7.stamp

# The eighth round mends load pins over the slew limit by threshold swaps of their nets' drivers
# (flow/common/eco_vt_slew.tcl), no cell moved and no wire changed: after the seventh round one pin
# read 320.27 ps against 320 ps at SS.
TOP_ECO8_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco7 ECO_OUTPUT=7_eco8 ECO_REPORT=eco8 \
  ECO_VT_HOLD_GUARD=$(TOP_HOLD_MARGIN) ECO_VT_ORDER="R L SL" ECO_VT_STRICT=0
TOP_ECO8_STAMP = $(TOP_BUILD)/7_eco8.stamp --setting "$(TOP_HOLD_MARGIN) R L SL 0" \
  --output $(TOP_BUILD)/7_eco8.odb --output $(TOP_BUILD)/7_eco8.def --output $(TOP_BUILD)/7_eco8.spef \
  $(TOP_BUILD)/7_eco7.odb $(TOP_BUILD)/7_eco7.spef $(TOP_ECO_INPUTS) flow/common/eco_vt_slew.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

top-eco8: top-eco7
	@if $(STAMP) check $(TOP_ECO8_STAMP); then exit 0; fi; set -e; \
	echo "eco: eighth round, slew swaps on the seventh round's extraction"; \
	$(TOP_ECO8_ENV) ECO_SDC=$(TOP_SDC) $(call openroad_tcl,flow/common/eco_vt_slew.tcl,$(TOP_BUILD)/logs/7_30_slew.log); \
	grep '^eco_vt_slew:' $(TOP_BUILD)/logs/7_30_slew.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TOP_ECO8_ENV) ECO_EXTRACT_DB=7_eco8 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_31_extract.log); \
	$(TOP_ECO8_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_32_check.log); \
	$(TOP_ECO8_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco8_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_33_check_shift.log); \
	cat $(TOP_BUILD)/eco8.rpt $(TOP_BUILD)/eco8_after.rpt $(TOP_BUILD)/eco8_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_32_check.log $(TOP_BUILD)/logs/7_33_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco8.stamp

# The ninth round mends core_clk skew and insertion across the hierarchy and the flat hold
# behind the tile outputs (flow/top/eco_skew.tcl): a delay chain for the SRAM group that the tree
# builder's split left without one, buffers behind the east column buffers of the tile trunk,
# trims out of late top registers' clock paths and ahead of early leaves, and hold uncertainty
# for the tile view's missing derate at the capture registers.
TOP_ECO9_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco8 ECO_OUTPUT=7_eco9 ECO_REPORT=eco9 ECO_EDIT_TCL=$(TOP_FLOW)/eco_skew.tcl
TOP_ECO9_STAMP = $(TOP_BUILD)/7_eco9.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_THREADS) $(TOP_CLOCK_LAYERS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_ROUTE_FULL_END_ITER)" \
  --output $(TOP_BUILD)/7_eco9.odb --output $(TOP_BUILD)/7_eco9.def --output $(TOP_BUILD)/7_eco9.spef \
  $(TOP_BUILD)/7_eco8.odb $(TOP_BUILD)/7_eco8.def $(TOP_BUILD)/7_eco8.spef $(TOP_ECO_INPUTS) $(TOP_ECO_SCRIPTS) \
  $(TOP_FLOW)/eco_skew.tcl flow/common/clock_edits.tcl

top-eco9: top-eco8
	@if $(STAMP) check $(TOP_ECO9_STAMP); then exit 0; fi; set -e; \
	echo "eco: ninth round, clock skew across the hierarchy and hold behind the tile outputs"; \
	$(TOP_ECO9_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TOP_BUILD)/logs/7_34_eco9 || exit 1; \
	echo "eco: parasitics and timing of the ninth round, functional and shift modes"; \
	$(TOP_ECO9_ENV) ECO_EXTRACT_DB=7_eco9 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_35_extract.log); \
	$(TOP_ECO9_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_36_check.log); \
	$(TOP_ECO9_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco9_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_37_check_shift.log); \
	cat $(TOP_BUILD)/eco9.rpt $(TOP_BUILD)/eco9_after.rpt $(TOP_BUILD)/eco9_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_36_check.log $(TOP_BUILD)/logs/7_37_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco9.stamp

# The tenth round mends the ninth one's extraction: its final route attempt routed the whole
# die again, which left 23 load pins over the slew limit (the worst 355.3 ps at SS), each net
# of which gets a repeater (flow/top/eco_repeaters.tcl), and one SRAM write-data pin 8.2 ps
# short of hold at FF, for the round's repairs.
TOP_ECO10_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco9 ECO_OUTPUT=7_eco10 ECO_REPORT=eco10 ECO_EDIT_TCL=$(TOP_FLOW)/eco_repeaters.tcl
TOP_ECO10_STAMP = $(TOP_BUILD)/7_eco10.stamp \
  --setting "$(TOP_GRT_ADJUSTMENT) $(TOP_GRT_UPPER_ADJUSTMENT) $(TOP_GRT_PIN_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_THREADS) $(TOP_CLOCK_LAYERS) $(TOP_FILL_CELLS) $(TOP_ECO_ROUTE_END_ITER) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_ROUTE_FULL_END_ITER)" \
  --output $(TOP_BUILD)/7_eco10.odb --output $(TOP_BUILD)/7_eco10.def --output $(TOP_BUILD)/7_eco10.spef \
  $(TOP_BUILD)/7_eco9.odb $(TOP_BUILD)/7_eco9.def $(TOP_BUILD)/7_eco9.spef $(TOP_ECO_INPUTS) $(TOP_ECO_SCRIPTS) \
  $(TOP_FLOW)/eco_repeaters.tcl flow/common/clock_edits.tcl

top-eco10: top-eco9
	@if $(STAMP) check $(TOP_ECO10_STAMP); then exit 0; fi; set -e; \
	echo "eco: tenth round, repeaters and repairs on the ninth round's extraction"; \
	$(TOP_ECO10_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) OPENROAD=$(OPENROAD) flow/common/eco_round.sh $(TOP_BUILD)/logs/7_38_eco10 || exit 1; \
	echo "eco: parasitics and timing of the tenth round, functional and shift modes"; \
	$(TOP_ECO10_ENV) ECO_EXTRACT_DB=7_eco10 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_39_extract.log); \
	$(TOP_ECO10_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_40_check.log); \
	$(TOP_ECO10_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco10_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_41_check_shift.log); \
	cat $(TOP_BUILD)/eco10.rpt $(TOP_BUILD)/eco10_after.rpt $(TOP_BUILD)/eco10_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_40_check.log $(TOP_BUILD)/logs/7_41_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco10.stamp

# The eleventh round raises the earliest SRAM clock pins by threshold swaps in their branch's
# delay chain (flow/top/eco_sram_vt.tcl), no cell moved and no wire changed: after the ninth
# round's full route, flat timing read them 8.3 ps under the skew window. The same script
# brings the ninth round's SRAM chain earlier by swaps, for the hold of the stage 7 writes.
TOP_ECO11_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco10 ECO_OUTPUT=7_eco11 ECO_REPORT=eco11
TOP_ECO11_STAMP = $(TOP_BUILD)/7_eco11.stamp \
  --output $(TOP_BUILD)/7_eco11.odb --output $(TOP_BUILD)/7_eco11.def --output $(TOP_BUILD)/7_eco11.spef \
  $(TOP_BUILD)/7_eco10.odb $(TOP_BUILD)/7_eco10.spef $(TOP_ECO_INPUTS) $(TOP_FLOW)/eco_sram_vt.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

top-eco11: top-eco10
	@if $(STAMP) check $(TOP_ECO11_STAMP); then exit 0; fi; set -e; \
	echo "eco: eleventh round, SRAM branch swaps on the tenth round's extraction"; \
	$(TOP_ECO11_ENV) ECO_SDC=$(TOP_SDC) $(call openroad_tcl,$(TOP_FLOW)/eco_sram_vt.tcl,$(TOP_BUILD)/logs/7_42_sram_vt.log); \
	grep '^eco_sram_vt:' $(TOP_BUILD)/logs/7_42_sram_vt.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TOP_ECO11_ENV) ECO_EXTRACT_DB=7_eco11 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_43_extract.log); \
	$(TOP_ECO11_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_44_check.log); \
	$(TOP_ECO11_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco11_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_45_check_shift.log); \
	cat $(TOP_BUILD)/eco11.rpt $(TOP_BUILD)/eco11_after.rpt $(TOP_BUILD)/eco11_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_44_check.log $(TOP_BUILD)/logs/7_45_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco11.stamp

# The twelfth round repairs hold by threshold swaps (flow/common/eco_vt_hold.tcl), as the sixth
TOP_ECO12_ENV = $(TOP_ECO_ENV) ECO_INPUT=7_eco11 ECO_OUTPUT=7_eco12 ECO_REPORT=eco12 \
  ECO_VT_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_VT_SETUP_GUARD=$(TOP_ECO6_SETUP_GUARD) ECO_VT_ORDER="L R" ECO_VT_STRICT=0 NUM_THREADS=4
TOP_ECO12_STAMP = $(TOP_BUILD)/7_eco12.stamp --setting "$(TOP_HOLD_MARGIN) $(TOP_ECO6_SETUP_GUARD) L R 0" \
  --output $(TOP_BUILD)/7_eco12.odb --output $(TOP_BUILD)/7_eco12.def --output $(TOP_BUILD)/7_eco12.spef \
  $(TOP_BUILD)/7_eco11.odb $(TOP_BUILD)/7_eco11.spef $(TOP_ECO_INPUTS) flow/common/eco_vt_hold.tcl flow/common/footprint.tcl \
  flow/common/eco_report.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl

top-eco12: top-eco11
	@if $(STAMP) check $(TOP_ECO12_STAMP); then exit 0; fi; set -e; \
	echo "eco: twelfth round, hold swaps on the eleventh round's extraction"; \
	$(TOP_ECO12_ENV) ECO_SDC=$(TOP_ECO_REPAIR_SDC) $(call openroad_tcl,flow/common/eco_vt_hold.tcl,$(TOP_BUILD)/logs/7_46_eco12.log); \
	grep '^eco_vt_hold:' $(TOP_BUILD)/logs/7_46_eco12.log; \
	echo "eco: parasitics and timing after the swaps, functional and shift modes"; \
	$(TOP_ECO12_ENV) ECO_EXTRACT_DB=7_eco12 $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_47_extract.log); \
	$(TOP_ECO12_ENV) $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_48_check.log); \
	$(TOP_ECO12_ENV) ECO_SDC=constraints/vcp_top.shift.sdc ECO_REPORT=eco12_shift \
	  $(call openroad_tcl,flow/common/eco_check.tcl,$(TOP_BUILD)/logs/7_49_check_shift.log); \
	cat $(TOP_BUILD)/eco12.rpt $(TOP_BUILD)/eco12_after.rpt $(TOP_BUILD)/eco12_shift_after.rpt; \
	grep '^eco_check:' $(TOP_BUILD)/logs/7_48_check.log $(TOP_BUILD)/logs/7_49_check_shift.log; \
	$(STAMP) commit $(TOP_BUILD)/7_eco12.stamp

# Nets that keep a port's name without its port get names of their own, and the final database is extracted
TOP_NAMES_STAMP = $(TOP_BUILD)/7_names.stamp \
  --output $(TOP_BUILD)/final.odb --output $(TOP_BUILD)/final.def --output $(TOP_BUILD)/final.v \
  --output $(TOP_BUILD)/final.spef \
  $(TOP_BUILD)/7_eco12.odb $(TOP_FLOW)/eco_net_names.tcl flow/common/eco_extract.tcl flow/common/platform.mk

top-names: top-eco12
	@if $(STAMP) check $(TOP_NAMES_STAMP); then exit 0; fi; set -e; \
	echo "names: nets with a port's name"; \
	$(TOP_ECO_ENV) ECO_INPUT=7_eco12 ECO_OUTPUT=final \
	  $(call openroad_tcl,$(TOP_FLOW)/eco_net_names.tcl,$(TOP_BUILD)/logs/7_12_names.log); \
	grep '^eco_net_names:' $(TOP_BUILD)/logs/7_12_names.log; \
	$(TOP_ECO_ENV) ECO_EXTRACT_DB=final $(call openroad_tcl,flow/common/eco_extract.tcl,$(TOP_BUILD)/logs/7_13_extract.log); \
	$(STAMP) commit $(TOP_BUILD)/7_names.stamp

# GDS streamed from the final DEF, cells kept as instances and the tile's GDS merged as its cell
TOP_GDS_STAMP = $(TOP_BUILD)/8_gds.stamp --setting "$(TOP_GDS_ALLOW_EMPTY)" --output $(TOP_BUILD)/final.gds \
  $(TOP_BUILD)/final.def $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/vcp_tile.lef flow/common/platform.mk $(TOP_FLOW)/stream.py

top-gds: top-names
	@if $(STAMP) check $(TOP_GDS_STAMP); then exit 0; fi; set -e; \
	echo "gds: stream"; \
	TILE_GDS=$(TOP_TILE_GDS) TOP_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)" CELL_GDS="$(TOP_CELL_GDS)" \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" $(KLAYOUT_PYTHON) $(TOP_FLOW)/stream.py \
	  $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds vcp_top; \
	$(STAMP) commit $(TOP_BUILD)/8_gds.stamp

top-final: top-gds

# The grid's static drop at the floorplan, an estimate (flow/top/grid_probe.tcl)
top-grid-probe: top-floorplan
	$(TOP_ENV) $(TOP_OPENROAD) -exit $(TOP_FLOW)/grid_probe.tcl \
	  > $(TOP_BUILD)/logs/2_6_grid_probe.log 2>&1 || { grep -E '^(Error|\[ERROR)' $(TOP_BUILD)/logs/2_6_grid_probe.log | tail; exit 1; }
	@grep '^grid_probe:' $(TOP_BUILD)/logs/2_6_grid_probe.log

# Layout picture of the routed top
top-route-picture: top-final
	$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/picture.py $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/final.png

# Routed wires of the clock gates' trunk, by layer, on the filled database (flow/top/clock_picture.py)
top-clock-picture: top-fill
	$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/clock_picture.py $(TOP_BUILD)/6_fill.odb \
	  $(TOP_BUILD)/reports/clock_gates.png clock_gates_net

# The tile trunk's global-route guides, by layer
top-trunk-guides: top-grt
	$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/clock_picture.py $(TOP_BUILD)/5_1_grt.odb \
	  $(TOP_BUILD)/reports/trunk_guides.png clock_tiles guides

# Layout picture of the placement
top-picture: top-place
	$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/picture.py $(TOP_BUILD)/placed.odb $(TOP_BUILD)/reports/placed.png

# Floorplan and scan targets
top-check: top-place
	$(TOP_OPENROAD) -python -exit scripts/check_floorplan.py --targets $(TOP_FLOW)/targets.json \
	  --floorplan $(TOP_BUILD)/2_1_floorplan.odb --placed $(TOP_BUILD)/placed.odb

# Constraints and taps by sign-off, on the placed database
top-early: top-place
	signoff run signoff/vcp_top.toml --early $(TOP_BUILD)/placed.odb --out $(BUILD)/signoff_early_top

# Sign-off of the routed top
top-signoff: top-final
	signoff run signoff/vcp_top.toml --out $(BUILD)/signoff/vcp_top

top-clean:
	rm -rf $(TOP_BUILD)
