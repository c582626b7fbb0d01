Top clock tree
==============

``flow/top/cts.tcl`` builds the core clock of the top from the placed database. A root buffer stands at the spine
centre and feeds four branches: the tile trunk, the free top registers, the 29 clock gates and the 18 SRAMs. The
trunk is an H of two stages (one buffer half way to each pair of columns, then one buffer per column in the spine
between its two tile clock pins). The other three branches get trees from the tree builder (``-clk_nets``, with
every gated clock listed), and each starts with a delay chain that grows by measured stages until its mean
arrival at SS is nearest its target. The target of the registers and the gates is the tile pin arrival plus the
middle of the tile's internal insertion, read from the min and max ``clock_tree_path`` of the tile's SS view. The
SRAM target is 50 ps earlier, and each SRAM has its own buffer beside its clock pins. The gates are sized to
``ICGx3`` before the tree.

.. image:: vcp_top_cts.png

Views used
----------

The routed tile was not ready, and the placed view gives the clock pin a ``max_clock_tree_path`` of 2,968 ps
from the tile's unbuffered clock net, which would have asked for about 1.5 ns of delay. These runs therefore read
a copy of the placed views, kept in the build folder, in which only the clock tree path arcs were replaced by the
tile's own tree report (158 ps to 381 ps at SS, scaled by 0.7 for TT and 0.55 for FF). The clock-to-output arcs of
that copy are still the placed view's, without the tile's tree, so the tile outputs reach the top's capture
registers about 200 ps too early, and hold at the tile boundary cannot be judged from these runs.

Attempts
--------

The tree builder's own handling of hardened blocks came first: it put the tiles and the clock gates on an early
macro tree, and delayed the register tree by 25 buffers in series to match the tiles' insertion. The registers
landed at 626 ps to 771 ps, and the tile clock pins at 257 ps to 329 ps with a slew of 229 ps, behind a leaf
buffer that also drove clock gates.

With the tiles on their own trunk and everything else in one tree, the gated registers came out 150 ps to 350 ps
after the free ones, because the builder hangs each gate at the leaf level and its own tree adds a gate and two
or three stages. The gates now have a branch of their own with its own chain. The SRAMs' first tree ended at the
clock pins themselves, and its leaf nets spread over 150 um with 334 fF each (the SRAM pins at 393 ps to 840 ps).
A buffer beside each SRAM cured that.

.. code-block:: text

   cts: tile insertion at SS 158.0 to 381.0 ps, balanced to 269.5 ps
   cts: registers branch, 9 delay stages, 1.9 ps from its target
   cts: gates branch, 5 delay stages, -8.4 ps from its target
   cts: srams branch, 3 delay stages, 4.1 ps from its target
   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   top registers                       4814    469.8   509.9   550.1    80.4
   top registers, free clock           1102    469.8   503.1   547.9    78.1
   top registers, gated clock          3712    480.4   511.9   550.1    69.7
   tile clock pins                        8    230.7   234.2   237.6     6.9
   tile registers (pin + insertion)       8    388.7   503.7   618.6   229.9
   SRAM clock pins                       36    432.9   448.3   464.9    32.0

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - Builder's split
     - Tile trunk, one tree
     - Four branches
   * - Tile clock pins
     - 257 to 329
     - 226 to 230
     - 231 to 238
   * - Free top registers
     - 626 to 771, all
     - 329 to 429
     - 470 to 548
   * - Gated top registers
     - 
     - 491 to 780
     - 480 to 550
   * - SRAM clock pins
     - 
     - 
     - 433 to 465
   * - Skew of the top registers
     - 145
     - 451
     - 80

After the tree, setup at SS has 22.9 ps left, on the clock gating check from ``u_crossbar.result_decoded`` to
the enable of ``u_crossbar.destination[1].u_data_gate``, since the gates are clocked about 140 ps before the
registers that drive their enables. ``repair_design`` inserted 15 buffers for 11 slew and 8 capacitance misses.

The tile trunk takes 234 ps to the tile pins: 42 ps from the port to the root, 41 ps in the root, 77 ps in the
half stages, whose nets run 138 um, and 40 ps in the column stages. With the tile's own spread of 223 ps, the
tile registers reach 619 ps, which is over the 600 ps target, and the skew across the hierarchy is the tile's.

Not checked
-----------

Hold repair was left out of the run recorded here (its margin was set to -1000 ps), because with these views it
would have buffered about 2,600 endpoints for a fault of the copy. The first run with repair stopped at the
resizer's buffer limit (RSZ-0060) after 5,804 hold buffers, with 2,632 endpoints missing hold, 1,024 of them the
capture registers at the tile outputs. The arrivals above are at SS only, from placement parasitics, and no FF
figure of the tree was taken. The stage is rerun through ``make top-cts`` once the routed tile's views replace the
placed ones.

Tree on the tile's global-route views
-------------------------------------

Views used
~~~~~~~~~~

The tile's detailed route had not finished, so its timing views were written, outside the make targets, by a
copy of ``flow/tile/views.tcl`` that reads the tile's global-route database (``build/vcp_tile/5_1_grt.odb``, clock tree and repairs included, placement parasitics), one corner a
session, into ``build/vcp_tile/views_grt``, and the top ran ``make top-cts TOP_TILE_VIEWS=build/vcp_tile/views_grt``
from synthesis on the frozen RTL and the new spine (``runs/vcp_top_route.rst``). These views are interim: the
make targets write the tile's views only from its placed or its final database. Their clock pin gives 264.7 to
336.9 ps of insertion at SS, 159.9 to 207.6 ps at FF.

Result
~~~~~~

