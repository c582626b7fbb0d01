Tile clock tree
===============

The tile's tree starts at ``core_clk``, passes the two first-level gates (``u_root_gate`` for the pipeline and
``u_intake_gate`` for the input queue and load logic) and then 126 second-level gates, one per register-file element,
instruction entry, queue entry and pipeline stage. ``make tile-cts`` builds it on the placed database, sources the
functional SDC again with ``::clock_tree_built`` set so that the port budgets follow the tree, repairs setup at SS and
hold at FF (both corners loaded, 5% derates from the SDC, 5 ps of hold margin), and then repairs hold of the scan
chains in the shift mode.

First attempt
-------------

The first tree used RVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, root ``BUFx16f``), clusters of 24 sinks within
30 um, and the ``ICGx1`` cells that the clock gate wrapper instantiates. The registers' clock arrived 462 to 531 ps
after the pin at SS (late derate included), twice the planned 250 ps. Each ``ICGx1`` took about 75 ps to drive its
tree root, and the tree builder then padded every shallow branch with delay buffers up to the deepest one, so the
register on the ungated clock (``reset``) got 18 of them and sat at 578 ps.

The gates early in the tree pay for that depth. Setup misses after the tree were all at the enables of the two
first-level gates (``u_root_gate.u_icg/ENA`` at -219 ps before repair), whose clock arrives about 75 ps after the pin
while their enable logic launches at the registers' full insertion. Hold at FF failed at 3,138 endpoints (worst
-154 ps at the reset register), because little of a deep, gated tree is shared between launch and capture, and the
derates act on all the rest.

.. code-block:: text

   [INFO RSZ-0046] Found 3138 endpoints with hold violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.80
   Design area 5618 um^2 68% utilization.

Fix
---

Every clock gate is sized by its load before the tree is built (LVT ``ICGx4`` above 64 sinks, ``ICGx3`` above 16,
``ICGx2`` below). This is a size change only, which the equivalence check accepts. The tree uses LVT buffers, a
``BUFx12f`` root and clusters of 30 sinks within 50 um. The port buffers that sign-off asks for (one buffer between
each switching port and the logic) are inserted at placement with ``buffer_ports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Final tree
   * - Register clock arrival at SS, late derate (ps)
     - 462 to 531 (reset 578)
     - 317 to 381 (reset 375)
   * - Second-level gate clock arrival at SS (ps)
     - up to 407
     - about 300
   * - Setup endpoints failing before repair
     - 334 (worst -219 ps)
     - 266 (worst -49 ps)
   * - Hold endpoints failing before repair
     - 3,138 (worst -154 ps)
     - 1,764 (worst -75 ps)
   * - Hold buffers
     - not counted
     - 2,629
   * - WNS after repair and legalization (ps)
     - -0.80
     - -2.61
   * - Cell area (um2), utilization
     - 5,618, 68%
     - 5,474, 66%

The remaining -2.6 ps comes from legalization after repair, and is repaired again at global route. Most of the
hold buffers sit on the 160 input ports, whose minimum input delay of 0 counts from the mean register arrival while
the port registers on the intake branch are clocked later, and on short paths between the intake and pipeline
branches. In the shift mode, with the clock gates' shift arcs restored, the chains had 2.9 ps of hold slack before
their repair and 4.7 ps after it.

Chains in clock order
---------------------

Cause
~~~~~

A count of the hold buffers after the tree, by the pin that each chain of buffers ends on, showed that most of
them served the scan chains, not the functional paths: 1,442 of 2,271 drove an SI pin, in the first tree of the
current RTL. The chains were stitched by placement after global placement, so neighbouring flops often sat on
different gated branches (the four queue entries, the 16 instruction entries and the 96 register-file elements each
have their own gate). With 5% OCV on the clock network, a hop from QN to the next SI misses hold whenever the
capture clock, derated late, comes after the launch clock, derated early, by more than the clock-to-output covers,
and the derate counts on the whole path below the two flops' common clock driver. At FF that path is 150 to 190 ps,
so even flops with equal arrival miss by about 15 ps when their common driver sits near the root.

Fix
~~~

``flow/tile/scan_order.py`` reorders each chain after the tree and before repair, with the same members and ends.
The tree stage writes the clock arrival at FF of every flop and of every clock buffer and gate. The walk starts at
the scan input and takes as next flop the one with the least distance plus 2 um for each picosecond of estimated
hold shortfall, where the shortfall is ``1.05 capture - 0.95 launch - 0.1 common - 6 ps`` and ``common`` is the
arrival at the lowest shared clock driver. Buffers that the placement repair had put on SI nets, and which lost
their loads, are removed.

.. code-block:: text

   scan_order: chain 0: wire 2607 -> 3839 um, hops short of hold 910 -> 250, summed shortfall 5295 -> 252 ps
   scan_order: chain 1: wire 3361 -> 4565 um, hops short of hold 590 -> 154, summed shortfall 3889 -> 295 ps
   scan_order: removed 58 buffers left without a load

A first version that looked at the arrivals alone, without the derate and the common path, cut the summed
lateness from 2,740 to 116 ps by its own measure but left the hold buffers at 2,271, which showed that the derate
below the common driver, not the arrival order, set the need.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - Placement order
     - Arrival order
     - Order by hold shortfall
   * - Hold endpoints failing before repair
     - not counted (first RTL: 1,764)
     - 1,591
     - 706
   * - Hold buffers
     - 2,629 (first RTL)
     - 2,271
     - 1,065
   * - Chain wire (um, both chains)
     - 5,968
     - 6,379
     - 8,404
   * - Cell area (um2), utilization
     - 5,474, 66%
     - 5,451, 66%
     - 5,464, 66%

The first two columns come from the RTL before the start metrics of the add-compare-select were added (23 cells
fewer), the last from the current RTL. The remaining hold buffers sit on the register-file and instruction entries, whose elements are interleaved by bit,
and on the input ports. Two more changes went into the same runs: ``scan_en`` and ``test_mode`` are buffered at
placement with their case analysis lifted (global routing had warned of a 4,945-pin ``scan_en`` net), and the
minimum input delay of the registered inputs is 20 ps, the least clock-to-output of a kit flop at FF (22.3 ps,
SLVT), in place of 0.

Open
----

The insertion is still about 130 ps over the plan's 250 ps. The deepest branch runs through the root gate, the
trunk to the 96 register-file element gates spread over the die, and a two-level tree behind each element gate, and
the tree builder balances every other branch up to it with delay buffers. Placing each element's gate among its 16
registers, or letting the element gates drive their registers without a tree, are the next steps. With 250 ps at
the top this gives about 630 ps across the hierarchy, over the 600 ps limit, so the top's share must shrink or the
tile's tree must.
