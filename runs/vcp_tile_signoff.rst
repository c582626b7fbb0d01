Tile sign-off
=============

``signoff run signoff/vcp_tile.toml`` in full, every mode and corner, on the routed tile after its ECO
(``build/vcp_tile/final.odb`` and ``final.gds`` from ``make tile-handoff``, commit ``b27bd85``), 2026-12-20.

First run
---------

.. code-block:: text

   SIGNOFF FAIL vcp_tile (not signed off): 23 passed; failed: gatesim, slack, clocks, electrical, record;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults

Passed: lock, placement, size, structure, grid, design, crossings, equiv, parasitics, corners, bench, lvs,
coverage, exceptions, constrained, sdc, rtl, routing, drc, mutants, power, ir and goals. Excerpts:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 98 windows; --seed draws others
           note: 15084 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           drop/VDD 0.14371 % (at most 1), drop/VSS 0.12814 % (at most 1)
   figures: synth_cells=32200 die_area_um2=8538.6 core_area_um2=8258.1 cell_area_um2=5487.9
            wire_length_um=2.2393e+05 power_mw=1.2671 setup_slack_ns=-0.009667 hold_slack_ns=-0.009922

Failures, each with its cause as read from the reports:

``gatesim`` (0 of 22): every test stopped at 1 ns on the loader's ``load_one_tile`` assertion, for the synthesized
and the final netlist and for every power-up draw (three random seeds and all ones). Gate-level runs start every
register at a drawn value; the assertion, in the top's RTL around the tile netlist, judged that state before the
synchronized core reset had arrived. The bench now turns the design's assertions off at power-up and on again after
eight ``ring_clk`` cycles with both reset ports low (``tb/vcp_tb.sv``, ``power_up``). ``signoff run --only
lock,design,bench,gatesim`` then passed 22 of 22 items.

``slack`` (28 of 30):

.. code-block:: text

   fail setup/func/SS: -0.009667 ns, request_address[3]$_DFF_P_/QN to u_regfile.g_vector[7].g_element[5].element[1]$_DFF_P_/D;
        3 of 10014 endpoints miss, by 0.02717 ns in all
   fail hold/shift/FF: -0.009922 ns, in_data[107] to u_queue.arrival_data[107]$_DFF_P_/D; 19 of 10014 endpoints miss,
        by 0.07142 ns in all

The setup miss is the ECO's (``runs/vcp_tile_route.rst``, ECO on the routed tile). The hold misses are the intake
registers' data inputs from the ports in the shift mode: there the ports' minimum input delay is 0 ps, counted from
the registers' mean clock arrival (180.4 ps at FF in the worst path's report), while the intake branch clocks
``u_queue.arrival_data[107]`` later, through ``u_intake_gate`` and six delay buffers. The functional mode's 20 ps
minimum covers it. The flow repairs the shift mode's hold only at the tree stage, on placement parasitics
(``flow/tile/cts_shift.tcl``); the global-route and ECO repairs read the functional constraints alone, so the
shift mode must join the ECO.

``clocks`` (5 of 10):

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.074796 ns (at most 0.05555), u_queue.arrival_data[105]$_DFF_P_/CLK at 0.4035,
        mean 0.3288; 52 of 354 port registers over   (TT 0.063677 ns, 52 over; FF 0.056964 ns, 22 over)
   fail slew/func/TT: 188.6 ps (at most 60), in_credit$_SDFFE_PP0N_/CLK; 37 of 4943 pins over   (shift the same)

The intake branch, behind ``u_intake_gate``, clocks its 128 arrival registers up to 75 ps after the port registers'
mean; the tree must bring that branch to the mean. 37 clock pins see slow edges at TT, the worst at ``in_credit``.

``electrical`` (11 of 13): 5 pins over the 320 ps slew limit in both modes, the worst ``_31813_/A`` at 350.9 ps and
``permute_vector_b[76]$_DFF_P_/D`` at 345.0 ps, the misses that the ECO left.

``record``: ``runs/signoff.csv`` had no row for the tile; the second run writes it (``--record``).

Second run
----------