.. code-block:: text

   cts: tile insertion at SS 264.7 to 336.9 ps, balanced to 300.8 ps
   cts: registers branch, 13 delay stages, -12.1 ps from its target
   cts: gates branch, 6 delay stages, -1.2 ps from its target
   cts: srams branch, 7 delay stages, 5.9 ps from its target
   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   top registers                       4924    461.3   555.7   650.3   189.0
   top registers, free clock            373    545.2   570.1   641.8    96.6
   top registers, gated clock          4551    461.3   554.5   650.3   189.0
   tile clock pins                        8    232.4   253.4   275.7    43.4
   tile registers (pin + insertion)       8    497.1   554.2   612.6   115.6
   SRAM clock pins                       36    467.2   495.7   517.2    50.0
   ss setup WNS -56.4 ps, TNS -56.4 ps, hold WNS 6.6 ps
   ff setup WNS 105.4 ps, TNS 0.0 ps, hold WNS 3.0 ps

Hold repair at FF took 2,293 buffers for 743 endpoints (worst -154.9 ps before), against 5,804 buffers that stopped
at the resizer's limit on the copied views, so the views were the fault then. The scan shift mode had -134.9 ps of
hold before its own repair and -3.15 ps after it. The one setup miss at SS is ``scan_out[0]`` in the functional
mode: tile 0's scan output runs from the west column to the port at the south centre through one buffer, with a
slew of 709 ps at the port. It is a test pin that the functional mode holds by case analysis only at its enable, and
it needs a repeater on that wire rather than a different budget.

The mean arrivals of the top's registers and of the tile's registers agree (555.7 and 554.2 ps), but the spread of
the gated top registers (189 ps) is over the 100 ps skew limit, and their latest arrival (650 ps) is over the 600 ps
insertion limit. The tile's trunk gives 232 to 276 ps to its pins, so its own spread of 72 ps adds to 43 ps across
the pins. The skew and insertion across the hierarchy are therefore open, and the top's gated branches, whose
gates sit up to 140 ps before their registers, must be balanced tighter before routing.

Trimmed tree on the tile's global-route views
---------------------------------------------

Cause
~~~~~

In the run above the gated top registers spread over 189 ps, because the tree builder balances the registers below
one clock gate but not one gate against another: a gate with a few registers reaches them about 100 ps before a gate
with 128. The tile clock pins spread over 43 ps after the trunk's buffers were legalised. ``scan_out[0]`` was left as
one unbuffered wire from tile 0's pin.

Fix
~~~

``flow/top/cts.tcl`` now trims after the tree (``make top-cts``, the stage's own settings ``TOP_CTS_TRIM_BUFFER``
and ``TOP_CTS_LATE_ALLOWANCE``):

* each tile clock pin gets buffers (``BUFx2``, placed at the pin) until it is within one buffer of the latest pin;
* each branch's delay chain now brings its latest 1% of registers, not its mean, to the registers' target (the mean
  tile register, pin and half the tile's insertion) plus an allowance of 20 ps;
* each clock gate gets buffers ahead of its clock pin until its latest register comes to that late target, so that a
  gate with few registers is clocked later, which also leaves its enable more time;
* each leaf buffer of the top's registers and each SRAM buffer gets buffers until its mean comes to its target.

Each trim round measures the delay that one buffer added and corrects in the next round; the first round rounds down,
since the first try, at an assumed 15 ps, overshot the tile pins (12 buffers where 4 were needed, 25 to 51 ps a
buffer with the buffer at the tile's origin rather than at its pin). ``scan_out[*]`` ports driven by a tile pin get a
``BUFx4`` beside that pin before ``repair_design``.

Result
~~~~~~

Same netlist and placement as above except the stage FIFOs' count (RTL change after freeze, see the README), views
``build/vcp_tile/views_grt`` from ``make tile-views-grt``, ``make top-cts TOP_TILE_VIEWS=build/vcp_tile/views_grt
TOP_THREADS=3``, 2026-12-20:

.. code-block:: text

   cts: tile insertion at SS 264.7 to 336.9 ps, balanced to 300.8 ps
   cts: trim tile pins round 0, 4 pins, 4 buffers, 37.2 ps a buffer
   cts: registers branch, 10 delay stages, 0.4 ps from its target
   cts: gates branch, 4 delay stages, 0.1 ps from its target
   cts: srams branch, 8 delay stages, 6.7 ps from its target
   cts: trim clock gates round 0, 47 pins, 143 buffers, 18.1 ps a buffer
   cts: trim clock gates round 1, 47 pins, 59 buffers, 19.1 ps a buffer
   cts: trim register leaves round 0, 11 pins, 29 buffers, 21.2 ps a buffer
   cts: trim register leaves round 1, 15 pins, 15 buffers, 19.3 ps a buffer
   cts: 261 trim buffers
   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   top registers                       4924    544.4   587.8   665.6   121.3
   top registers, free clock            373    544.4   576.1   665.6   121.3
   top registers, gated clock          4551    559.6   588.7   636.2    76.6
   tile clock pins                        8    266.7   269.9   274.3     7.6
   tile registers (pin + insertion)       8    531.5   570.8   611.2    79.8
   SRAM clock pins                       36    510.4   523.5   531.7    21.3
   ss setup WNS -4.1 ps, TNS -4.1 ps, hold WNS 5.0 ps
   ff setup WNS 135.9 ps, TNS 0.0 ps, hold WNS 5.0 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics (ps)
     - Before the trims
     - Trimmed
   * - Tile clock pins
     - 232 to 276
     - 267 to 274
   * - Gated top registers
     - 461 to 650 (189)
     - 560 to 636 (77)
   * - Free top registers
     - 545 to 642
     - 544 to 666
   * - Across the hierarchy (top and tile registers)
     - 461 to 650 (189)
     - 532 to 666 (134)
   * - Hold buffers at FF
     - 2,293
     - 1,737
   * - Setup WNS at SS after repair
     - -56.4 (``scan_out[0]``)
     - -4.1 (``scan_out[0]``)

The gated registers now spread over 77 ps. The spread across the hierarchy (134 ps) and the latest arrival (666 ps)
are still over the 100 ps and 600 ps limits, for two reasons read from the tree:

* The latest 23 top registers (credit, FIFO count and head registers of tiles 4 and 6, and the core reset
  synchronizer) hang on two wire-length repeaters (``wire19724``, ``max_length19725``, ``BUFx16f``) that the tree's
  own net repair put on one leaf net of the free branch; they arrive 40 to 75 ps after the rest. The chain's 1% measure
  does not see 23 of 373 registers, and a trim can only delay. That leaf needs its registers split by column before
  the repair.
* The tile's own insertion on these views is 265 to 337 ps, so with its pins at 270 ps its latest register comes at
  611 ps. The trunk takes 51 ps from the port to the root, 40 ps in the root and 200 ps in all to the pins. Both
  limits need either a faster trunk (wider wires on M6 and M7) or a shallower tree inside the tile; the plan gave
  250 ps to each.

These figures rest on placement parasitics and the interim views. The scan shift mode had -141.9 ps of hold before
its own repair and +5.0 ps after it.

Tree on the routed tile's views
-------------------------------

``make top-cts`` on 2026-12-20 (commit ``e624542``), now on the hand-off views of the routed tile
(``build/vcp_tile/views`` of ``make tile-handoff``, first ECO round), from the floorplan on, since the tile's LEF had
changed. Placement: SS setup +21.7 ps, hold at FF -54.8 ps on 1,242 endpoints before the tree (ideal clocks). The
tree stage's log:

.. code-block:: text

   cts: tile insertion at SS 258.2 to 385.0 ps, balanced to 321.6 ps
   cts: registers branch, 11 delay stages, -9.9 ps from its target
   cts: gates branch, 5 delay stages, 6.3 ps from its target
   cts: srams branch, 9 delay stages, 6.6 ps from its target
   cts: 260 trim buffers
   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   top registers                       4924    562.2   604.6   672.8   110.6
   top registers, free clock            373    562.2   594.2   672.8   110.6
   top registers, gated clock          4551    580.4   605.4   645.3    64.9
   tile clock pins                        8    261.6   266.2   271.9    10.3
   tile registers (pin + insertion)       8    519.8   587.8   656.8   137.1
   SRAM clock pins                       36    527.4   540.4   548.6    21.1
   ss setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 5.1 ps
   ff setup WNS 129.5 ps, TNS 0.0 ps, hold WNS 5.0 ps

The shift mode's hold went from -136.0 ps to +5.0 ps in its own repair. Across the hierarchy the tree spans 520 to
673 ps on placement parasitics (153 ps; limits 100 ps and 600 ps): the free registers' latest leaf (40 to 75 ps late,
see above) and the tile's own insertion spread of 127 ps are still the causes. On the global routes of this tree see
``runs/vcp_top_route.rst`` (Global route with less reserve).

Trunk arms with a repeater
--------------------------

Cause. On the bump-site build's final data at SS (sign-off's netlist and extraction, read in sta), the trunk to
the tile pins took about 300 ps late against the plan's 250 ps:

