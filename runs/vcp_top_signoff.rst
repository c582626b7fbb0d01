vcp_top sign-off
================

First complete run
------------------

``signoff run signoff/vcp_top.toml --record -j 7`` at ``cdb3578`` (2026-12-21, 06:18 to 07:00), on the database of
the first ECO round (``make top-final`` at ``0361f10``; the top's detailed route of ``b69e632``) and the routed
tile's first-round views and GDS. The GDS was streamed again by hand from the same ``final.def`` with the corrected
``flow/top/stream.py`` (``cdb3578``), since the stage's stream of ``0361f10`` had misplaced the four flipped tiles
(``runs/vcp_top_route.rst``, First sign-off run on the first round's database). The run's figures are in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL vcp_top (not signed off): 19 passed; failed: equiv, rtl, power, ir, lvs, parasitics, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  lock, size, design, structure, crossings, bench, placement, coverage, corners, grid, routing, exceptions,
         constrained, sdc, macros, gatesim, mutants (2143 s), drc (3 of 3 items, 2367 s), goals
   FAIL  equiv        fail macros: 16 of 3916 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
   FAIL  rtl          fail macros: 16 of 3916 macro inputs differ from the RTL: u_tile_7/scan_in[0], ...
   FAIL  parasitics   fail SS: 8 of 35387 loaded nets have no or partial parasitics (unrouted or open?): scan_out[4], ...
   FAIL  electrical   fail slew/func/SS: 172 pins over; worst _20153_/A2 0.3899 ns (at most 0.32)
                      fail port_buffers: 11 ports meet logic with no buffer or pad between: core_rst_n, ring_in_data[0], ...
   FAIL  slack        fail setup/func/SS: -0.020098 ns; 2 of 12801 endpoints miss
                      fail hold/func/FF: -0.000651 ns; 1 of 12790 endpoints miss
                      fail hold/shift/SS: -0.005159 ns, ring_rst_n to u_config.u_ring_reset_sync.meta/D
                      fail hold/shift/FF: -0.020923 ns, core_rst_n to u_core_reset_sync.meta/D; 3 of 12792 endpoints miss
   FAIL  lvs          fail wells: 944 n-wells reach no tap (fill every row): 485.244,147.69 um, 485.244,148.77 um, ... and 939 more
                      (gds/wires, gds/cells, devices, ports, shorts and opens pass: 0 of 35389 nets open)
   ERROR power, ir    error run: the parasitics do not fit the layout (instance scan_out\[4\]_tile_buffer20049:Y not found)
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.063538 ns (at most 0.05555); 2 of 277 port registers over
                      fail slew/func/TT: 234.43 ps (at most 60), stage[2].u_fifo.tile_stall/CLK; 205 of 5031 pins over
   FAIL  levels       fail vcp_tile: build/signoff/vcp_tile/report.json says FAIL

With the corrected stream, LVS traces every net of the top (0 opens, 0 shorts, the eight tiles at their places), and
DRC passes on the whole top with the tiles' GDS in it.

The well item: the five points printed lie at x = 485.244 um, the centre of ``u_tile_7`` (placed at 419.904 um, 130.68
um wide), at y = 147.69 to 151.47 um, inside its outline (117.72 to 183.06 um). 944 is eight tiles times the tile's
118 n-well rows (236 rows of 0.27 um in its 63.72 um core), the run's note says the tile is "traced to their pins,
and not checked inside", and the tile's own run passes its wells item. Read so, the top's check counts the tiles'
n-wells but not their taps; the full list is not printed, so that reading rests on the count and the five points. It
stands in ``signoff/pending`` as a 'tool:' row, with the tile's wells item in its place.

Each other miss stands in ``signoff/pending`` with its figure and its planned fix.

The project's scripts on this run's outputs
-------------------------------------------

All at ``cdb3578``, reading ``build/signoff/vcp_top`` of this run and ``build/signoff/vcp_tile`` of the tile's run
(first ECO round).

``make flat-timing OWN_FLAT_JOBS=2 OWN_FLAT_THREADS=1`` (971 s): the top's netlist with the routed tile's netlist and
SPEF in all eight places, each mode and corner.

.. code-block:: text

   flat_timing func SS: setup WNS -0.0201 ns, TNS -0.2389 ns     hold WNS 0.0119 ns
   flat_timing func TT: setup WNS 0.2034 ns                      hold WNS 0.0068 ns
   flat_timing func FF: setup WNS 0.2516 ns                      hold WNS -0.0113 ns, TNS -0.2259 ns
   flat_timing shift SS: hold WNS -0.0052 ns;  TT: -0.0034 ns;  FF: -0.0113 ns, TNS -0.2375 ns
   flat_timing: FAIL: setup at SS in func -0.0201 ns, hold at SS in shift -0.0052 ns, hold at TT in shift -0.0034 ns,
   hold at FF in func -0.0113 ns, hold at FF in shift -0.0113 ns

The worst flat hold path at FF runs from the top's ``tile_in_data[363]`` register (clock 349.0 ps) into
``u_tile_2/u_queue.arrival_data[107]`` (clock 498.4 ps), -11.3 ps: the tile's intake branch, late by the same
amount that fails the tile's own port skew, against a top register on the early side of the top's tree. The top's
run, which times the tile by its Liberty view, reads -0.65 ps at FF for the same corner.

``make clock-skew`` on the same sessions' clock arrivals (44,486 sinks of ``core_clk``):

.. code-block:: text

   FIGURE clock_skew_ns_SS 0.2047        FIGURE clock_insertion_ns_SS 0.7505
   FIGURE clock_skew_ns_TT 0.1732        FIGURE clock_insertion_ns_TT 0.5882
   FIGURE clock_skew_ns_FF 0.1585        FIGURE clock_insertion_ns_FF 0.4986
   clock_tree: FAIL: skew at SS 0.2047 ns, insertion at SS 0.7505 ns, skew at TT 0.1732 ns, skew at FF 0.1585 ns (limits 0.1 and 0.6 ns)

``make vt-share``: tile 7.65% (2,933 of 38,350), top 1.19% (389 of 32,777), PASS.

``make power-ratio OWN_POWER_THREADS=4`` (1,589 s), the workload's two windows on the routed netlists with extracted
parasitics at TT and propagated clocks:

.. code-block:: text

   power_ratio: load: standard cells 35.8999 mW, macros 89.5023 mW, 99.5% of pins annotated
   power_ratio: idle: standard cells 4.6007 mW, macros 89.4849 mW, 99.5% of pins annotated
   power_ratio: PASS: idle power is 12.82% of full load, measured

``make scan-shift-top`` on the same database (started 05:19 at ``0361f10``, about an hour in Icarus): 17 of 17 chains
shift (2,778 to 2,780 cycles through the tiles, 107 on the ring chain), ``SCAN SHIFT PASS 17 chains``.

Not run: the top's sign-off of the second ECO round, which has not routed to its end.

.. image:: vcp_top_route.png

The routed top from its final DEF (the tiles as their abstracts, the M5 to M9 grid over them; the top's logic, the
18 macros and fill in the middle channel).
