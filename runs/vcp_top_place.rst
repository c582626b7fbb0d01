vcp_top placement on the tile's own views
=========================================

The top was placed with the tile's placed views (``vcp_tile.lef``, ``vcp_tile_ss.lib``, ``vcp_tile_ff.lib``)
in place of the earlier stand-in. Setup at SS, with 5% OCV and 30 ps of uncertainty, meets the period with
ideal clocks, so no RTL change is asked for. Two faults of the flow showed up and were fixed, and the SRAM hold
work was counted ahead of the clock tree.

.. image:: vcp_top_place.png

Settings that mattered
----------------------

Global placement is timing and routability driven at a target density of 0.60, over the spine only (the
channels and the tile rows are blocked). Placement runs both corners in one session. Every stage is now rebuilt
by the content of its inputs, so a refreshed tile view with new timing and the same ports reruns global
placement and repair, not synthesis or the floorplan.

Stall registers
---------------

The register behind each tile's ``stall`` pin was placed where the pop and full logic pulled it, up to 300 um
from the pin, and reached ``u_tile_0/stall`` through three buffers and an ``INVx2`` driving 31 fF:

.. code-block:: text

   stage[0].u_fifo.tile_stall$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)    59.90
   place12253/Y (BUFx2_ASAP7_75t_L)                                 269.81
   _19165_/Y (INVx2_ASAP7_75t_R)                                    430.37
   u_tile_0/stall (vcp_tile)                                        433.25

The slack of 184 ps hides the problem, because the tile's view is written before its clock tree and cannot show
that the root clock gate is clocked about 250 ps before the tile's registers. The tile is closed against
``stall`` arriving 150 ps after the top's register. The flow now moves each stall register to its pin, sizes it
to x4, and drives the pin through a new x4 cell of the old chain's polarity, while the placer's buffers keep
the register's other loads. The arrival is now 123 to 162 ps (``u_tile_3`` is 12 ps over the budget).

Constant test nets
------------------

``scan_en`` and ``test_mode`` are held by case analysis in both modes, and ``repair_design`` leaves a constant
net alone, so ``scan_en`` drove 4,917 scan enables and eight tile pins unbuffered:

.. code-block:: text

   scan_en                               320.00 209181.17 -208861.17 (VIOLATED)
   test_mode                             320.00  498.72 -178.72 (VIOLATED)

The case analysis is now lifted for ``repair_design``. Eight misses stay: the buffers that drive the tiles'
``scan_en`` pins, which the view gives 5,852 fF each, because the tile leaves the same net unbuffered.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Cause
   * - ``survivor_full``
     - ``stage[0].u_fifo.tile_stall``
     - 135.0
     - Prefix-OR of the full flags (an ``OR3`` and six ``OA211``) and three wire buffers along the spine to
       the west end
   * - ``u_config.u_top_regs.source[16]``
     - ``stage[6].u_fifo.write_pointer[6]``
     - 159.7
     - Crossbar select, source pop and the FIFO's head and write control, 11 cells

Tile outputs look unconstrained at the top (``u_tile_2/out_data[126]`` arrives at -2763 ps), because the
views carry a ``max_clock_tree_path`` of about 2.9 ns from the tile's unbuffered clock net. The paths were read again
on a copy of the views with that delay set to 0, outside the repository: tile outputs then have at least 240 ps
(``u_tile_1/out_valid`` to ``stage[1].u_fifo.full``), and the WNS is unchanged.

Hold ahead of the clock tree
----------------------------

The 18 macros have 1,408 data, address and enable inputs (the tied write masks and the clock pins aside). With
ideal clocks, 236 of them miss hold at FF, by 8.9 ps at worst, and no other endpoint misses. That is about one
``BUFx2`` each, or 240 buffers, if the macro clock pins arrive with their registers. The plan hangs those pins on
a tap about 50 ps ahead of the registers, which leaves almost none. The same 50 ps late would need about five
buffers an input, about 7,000 in all.

Figures
-------

The views were refreshed between the two runs with real views, and the tile grew from 128.52 by 64.26 um to
130.68 by 65.34 um, so the die grew with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in views
     - Tile views, flow as handed over
     - Tile views, this flow
   * - Die (um)
     - 
     - 545.67 x 176.31
     - 554.31 x 178.74
   * - SS setup WNS (ps)
     - +138.0
     - +155.5
     - +135.0
   * - FF hold WNS, ideal clocks (ps)
     - -118.0
     - -8.1
     - -8.9
   * - Hold endpoints missing at FF
     - 1,537
     - 244
     - 236
   * - Slew, capacitance and fanout misses
     - 
     - 4,972
     - 8
   * - Arrival at ``u_tile_0/stall`` (ps)
     - 
     - 433
     - 123
   * - Standard cells (without taps)
     - 
     - 24,901
     - 25,086
   * - Standard cell area (um2)
     - 
     - 3,789
     - 3,862

Not checked
-----------

Clocks are ideal and parasitics are estimated from placement. Every figure rests on the tile's placed views
and on the SRAMs' typical-only view with 10% derate, so all are estimates. Nothing was routed, and global
placement ended with a weighted routing congestion of 1.15 above its target, in the crossbar at the spine
centre. The west end of the spine was nearly empty, because the placer pulled the sample stream's
registers and every destination's 9:1 select to the centre (``u_stream_in.port_data`` stood 165 um from its
pins), and the port budgets still passed with 290 ps. The registers that face a pin are now fixed beside it
before global placement, as the top global route record describes. Sign-off's early check could not read the
configured typical tile view, which does not exist yet, and passed its SDC checks only with the SS view named in
its place.