.. code-block:: text

   pin                          late (ps)   slew (ps)
   clock_root/A                    54.0       131.3     port net from the south edge, 2.1 kOhm
   clock_root/Y                    95.7        37.5
   clock_tiles_east/A             162.7       205.2     root net: 3.4 kOhm, 37 fF, the east arm 140 um on M4
   clock_tiles_east/Y             210.8        52.8
   clock_tiles_column_3/Y         260.2        16.9
   clock_trim_319823/Y            307.2        67.1     a trim buffer ahead of each east tile pin
   wire19819/Y                    125.1        26.7     the tree builder's net repair, beside the root
   clock_tiles_west/A             178.8       162.5
   clock_tiles_column_0/Y         290.0        39.3

The tree builder's own net repair (``-repair_clock_nets``) had split the root net on one side only: a BUFx16f
beside the root fed the west arm, the register and gate branches, so the east tile pins came one stage early and
each got a trim buffer (45 ps at SS) to match. Each 140 um arm's wire took 55 to 67 ps with a slew of 160 to
205 ps at the half buffer.

Fix (``flow/top/cts.tcl``): each arm gets a repeater half way, so the root drives two 70 um arms and the three
branch buffers beside it, and the net repair leaves the trunk alone. The tree stage on the same placement and
the tile's first-round views, before (the build folder's tree stage of 2026-12-21, the flow at ``9e08c81``) and
with the repeaters (scratch build, 2026-12-22):

.. code-block:: text

   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   tile clock pins, before                8    261.3   265.9   271.6    10.4    4 trim buffers on the east pins
   tile clock pins, repeaters             8    243.5   251.8   261.3    17.8    no trim
   top registers, before               4924    578.7   604.3   634.2    55.5    registers branch 10 stages
   top registers, repeaters            4924    563.9   590.6   613.3    49.4    registers branch 11 stages

The tree builder's net repair found 7 long wires against 8 before. These are placement-parasitic figures with
the tile's first-round views, on which the estimate reads the arms' wires faster than the extraction; the routed
figures come with the next top build on the tile's new tree.

Tree on interim views of the tile's new tree
--------------------------------------------

To see what the tile's new tree asks of the top before its ECO rounds end, interim views were written from the
new tree's routed database before its ECO (``5_route.odb``, ``flow/tile/handoff.tcl`` one corner a session, in a
scratch folder; clock tree path 195.7 to 264.0 ps at SS against 258.2 to 385.0 ps in the first round's views),
and ``make top-cts`` ran on them in a scratch build from the floorplan (their LEF differs from the first round's
in its obstruction boxes only), with the trunk repeaters above (2026-12-22, 3 threads):