On the same databases, with the bench's power-up change (commit ``521c6af``), ``signoff run signoff/vcp_tile.toml -j 7
--record``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vcp_tile (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: frozen,
   macros, antenna, rebuilt, levels, faults, record

``slack``, ``clocks`` and ``electrical`` fail with the same items and figures as in the first run. Each stands in
``signoff/pending`` with its figure and cause; ``signoff run --only slack,clocks,electrical`` then reads all three as
OPEN. ``runs/signoff.csv`` holds the figures of this run.

The project's own checks on the routed tile: ``scripts/vt_share.py`` on the sign-off netlist gives 7.65% SLVT cells
(2,933 of 38,350; limit 32%), and ``make scan-shift-tile`` shifts both chains through ``final.odb`` (2,472 and 2,471
cycles, ``SCAN SHIFT PASS 2 chains``). Flat timing, skew and insertion across the hierarchy and the power ratio need
the routed top and have not run.

Next: a second ECO round on the new extraction with the shift mode's hold in it; bring the intake branch to the port
registers' mean and mend the 37 slow clock pins in the tree stage (which means routing the tile again); the five
slew misses in the same round.

Partial run on the new tree
---------------------------

``signoff run signoff/vcp_tile.toml --only slack,clocks,electrical -j 12`` at ``a00b4c1`` (2026-12-22, 06:48 to
06:55, its own output folder), on the new tree's tile after its second ECO round (``runs/vcp_tile_route.rst``). A
partial run, not a sign-off; the other checks (drc, lvs, ir, gatesim and the rest) have not run on this tile.

.. code-block:: text

   FAIL  slack        29 of 31 items passed
         fail setup/func/SS: -1.7e-05 ns (at least 0), execute1_metrics[0]$_DFF_P_/QN to
              g_lane[3].u_lane.execute2_low[15]$_DFF_P_/D; 1 of 10014 endpoints miss
         fail pending/hold/shift/FF: nothing fails under the pending row: remove the row
   FAIL  clocks       10 of 12 items passed
         fail pending/port_skew/func/*, pending/slew/*: nothing fails under the pending rows: remove the rows
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row: remove the row
   figures: period_ns=1.111 setup_slack_ns=-1.7e-05 hold_slack_ns=0.003509

On the new tree the clock slew, the port registers' skew, the load slews and the shift-mode hold pass, and setup
misses by 0.017 ps on one endpoint. The four rows that no longer fail left ``signoff/pending``, and the setup row
carries the new figure.

Full run on the new tree, after the threshold swaps
---------------------------------------------------

``signoff run signoff/vcp_tile.toml --record -j 6 --out build/signoff/vcp_tile`` at ``eef4842`` (signoff 1.6d,
2026-12-22, 07:40 to 07:51), on the tile after its two ECO rounds and the threshold swaps
(``runs/vcp_tile_route.rst``, "Threshold swaps after the second round"), with no ``vcp_tile`` row left in
``signoff/pending``. Every check of the configuration ran, every mode and corner:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 103 (control): rtl/tile/vcp_tile.sv:237: 'request_valid || response_valid || reply_valid' stuck at 1, in the logic of load_busy
   figures: cell_area_um2=5364.6 core_area_um2=8258.1 die_area_um2=8538.6 wire_length_um=2.0511e+05 power_mw=1.2226
            period_ns=1.111 setup_slack_ns=0.006903 hold_slack_ns=0.003509 timed_endpoints=20352
   SIGNOFF PASS vcp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile is signed off: setup +6.9 ps, hold +3.5 ps over both modes and all three corners. Against the first
tree's run: setup -9.7 to +6.9 ps, hold -9.9 to +3.5 ps, cell area 5,487.9 to 5,364.6 um2, wire 223,931 to
205,114 um, power 1.267 to 1.223 mW. Mutant 103 is the survivor listed in the README (no port shows it).

The project's own scripts on this run's outputs: ``scripts/vt_share.py`` reads an SLVT share of 6.92% of 37,417
standard cells in the tile (limit 32%).

Rebuild from the committed files (2026-12-22)
---------------------------------------------

The build folder of the run above is gone. ``make tile-handoff`` rebuilt the tile from synthesis on a new
machine, from ``ee685bd`` (the tile's flow files as at ``eef4842``; 16:17 to 22:38, detailed route and ECO
routes on 12 threads, sharing the machine with scratch top builds). Every stage reproduced its recorded figures:
global route before repair setup -86.18 ps and hold -7.15 ps, after repair -1.17 and +5.02 ps; detailed route
0 violations; the first ECO round setup +0.04 ps and hold -3.51 ps, the second round 339 nets routed again, and
the threshold swaps 3 cells, setup +6.90 ps and hold +3.51 ps. The first round's route took three attempts in the
stage itself (a pin without access, then one marker), and the second round's two.

``signoff run signoff/vcp_tile.toml --record -j 6 --out build/signoff/vcp_tile`` on it:

.. code-block:: text

   figures: synth_cells=32200 die_area_um2=8538.6 core_area_um2=8258.1 cell_area_um2=5364.6 wire_length_um=2.0511e+05
            power_mw=1.2226 period_ns=1.111 setup_slack_ns=0.006903 hold_slack_ns=0.003509 timed_endpoints=20352
   SIGNOFF PASS vcp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``make scan-shift-tile``: both chains shift (2,472 cycles true, 2,471 inverted, as recorded), SCAN SHIFT PASS.
``scripts/vt_share.py`` on the sign-off netlist: 6.92% SLVT of 37,417 cells, PASS. The recorded figures in
``runs/signoff.csv`` did not change.

Tile with the 8-entry input queue, first hand-off (2026-12-24)
--------------------------------------------------------------

The tile of the RTL of ``b19a5ff`` (``runs/vcp_tile_route.rst``, "Second round again, and by threshold swaps"),
``make tile-handoff`` at ``8ad8394``, then ``signoff run signoff/vcp_tile.toml --record -j 6 --out
build/signoff/vcp_tile``:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 379 s
           fail slew/func/TT: 77.137 ps (at most 60), execute1_operation[0]$_DFF_P_/CLK; 10 of 5457 pins over
           fail slew/shift/TT: 77.137 ps (at most 60), execute1_operation[0]$_DFF_P_/CLK; 10 of 5457 pins over
   figures: synth_cells=33152 die_area_um2=8967.3 core_area_um2=8676.2 cell_area_um2=5658.2 wire_length_um=2.084e+05
            power_mw=1.2037 period_ns=1.111 setup_slack_ns=0.009928 hold_slack_ns=0.005012 timed_endpoints=22416
   SIGNOFF FAIL vcp_tile (not signed off): 26 passed; failed: clocks; not applicable: frozen, macros, antenna,
            rebuilt, levels, faults, record

Every other check passed, slack (30 items), electrical, lvs, drc, routing, bench and rtl among them.
``runs/signoff.csv`` holds this run's figures.

The 10 pins are the execute1 tag, operation and write registers and ``g_lane[1].u_lane.mask_bit``, at 22 to 25 um
on leaf net ``clknet_leaf_9_execute1_clk``, whose BUFx12f at 44.8 um drives 30 loads from 22 to 70 um. The first
round's two splits (``flow/tile/eco_clock.tcl``) were chosen on the tile before the queue change and name other
leaves on this netlist. A probe at TT on the hand-off's extraction swapped the leaf's driver to its SLVT variant:
75.6 ps, so the wire sets the slew. ``flow/tile/eco_clock.tcl`` now splits this leaf too, and ``make tile-handoff``
runs again from the first round.

``make scan-shift-tile``: chain 0 out after 2,729 cycles inverted, chain 1 after 2,728 cycles true, as recorded,
SCAN SHIFT PASS. ``scripts/vt_share.py`` on the sign-off netlist: 6.30% SLVT of 38,886 cells, PASS.

Tile with the 8-entry input queue, after the third clock split (2026-12-24)
-----------------------------------------------------------------------------

``make tile-handoff`` at ``ab6dfdf`` (``runs/vcp_tile_route.rst``, "First round with the third clock split"), then
``signoff run signoff/vcp_tile.toml --record -j 8 --out build/signoff/vcp_tile``:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 268 s
   figures: synth_cells=33152 die_area_um2=8967.3 core_area_um2=8676.2 cell_area_um2=5659.1 wire_length_um=2.084e+05
            power_mw=1.204 period_ns=1.111 setup_slack_ns=0.005078 hold_slack_ns=0.002765 timed_endpoints=22416
   SIGNOFF PASS vcp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures. ``make scan-shift-tile``: chain 0 after 2,729 cycles inverted,
chain 1 after 2,728 cycles true, SCAN SHIFT PASS. ``scripts/vt_share.py`` on the sign-off netlist: 6.29% SLVT of
38,895 cells, PASS.