.. code-block:: text

   cts: tile insertion at SS 195.7 to 264.0 ps, balanced to 229.8 ps
   cts: registers branch, 3 delay stages, 2.8 ps from its target      (11 on the first round's views)
   cts: gates branch, 0 delay stages, 7.4 ps from its target           (5)
   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   top registers                       4924    469.4   497.8   593.8   124.3
   top registers, free clock            373    469.4   484.8   593.8   124.3
   top registers, gated clock          4551    472.5   498.9   514.6    42.1
   tile clock pins                        8    243.9   252.0   261.2    17.4
   tile registers (pin + insertion)       8    439.6   481.8   525.2    85.6

Cause of the free registers' late end: the stage 6 and 7 FIFO registers (read pointers, capture and read valid)
came at 593 ps behind seven trim buffers in series on the input of ``clock_leaf_split_4_a``, a leaf buffer that
drives registers of its own and, through one more trim, ``clock_leaf_split_14`` with theirs. The trims were meant
for split_4_a's own registers, which were early, and delayed the nested leaf as well, which then got its own trim
on top (a path read in sta on the tree stage's database with placement parasitics).

Fix (``flow/top/cts.tcl``, ``trim_group``): where a leaf buffer also feeds another leaf buffer, its trims go on its
output net ahead of its own sinks only (``insert_buffer -load_pins``), placed at their centre. Same run again:

.. code-block:: text

   top registers                       4924    470.6   497.8   514.6    44.0
   top registers, free clock            373    470.6   484.0   500.1    29.5
   top registers, gated clock          4551    472.5   498.9   514.6    42.1
   tile registers (pin + insertion)       8    439.6   481.8   525.2    85.6
   ss setup WNS 10.1 ps, hold WNS 7.3 ps; ff setup WNS 183.4 ps, hold WNS 3.7 ps

Across the hierarchy this reads 439.6 to 525.2 ps at SS (skew 85.6 ps, insertion 525 ps, against 100 and 600 ps),
on placement parasitics and on views of the tile before its ECO; flat timing of the routed levels decides.

The scratch build went on to global route on the same views (``make top-grt``, 3 threads): before repair setup
-132.3 ps at SS (TNS -819.5 ps, 25 endpoints), hold -4.0 ps at SS and -34.8 ps at FF (386 endpoints); after
repair setup -2.9 ps (3 endpoints, ``u_config.u_top_regs.source[3]`` to ``u_crossbar.frame_word[15]``), hold
+5.1 ps at SS and -10.7 ps at FF on 82 endpoints, the stage FIFOs' data inputs of their register files
(``stage[0].u_fifo.capture_data`` to ``u_memory_low``), which the ECO rounds repair on the routed top. No
overflow.

Routed clock spread against the tree stage's estimate (scratch build on interim tile views)
--------------------------------------------------------------------------------------------

The scratch top of 2026-12-22 (``runs/vcp_top_route.rst``, "Global route: the repairs moved clock buffers")
built its tree at ``911d6f0`` on the interim views of the rebuilt tile's global route. The tree stage read, on
placement parasitics at SS:

.. code-block:: text

   top registers                       4924    463.8   497.0   514.1    50.4
   tile clock pins                        8    247.5   255.2   264.4    16.9
   tile registers (pin + insertion)       8    445.1   481.0   518.3    73.2
   SRAM clock pins                       36    418.7   431.3   446.9    28.1

The same tree after the global-route stage (with its locked legalization) and the detailed route, extracted
(``6_fill.spef``), gave the 4,924 core_clk register clock pins of the top 499.0 to 599.1 ps at SS (p5 517.3,
mean 551.3, p95 594.6): twice the spread. The latest leaves were ``u_config.u_top_regs``' register clock (597 to
599 ps) and stage 2 and 3 FIFO capture clocks (595 to 599 ps). A global route of the tree stage's own database
in a session of its own (same layer settings, no repair) gave 474.3 to 576.1 ps (mean 522.4): the same spread
as routed, and register by register a correlation of 0.94 with the routed arrivals, which came 15 to 40 ps later
for 90% of the registers (mean 28.9 ps).

The routed setup miss before the ECO rounds (-50.6 ps at SS, ``u_crossbar.result_decoded`` to
``out_data[23]``) was this spread: the launch clock at 594.7 ps (late derate) against the capture at 470.2 ps
(early). On the launch side the trunk arm ``clkbuf_1_0_0_clock_gates_net`` had 24.2 fF routed against 11.8 fF
estimated, and the net from ``wire19803`` (a buffer of the tree builder's wire repair) to the trims ahead of
``u_config.u_top_regs``' clock gate took 102.4 ps to the first trim's output routed against 60.2 ps estimated
(early derate); that gate's three trims had been sized on the estimate.

A second trim pass on global routes was added to the tree stage (``TOP_CTS_GRT_TRIM``, ``flow/top/cts.tcl``):
the tile pins, the clock gates, the register leaves and the SRAM buffers, each round measured on a new global
route of the tree; the stage's repairs and its report stay on the placement estimate. Its first run (scratch
folder, same placement) read on the tree's global route, before the pass:

.. code-block:: text

   cts: on the tree's global route, before its trims: top registers    4924    481.2   540.3   602.1   120.9
   cts: on the tree's global route, before its trims: tile clock pins     8    260.4   278.6   302.0    41.6
   cts: trim tile pins on global routes round 0, 4 pins, 4 buffers added, 0 taken out, 30.7 ps a buffer
   cts: trim tile pins on global routes round 1, 4 pins, 4 buffers added, 0 taken out, 41.9 ps a buffer
   cts: trim tile pins on global routes round 2, 2 pins, 0 buffers added, 2 taken out, 38.4 ps a buffer
   [ERROR EST-0104] inconsistent parasitics state

That version also took trims out of late groups (odb edits), and the next round's ``insert_buffer`` stopped on
EST-0104. A second try that went back to the placement estimate before each round's edits stopped the same way
at the same place. The pass now only adds trims, on the placement estimate for its edits, and is off
(``TOP_CTS_GRT_TRIM := 0``) until it is judged on a routed top. Its third run (add-only, same placement,
scratch folder, ``flow/top/cts.tcl`` as in ``c9bbba6``, the setting at 1) ended:

.. code-block:: text

   cts: trim clock gates on global routes round 1, 41 pins, 84 buffers, 20.2 ps a buffer
   cts: trim register leaves on global routes round 0, 20 pins, 28 buffers, 35.3 ps a buffer
   cts: trim SRAM buffers on global routes round 2, 3 pins, 3 buffers, 65.3 ps a buffer
   cts: on the tree's global route, after its trims: top registers    4924    523.8   577.8   598.0    74.2
   cts: on the tree's global route, after its trims: tile clock pins     8    297.7   306.5   319.0    21.2
   cts: on the tree's global route, after its trims: SRAM clock pins    36    478.9   508.8   547.7    68.8
   cts: trims on global routes: 184

The spread of the top registers on the tree's global route fell from 120.9 to 74.2 ps and that of the tile pins
from 41.6 to 21.2 ps, but only by lifting the early groups: the mean rose by 37.5 ps and the latest register
stands at 598.0 ps, and routed arrivals came about 29 ps later than such a global route on the build before,
which would put the top registers near 627 ps at SS against the 600 ps insertion limit across the hierarchy. The
late branches (the trunk arm and the trims ahead of ``u_config.u_top_regs``' gate) need trims taken out or a
shorter trunk, which this pass cannot do. It stays off.

The same scratch build went on through the global-route stage (with its locked legalization) on that tree:

.. code-block:: text

   Before repair:  ss setup WNS -57.4 ps, TNS -324.7 ps, hold -25.7 ps; ff hold -36.2 ps (13 setup, 828 hold endpoints)
   After repair:   ss setup WNS +0.9 ps, hold +10.8 ps; ff hold +4.8 ps (no violating endpoint)

against -100.5 ps of setup and -57.3 ps of hold at FF before repair (1,082 hold endpoints) on the tree without
the pass. A single trim taken out by odb on this tree's database, in a session of its own, followed by a
placement estimate, an ``insert_buffer``, a global route and a second ``insert_buffer``, raised no EST-0104, so
the cause of the stop in the tree stage is not found.

Routed and extracted (``6_fill.spef`` of the same scratch build, read in sta at SS), against the tree without the
pass:

.. code-block:: text

   without the pass:  top registers 499.0 to 599.1 ps (p5 517.3, mean 551.3, p95 594.6); tile pins 255.9 to 324.7 ps
   with the pass:     top registers 514.7 to 604.2 ps (p5 536.5, mean 571.5, p95 596.2); tile pins 285.0 to 335.2 ps
   ECO check before the first round:  setup -44.0 ps, hold -15.5 ps, 206 slew or capacitance misses
                                      (without the pass -50.6 ps, -4.1 ps, 153)

The pass cut the routed spread by 10 ps only, raised the latest register over 600 ps and made hold worse, so it
stays off. On the final tile views, ``make top-final`` (lock fix in, pass off) read the tree as the build of
``7ff2449`` did (top registers 469.8 to 512.8 ps at SS) and, at global route after repair, setup -0.2 ps and
hold +5.3 ps at SS and +4.4 ps at FF with no hold endpoint (that build: -3.6 ps and clean); its detailed route
had started when this was written.

The clock gates' trunk in the spine, routed (build on the final tile views, 2026-12-23)
--------------------------------------------------------------------------------------

``make top-final`` at ``b9bfae2`` on the final tile views (``runs/vcp_top_route.rst``, "Build on the final tile
views with the global-route lock") read its tree as before at the tree stage (top registers 469.8 to 512.8 ps at
SS, 43.1 ps). Routed and extracted (``6_fill.spef``, read in sta at SS), the 4,924 top register clock pins came
at 428.7 to 654.5 ps (p5 510.6, mean 551.2, p95 637.5), where the scratch build on interim views had reached
599.1 ps. Whole gated groups came late together: stage 2's FIFO capture and load port clocks at 648 to 654 ps,
stage 3's head clocks at 634 to 642 ps, 50 to 65 ps later than in the scratch build. The clock path of one of
them, ``stage[2].u_fifo.capture_data[11]``, at SS in the three estimates of the same tree (tree stage on
placement parasitics, a fresh global route of the global-route stage's database, routed and extracted):

.. code-block:: text

   stage (output)                          load fF (est / grt / routed)    arrival ps (est / grt / routed)
   clock_root                               37.6 / 41.9 / 41.9               95.9 /  96.1 /  99.5
   clkbuf_0_clock_gates_net                 16.6 / 20.1 / 21.8              151.9 / 156.4 / 157.3
   clkbuf_1_0_0_clock_gates_net             12.4 / 18.9 / 32.1              181.7 / 190.4 / 194.0
   clkbuf_1_0_1_clock_gates_net              4.9 /  5.3 /  5.0              213.2 / 234.4 / 273.1
   clkbuf_2_0__f_clock_gates_net (12 loads) 54.3 / 67.9 / 95.7              279.4 / 298.9 / 339.1
   clock_trim_3219826 (first of 3 trims)     0.6 /  0.8 /  0.6              347.9 / 406.7 / 503.0
   stage[2].u_fifo.u_capture_gate GCLK       2.4 /  2.6 /  2.4              415.3 / 478.0 / 572.3
   register clock pin                                                        494.7 / 560.9 / 654.1

Below the gate the three agree within 3 ps a stage; the 159 ps all come from the gates branch's trunk above it.
Its buffers stand in the spine: the root at x = 283 um, then 275, 240, 182 and 167 um along y = 92 um, and the
level-2 buffer at (145, 75) um, whose 12-load net reaches back east to the trims of stage 2's gate at x = 242 um,
40 um from the root. The tree builder's H over the clock gates gives every gate the same trunk, so a gate near the
root takes its clock out to the branch point of its quadrant and back. Those nets routed far longer than their
span (``openroad -python`` on ``6_fill.odb``):

.. code-block:: text

   clknet_1_0_0_clock_gates_net   1 load   span  59.0 um   routed 160.1 um (M4 34.2, M5 40.0, M6 25.0, M7 60.9)
   clknet_2_0__leaf_clock_gates_net  12 loads  span 248.7 um   routed 469.8 um (M4 188.0, M5 57.4, M6 57.8, M7 163.0)
   clknet_0_clock_gates_net       2 loads  span  70.5 um   routed  78.7 um

The one-load arm along the spine (x 240 to 182 um, both ends at y = 92.1 um) ran 61 um on M7, a vertical layer:
the spine's horizontal tracks carry the buses between the tiles and the SRAMs, so the clock climbed out of the
spine to find a way, and the detailed route lengthened it again over its global route (18.9 fF to 32.1 fF). The
trims, sized on the placement estimate, then add the long wire's error to the trunk's. The layout picture of the
routed database (``vcp_top_route_0223.png``; tiles light blue, SRAMs dark blue, standard cells orange, clock
buffers red) shows the spine that all of it shares.

.. image:: vcp_top_route_0223.png

Clock nets on M6 and M7 (scratch, at global route)
---------------------------------------------------

A fresh global route of the tree stage's database (``4_cts.odb`` of that build, same settings, no repair) with
the clock nets on M4 to M7 as in the flow, and again with the clock nets on M6 and M7 only (the two widest layers
under the M8 and M9 grid, resistance 0.0119 a micron against 0.0203 on M4 in the platform's RC table, free over the tiles and
left without a reserve), read the top registers at SS:

.. code-block:: text

   clock layers M4-M7:  433.4 to 604.0 ps (p5 520.6, mean 548.6, p95 588.0); stage 2 capture register 601.3 ps
   clock layers M6-M7:  402.8 to 559.1 ps (p5 482.1, mean 507.3, p95 552.8); stage 2 capture register 549.4 ps

Then a scratch build from the tree stage (a work tree of ``b9bfae2`` with ``TOP_CLOCK_LAYERS := M6-M7`` and
``TOP_CLOCK_RC_LAYER := M6`` read by ``cts.tcl``, ``cts_shift.tcl``, ``global_route.tcl``, ``detail_route.tcl`` and
the ECO rounds, the placement copied from the build; the change is not on main). Its tree stage, on placement
parasitics with the M6 estimate, added one delay stage to each branch and read:

.. code-block:: text

   top registers                       4924    452.1   480.5   515.5    63.3
   tile clock pins                        8    230.9   236.3   242.9    12.0
   SRAM clock pins                       36    403.7   424.0   439.6    35.9
   cts: on the tree's global route: top registers 456.3 to 566.0 ps (mean 503.0), tile clock pins 240.4 to 251.7 ps

and its global-route stage, against the build's (clock nets on M4 to M7):

.. code-block:: text

                   before repair                                         after repair
   M6-M7:  ss setup -101.0 ps (TNS -655.0), hold -51.8 / -59.4 ps      setup +11.3 ps, hold +8.2 / +4.8 ps (SS / FF), clean
           18 setup and 299 hold endpoints
   M4-M7:  ss setup -131.8 ps (TNS -1860.3), hold -85.1 / -98.4 ps     setup -0.2 ps, hold +5.3 / +4.4 ps, 1 setup endpoint
           51 setup and 878 hold endpoints

The second trim pass on global routes (``TOP_CTS_GRT_TRIM=1``) on the M6 and M7 tree added no trim (every group
was already at or past its target on the tree's global route), so its run gave the same database.

The same scratch build went on through the detailed route and fill (``make top-fill`` in the work tree, 8
threads): 0 violations after 14 passes in 54 min 46 s (4 h 16 min of CPU), 739,946 um of wire and 459,393 vias
(the build on M4 to M7: 16 passes, 1 h 18 min 45 s, 747,880 um, 474,516 vias). Routed and extracted, read in sta
at SS, and the first ECO round's check before its repairs:

.. code-block:: text

                   top registers at SS (ps)                                 tile clock pins (ps)
   M6-M7:  420.4 to 584.1 (p5 491.2, mean 515.3, p95 556.2)              243.4 to 293.4
   M4-M7:  428.7 to 654.5 (p5 510.6, mean 551.2, p95 637.5)              283.3 to 315.4
   stage 2 capture register ``capture_data[11]``: 584.0 against 654.1 ps

   eco: setup -50.13 ps, hold -34.67 ps, 191 slew or capacitance violations, 1335 nets to route again   (M6-M7)
   eco: setup -93.86 ps, hold -15.96 ps, 308 slew or capacitance violations, 1974 nets to route again   (M4-M7)

The routed spread of the top registers (p5 to p95) fell from 126.9 to 65.0 ps, the latest register from 654.5 to
584.1 ps (under the 600 ps insertion limit), and setup before the rounds from -93.9 to -50.1 ps. Hold before the
rounds is worse: the worst paths run inside ``u_decoder.u_survivor`` from registers on the free-register branch
(``clock_registers``, launch 247.1 ps at FF through six trims) to registers on a gated clock, which the rounds'
hold repair takes in hand. The tile clock pins spread wider (50.0 against 32.2 ps), and the latest top
registers are now the decoder's leaf ``clknet_leaf_0_u_decoder.decoder_clk`` and a leaf split
(``clock_leaf_split_6_a``), with stage 2's capture and load port clocks. The routed wires of the clock gates' trunk, each layer in its colour (M4 green, M5 blue, M6 orange, M7 red;
``flow/top/clock_picture.py``, ``make top-clock-picture``), on M4 to M7 and then on M6 and M7:

.. image:: vcp_top_clock_m4m7.png

.. image:: vcp_top_clock_m6m7.png

On M4 to M7 the arm ``clknet_1_0_0`` climbs over a north tile and the 12-load net ``clknet_2_0__leaf`` dives
over a south tile to its bottom edge; on M6 and M7 the arm runs along the spine (76.3 um routed for its 59.0 um
span) and the 12-load net's dive is half as deep (416.8 against 469.8 um; it still keeps 130.7 um on M4). The
change went to main
(``TOP_CLOCK_LAYERS``, ``9569183``) with its files equal to the work tree's, so that the scratch folder's stamps
are those of main's build, and ``make top-final`` went on from it.

The tile trunk's arms in the channel below the SRAM band (scratch, interim tile views, 2026-12-23)
-------------------------------------------------------------------------------------------------

On the M6 and M7 build the west tile clock pins came about 40 ps after the east ones once routed (285 to 293
against 243 to 253 ps), and the west repeater's net, 84 um across, routed 152 um round the SRAM band. A change to
``flow/top/cts.tcl`` placed the trunk's two repeaters and two half buffers in the channel between the south tiles
and the SRAM band (y 70.88 um, between 66.15 and 75.60 um), with the root and the column buffers left on the
spine's centre line. Two scratch builds from one placement on interim tile views (``make tile-views-grt`` of the
rebuilt tile; the same tree stage and global route on 4 threads, the change in B only; the global route read with
the old SDC order), and a probe that routes each repaired database again and reads the clock pins at SS:

.. code-block:: text

                                 A: trunk on the centre line        B: arms in the south channel
   tree stage (estimate)
     top registers               452.4 / 480.9 / 496.0 ps           455.1 / 491.8 / 510.0 ps    (min / mean / max)
     tile clock pins             234.2 to 246.1 ps (11.9)           248.7 to 252.4 ps (3.7)
   global route, before repair   setup -92.2 ps (TNS -585.3),       setup -69.5 ps (TNS -373.1),
                                 hold -31.5 / -47.6 ps, 470 ep.     hold -21.3 / -35.0 ps, 264 ep.
   after repair                  setup +1.1, hold +13.2 / +5.0 ps   setup +0.3, hold +11.3 / +4.3 ps
   routed again, clock pins at SS
     top registers               p5 475.3, mean 505.7, p95 585.9,   p5 484.3, mean 507.7, p95 563.6,
                                 latest 608.9 ps                    latest 582.8 ps
     tile clock pins             237.9 to 274.4 ps (west 263 to 274) 252.4 to 311.5 ps (west 295 to 312)
     setup / hold at FF          -40.1 / -19.6 ps                   -16.1 / -26.2 ps

B narrows the top registers (p5 to p95 79 against 111 ps) and takes setup from -92.2 to -69.5 ps before repair,
but its tile clock pins spread 59 ps against 37, the west ones later still. The stage's own guides
(``flow/top/clock_picture.py`` with ``guides`` on each ``5_1_grt.odb``, nets ``clock_tiles*``; lengths along the
guides' long sides):

.. code-block:: text

                                   span      A: guides                         B: guides
   clock_tiles_west_repeater_net   84.9/70.0 152.8 um (M4 13.1 M5 23.9 M6 64.4 M7 51.3)   114.6 um (M6 73.0 M7 41.6)
   clock_tiles_west_net           158.7/165.2 209.2 um (M4 7.4 M5 11.4 M6 142.5 M7 47.9)  229.7 um (M5 47.9 M6 149.9 M7 31.9)
   clock_tiles_east_repeater_net   72.4/68.6  97.5 um (M6 73.0 M7 24.5)                   94.0 um (M4 71.2 M5 22.8)
   clock_tiles_east_net           136.9/157.7 168.7 um (M6 138.5 M7 30.2)                 208.6 um (M6 137.9 M7 70.7)
   column nets                     53 to 57  54 to 64 um, mostly M5 (the tile pins' layer) in both

.. image:: vcp_top_trunk_grt_centre.png

.. image:: vcp_top_trunk_grt_channel.png

In B the west repeater's net leaves the channel and dives over the south tile on M6 and M7 and comes back, and the
west half buffer's net in both builds climbs over the SRAM band toward the north tiles. The channel's and the
band's M6 and M7 tracks carry the buses between the tiles and the SRAMs, so that moving the arms there does not
give them a straight path. Two further readings: the east repeater's net in B runs 71 um on M4, below the clock
layers (``TOP_CLOCK_LAYERS`` is M6 to M7), and over all 1,128 clock nets a global route of A's tree stage gives
the same layer shares whether the SDC is read before it or not (probe: M4 1,348 and 1,285 um, M5 542 and 476,
M6 6,473 and 6,614, M7 2,528 and 2,499 um; the M2 and M3 guides are mostly the registers' pin access). The
change is not taken; what it leaves is the clock's share of M6 and M7 in the spine, which the trunk's place
alone does not answer, and the clock nets' use of M4 and M5.

The second trim pass on the tree's global route (``TOP_CTS_GRT_TRIM=1``) on the same scratch placement with the
SDC order of ``962924b`` added no trim again. On that pass's own global route (the tree stage's database, before
the global-route stage's repairs) the tile clock pins read 236.6 to 257.1 ps (20.5 ps of spread) and the top
registers 465.0 to 544.8 ps, against 237.9 to 274.4 ps and a p95 of 585.9 ps on a route of the repaired
database above: the trunk's arms and the late leaves grow longer between the two, as the repairs' buffers (1,309 in A: 94
for slew, 77 for setup, 1,138 for hold) fill the spine. The run was stopped after the tree stage, since with no
trim its database should be C's (not compared).

The SRAM branch's first buffer moved west by the tree builder (2026-12-24)
--------------------------------------------------------------------------

The first top build on the RTL of ``b19a5ff``, placed on views of the routed tile before its ECO rounds
(``make top-fill``, ``c420e63``), read at global route:

.. code-block:: text

   Before repair:
   ss setup WNS -221.7 ps, TNS -5424.6 ps, hold WNS -66.1 ps
   ff setup WNS 198.1 ps, TNS 0.0 ps, hold WNS -89.7 ps
   setup violating endpoints 99
   hold violating endpoints 1669
   After repair:
   ss setup WNS -17.9 ps, TNS -113.5 ps, hold WNS 2.0 ps
   ff setup WNS 198.1 ps, TNS 0.0 ps, hold WNS -68.2 ps
   setup violating endpoints 14
   hold violating endpoints 687

The repair inserted 903 hold buffers and reported +5.0 ps, yet 687 endpoints still failed at FF afterwards, all of
them SRAM data pins. The worst path, ``stage[3].u_fifo.capture_data[13]`` into ``u_memory_low/wdata_in[13]``, had
its capture register clocked at 319.1 ps at FF and the SRAM's ``wclk`` at 474.3 ps, against 511 and 467 ps at SS
(the tree stage's schedule keeps the SRAMs about 45 ps ahead of the registers). Three wires on the SRAM clock
took 81.7, 82.5 and 87.4 ps with 245 to 263 ps of slew. Wire delay does not scale with the corner, so the SRAM
clock was as late at FF as at SS while the registers' clock was 190 ps earlier.

The cell locations in ``4_cts.odb`` show the cause. The branch's first buffer ``clock_srams_delay_0``, which
``flow/top/cts.tcl`` places at the root (289.7, 93.7 um), stood at 142.2, 108.8 um, at the centre of the branch's
eight sinks (x from 77 to 207 um), beside the tree builder's root buffer ``clkbuf_0_clock_srams_net``. The
stage's legalizations moved no cell more than 15.3 um, so the buffer moved inside ``clock_tree_synthesis``. Its
delay stages 1 to 4 were then added at the root as written, so the clock ran from the root to 142 um, back to the
root through the chain, and out to 142 um again. The registers' and gates' first buffers stood 20 and 8 um from
the root, toward their own sinks' centres near it.

The stage now places each branch's first buffer back at the root after the tree is built, before the chains grow
(``flow/top/cts.tcl``, "Bring each branch's first buffer back to the root"), and prints the ones that it moves.
The build was stopped in its detailed route and started again from the tree stage.

With the change the stage moved all three first buffers back (registers from 269.2, 93.6 um, gates from 281.8,
93.7 um, SRAMs from 142.2, 108.9 um), and the tree stage's estimate at SS read:

.. code-block:: text

   cts: srams branch, 8 delay stages, 2.1 ps from its target      (4 before)
   core_clk arrival at SS (ps)           pins      min    mean     max    skew
   top registers                       4933    469.5   503.1   517.2    47.7
   tile clock pins                        8    254.1   255.3   257.8     3.8   (253.3 to 273.3 before)
   SRAM clock pins                       16    452.3   453.2   454.0     1.7

Its global route read, against the first build's figures above:

.. code-block:: text

   Before repair:
   ss setup WNS -251.6 ps, TNS -9817.0 ps, hold WNS -90.5 ps
   ff setup WNS 140.2 ps, TNS 0.0 ps, hold WNS -102.4 ps
   setup violating endpoints 151
   hold violating endpoints 1061
   After repair:
   ss setup WNS -7.5 ps, TNS -31.8 ps, hold WNS 5.1 ps
   ff setup WNS 140.2 ps, TNS 0.0 ps, hold WNS 3.6 ps
   setup violating endpoints 5
   hold violating endpoints 0

Hold after the repair now holds at FF. The worse figures before the repair were not read path by path; the
repair's log names ``u_stream_out.u_port_gate.u_icg/ENA`` as the worst setup endpoint of the first build
(-201.3 ps), the result port's clock-gate enable, which the crossbar's source selection reaches.

Its detailed route (8 threads) stood at 27129 10456 9843 2504 1230 748 566 481 406 374 226 markers after 11 passes
when this was written; the fill, the ECO rounds on the tile's hand-off views and the rest had not run.

The SRAM branch's split inside the tree builder (found 2026-12-25)
------------------------------------------------------------------

The 16 SRAM clock pins of the table above are the branch's eight SRAMs, not its eighteen. ``clock_tree_synthesis``
split the branch's first buffer before ``flow/top/cts.tcl`` grew the delay chain behind it: ``4_1_cts.odb`` already
holds ``clone_1_clock_srams_delay_0``, fed from the root through a wire buffer, which drives the local buffers of
the stage 4 to 7 FIFOs' and the survivor memory's register files (its log reads ``Clock net "clock_srams_net" has 8
sinks``). The chain then went in behind the original buffer alone, so those ten register files were clocked about
210 ps before the others at SS (268 to 297 ps against 501 to 505 ps on the final top), which sign-off's timing read
and repaired as any other path but flat timing's skew check did not pass. ``tree_sinks`` starts from the branch's
net, so the stage's own figures left the ten out. The routed top's ninth ECO round gives them a chain of their own
(``flow/top/eco_skew.tcl``, ``runs/vcp_top_route.rst``); the tree stage itself is unchanged, so a rebuilt top
repeats the split and the round mends it the same way.
