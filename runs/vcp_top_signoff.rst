vcp_top sign-off
================

Run on the twelfth ECO round's top
----------------------------------

``signoff run signoff/vcp_top.toml --record -j 8`` at ``1db6b9e`` (2026-12-25, 05:05 to 05:35), on ``make top-gds``
after its twelve ECO rounds (``runs/vcp_top_route.rst``), with the tile's hand-off views and GDS of ``ab6dfdf``:

.. code-block:: text

   SIGNOFF OPEN vcp_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  lvs          wells: 968 n-wells reach no tap (the 'tool:' row, unchanged); the other 6 items pass
   PASS  slack        setup/func/SS +7.646 ps (u_config.u_top_regs.source[11] to stage[1].u_fifo.write_pointer[6]);
                      hold/func/FF and hold/shift/FF +2.718 ps (stage[7].u_fifo.capture_data[84] to the stage 7 high
                      register file's wdata_in[20])
   PASS  clocks       port_skew/func/SS 50.1 ps (source_data[511], limit 55.6 ps); clock-pin slew 46.2 ps at TT
   PASS  electrical   slew at SS: 0 pins over, worst _26505_/C1 318.4 ps against 320 ps
   PASS  ir           drop/VDD 1.8366 % (12.9 mV at hold26059, 400.06 95.85 um), drop/VSS 1.5044 %
   PASS  power        130.7 mW at TT on test=workload
   PASS  drc (1761 s), routing (0 router violations), mutants (28 of 30, 19 of 20), coverage (lines 99.73%,
         branches 99.71%), and the other 20 checks

The picture of this build is ``runs/vcp_top_signoff_skew.png`` (colours as below).

.. image:: vcp_top_signoff_skew.png

The project's scripts on this run's outputs and the tile's sign-off outputs of ``ab6dfdf``, at ``1db6b9e``, started
while the sign-off run went on, once its parasitics were written:

.. code-block:: text

   make own-checks OWN_FLAT_JOBS=2 OWN_FLAT_THREADS=2 OWN_POWER_THREADS=2
   flat_timing: PASS: setup and hold met flat in every mode and corner
                setup +5.1 ps at SS; hold +5.2 ps at SS, +5.5 ps at TT, +2.7 ps at FF (both modes)
   clock_tree: PASS: skew within 0.1 ns and insertion within 0.6 ns at every corner
               SS: earliest stage[0].u_fifo.u_memory_high.u_macro/rclk 0.5012 ns, latest
               stage[2].u_load_port.tile_load_write 0.5981 ns: skew 96.9 ps, insertion 598.1 ps
               TT: skew 86.6 ps, insertion 459.9 ps; FF: skew 88.8 ps, insertion 385.7 ps
               tiles at SS 0.5216 to 0.5967 ns (tile 3 latest), register files 0.5012 to 0.5257 ns
   FIGURE slvt_share_pct_vcp_top 1.24   (440 of 35,473 cells); tile 6.29; vt_share: PASS
   FIGURE stdcell_power_mw_load 35.3711    FIGURE stdcell_power_mw_idle 4.3954
   power_ratio: PASS: idle power is 12.43% of full load, measured
   own-checks: all passed

   make scan-shift-top
   scan_shift: chain 0 scan_in[0] to scan_out[0]: out after 3038 cycles, true, as recorded: ok
   scan_shift: chain 16 scan_in[16] to scan_out[16]: out after 107 cycles, inverted, as recorded: ok
   SCAN SHIFT PASS 17 chains   (3,035 to 3,038 cycles through the tiles; Icarus, 05:06 to 05:50)

   make xcheck   (RTL, 2026-12-25)
   XCHECK PASS

Against the eighth round's top below: skew at SS 347.2 to 96.9 ps, insertion 615.3 to 598.1 ps, flat hold at SS -7.1
to +5.2 ps and at FF -1.1 to +2.7 ps; sign-off's hold at FF +5.06 to +2.72 ps, port skew 49.2 to 50.1 ps, setup
+8.03 to +7.65 ps; 33,144 to 35,473 placed cells (620 hold buffers of the ninth round, most at the stage 4 to 7
register files' write-data pins, which their later clock now needs, as the stage 0 to 3 ones did).

Run on the RTL with the 8-entry input queue
-------------------------------------------

``signoff run signoff/vcp_top.toml --record -j 10`` at ``ac86067`` (2026-12-25, 00:08 to 00:33), on ``make top-gds``
after its eight ECO rounds (``runs/vcp_top_route.rst``), with the tile's hand-off views and GDS of ``ab6dfdf``:

.. code-block:: text

   SIGNOFF OPEN vcp_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  lvs          wells: 968 n-wells reach no tap, the points at the x centres of the tile columns and inside the
                      tiles (the 'tool:' row); gds, devices, ports, shorts and opens pass (0 of 35,408 nets open)
   PASS  slack        setup/func/SS +8.032 ps (u_config.u_top_regs.source[35] to stage[7]'s register file ren_in);
                      hold/func/FF and hold/shift/FF +5.056 ps (u_decoder.u_survivor.word[19] to word[22]'s scan input)
   PASS  clocks       port_skew/func/SS 49.2 ps (source_data[511], limit 55.6 ps; 0 of 277 port registers over);
                      clock-pin slew 47.1 ps at TT (0 of 5,040 pins over 60 ps)
   PASS  electrical   slew at SS: 0 pins over, worst place19061/A 318.8 ps against 320 ps
   PASS  ir           drop/VDD 1.8319 % (12.8 mV at clock_trim_22920524, 399.95 95.85 um), drop/VSS 1.494 %
   PASS  power        130.5 mW at TT on test=workload; 100% of 118,323 pins annotated
   PASS  drc (1490 s), mutants (28 of 30, 19 of 20), coverage (lines 99.73%, branches 99.71%), lock, size,
         structure, crossings, design, bench, equiv, placement, grid, parasitics, corners, rtl, exceptions,
         constrained, sdc, gatesim, macros, routing, levels, goals

The first GDS of the fifth round (``c3738cf``, without the rail-end moves) had passed 27 checks the same way and failed
ir: 2.0739% on VDD and 2.5309% on VSS at ``clkbuf_leaf_9_clock_registers_net`` (400.41, 95.85 um). The rows of the
timing items that this build passes (hold at FF in both modes, load-pin slew, port skew, clock-pin slew) were taken
out of ``signoff/pending`` before this run; the 'tool:' row of lvs was tried again and still holds.

The picture of this build is ``runs/vcp_top_signoff_queue8.png`` (standard cells orange, clock buffers and gates red and
drawn 3 um wide, tiles light blue, register files dark blue).

.. image:: vcp_top_signoff_queue8.png

The project's scripts on this run's outputs and the tile's sign-off outputs of ``ab6dfdf``, at ``ac86067``:

.. code-block:: text

   make own-checks OWN_FLAT_JOBS=2 OWN_FLAT_THREADS=2 OWN_POWER_THREADS=2
   flat_timing: FAIL: hold at SS in func -0.0071 ns, hold at SS in shift -0.0071 ns, hold at TT -0.0014 ns,
                hold at FF -0.0011 ns (both modes); setup +0.0051 ns at SS
   func/SS/hold_ends.rpt: stage[4].u_fifo.capture_data[104]/D -7.08, [94] -6.27, [49] -6.18 (20 endpoints, all
                capture registers of the stage FIFOs behind the tiles' out_data pins; none inside a tile)
   worst path at SS, flat: u_tile_4/out_data[104] register clock 440.9 ps (early), clock to Q 53.8 ps, inverter and
                output buffer 33.2 ps, arrival 528.0 ps against 535.1 ps required; with the tile's view (sta on the final
                database, SS): tile clock pin 241.4 ps, arc to out_data[104] 302.1 ps, arrival 543.5 ps, slack +8.4 ps
   clock_tree: FAIL: skew at SS 0.3472 ns, insertion at SS 0.6153 ns, skew at TT 0.2711 ns, skew at FF 0.2289 ns
   clock_tree: SS top: 4951 registers, latency 0.2681 to 0.6153 ns; tiles 0.4993 to 0.5988 ns
               stage 4 to 7 register files 0.2761 to 0.2966 ns, about 0.25 ns before the registers' mean (0.5395 ns)
   FIGURE slvt_share_pct_vcp_top 1.31   (435 of 33,144 cells); tile 6.29; vt_share: PASS
   FIGURE stdcell_power_mw_load 35.2211    FIGURE stdcell_power_mw_idle 4.2814
   power_ratio: PASS: idle power is 12.16% of full load, measured

   make scan-shift-top
   scan_shift: chain 0 scan_in[0] to scan_out[0]: out after 3038 cycles, true, as recorded: ok
   scan_shift: chain 16 scan_in[16] to scan_out[16]: out after 107 cycles, inverted, as recorded: ok
   SCAN SHIFT PASS 17 chains   (3,035 to 3,038 cycles through the tiles; Icarus, 00:08 to 00:55)

   make xcheck   (RTL, 2026-12-24)
   XCHECK PASS

Run on the bump-site build
--------------------------

``signoff run signoff/vcp_top.toml --record -j 10`` at ``9e08c81`` (2026-12-22, 00:08 to 00:34), on the top rebuilt
on the bump-site grid with the sparser strap stack, the leaf split and the stitch after the tile chains (third ECO
round, then the names stage; ``runs/vcp_top_route.rst``), with the routed tile's first-round views and GDS. A first
run on the third round's database before the names stage (23:19, stopped after 12 minutes to rerun on the final
data) had failed ``structure`` on the four scan outputs with two drivers, and ``equiv``, ``rtl`` and
``slack`` on pending rows that no longer failed; those rows were removed before this run.

.. code-block:: text

   SIGNOFF OPEN vcp_top (not signed off): 23 passed; open: ir, lvs, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  ir           drop/VDD: 2.3969 % (at most 2), 16.8 mV at clkbuf_leaf_7_clock_registers_net (361.044, 106.65)
                      (VSS passes; 4.09% and 4.95% on the build before, at the register files' pins)
   OPEN  slack        setup/func/SS: -0.027677 ns, u_crossbar.result_decoded to out_data[108]; 6 of 12801 endpoints
                      hold/shift/FF: -0.011005 ns, core_rst_n to u_crossbar.destination[4].credit[2]; 2 of 12792
   OPEN  electrical   slew/func/SS: 15 pins over; worst _20426_/A1 0.3279 ns (TT 1, FF 8)
   OPEN  clocks       slew/func/TT: 71.638 ps (at most 60), u_decoder.u_traceback.state[4]; 7 of 5031 pins over
                      port_skew/func/TT: 0.057252 ns and FF: 0.061387 ns (at most 0.05555), out_valid; 1 of 277
   OPEN  lvs          wells: the 944 n-wells inside the tiles (the 'tool:' row)
   OPEN  levels       vcp_tile: build/signoff/vcp_tile/report.json says FAIL
   PASS  drc (1286 s), mutants (1286 s), equiv, rtl, structure, parasitics, power, gatesim, macros, routing, sdc,
         constrained, exceptions, corners, bench, coverage, grid, placement, crossings, design, size, lock, goals

Against the third ECO round of the build before: ``equiv`` and ``rtl`` pass (the stitch keeps the tiles' scan
inputs), hold in the functional mode passes at every corner, the static drop at the register files' pins is gone
and VDD misses by 0.4% at standard cells in the spine, and the slew misses fall from 31 to 15. Setup is worse
(-27.7 ps against -4.8 ps) on the east stream's ``out_data`` registers, whose clock comes early. The pending rows
were brought to this run's figures before it started.

The project's scripts on this run's outputs (the tile's from its first-round run), at ``9e08c81``:

.. code-block:: text

   make own-checks OWN_FLAT_JOBS=3 OWN_FLAT_THREADS=2 OWN_POWER_THREADS=4
   flat_timing: FAIL: setup at SS in func -0.0277 ns, hold at FF in func -0.0077 ns, hold at FF in shift -0.0077 ns
   FIGURE flat_setup_tns_ns_func_SS -0.2816
   func/FF/hold_ends.rpt: u_tile_6/u_queue.arrival_data[107]/D -7.70, u_tile_5/u_queue.arrival_data[107]/D -4.69
   clock_tree: FAIL: skew at SS 0.1847 ns, insertion at SS 0.7399 ns, skew at TT 0.1677 ns, skew at FF 0.1615 ns
               (insertion 0.5901 ns at TT, 0.5077 ns at FF)
   clock_tree: SS top: 4942 registers, latency 0.5552 to 0.7399 ns
   clock_tree: SS u_tile_0: 4943 registers, latency 0.5974 to 0.7131 ns   (each tile spreads about 116 ps)
   FIGURE slvt_share_pct_vcp_top 1.13    (378 of 33,325 cells); vt_share: PASS
   FIGURE stdcell_power_mw_load 36.1602    FIGURE stdcell_power_mw_idle 4.8176
   power_ratio: PASS: idle power is 13.32% of full load, measured

   make scan-shift-top SCAN_TILE_CHAINS=<the tile's first-round chain record>   (Icarus, 00:09 to 00:46)
   scan_shift: chain 16 scan_in[16] to scan_out[16]: out after 107 cycles, inverted, as recorded: ok
   SCAN SHIFT PASS 17 chains

The scan shift read the tile's chain record of its first round from a copy, since the build folder's
``scan_chains_cts.json`` is now the new tree's, whose routed tile does not exist yet.

Run on the third ECO round's database
-------------------------------------

``signoff run signoff/vcp_top.toml --record -j 12`` at ``cf4a67e`` (2026-12-21, 12:31 to 12:57), on the database of
the third ECO round (``c3a8035``: load buffers on the 12 nets with slow loads, then repairs; ``runs/vcp_top_route.rst``),
streamed by the stage's command line, with the routed tile's first-round views and GDS, and the pending rows of
the second round's run. The first verdict of a whole run with every miss open:

.. code-block:: text

   SIGNOFF OPEN vcp_top (not signed off): 21 passed; open: equiv, rtl, ir, lvs, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  electrical   slew/func/SS: 31 pins over; worst eco_load_10_1/A 0.3841 ns (at most 0.32)   (TT 2, FF 2)
   OPEN  slack        setup/func/SS: -0.004775 ns, u_crossbar.result_decoded to out_data[1]; 3 of 12801 endpoints
                      hold/func/FF: -0.011552 ns, load_rdata[77] to stage[4].u_fifo.tile_stall/SI; 2 of 12790
                      hold/shift/TT: -0.019418 ns and hold/shift/FF: -0.046717 ns, core_rst_n to u_core_reset_sync.meta/D
                      (32 of 36 items pass: hold at SS and TT in the functional mode now pass)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.11127 ns (at most 0.05555), u_core_reset_sync.meta; 2 of 277
                      slew/func/TT: 188.08 ps (at most 60), stage[4].u_fifo.tile_stall/CLK; 6 of 5031 pins over
   OPEN  ir           drop/VDD: 4.0854 %, drop/VSS: 4.9484 % (at most 2), at the stage 7 FIFO macros (unchanged)
   OPEN  equiv, rtl   macros: the 16 tile scan_in pins
   OPEN  lvs          wells: the 944 n-wells inside the tiles (the 'tool:' row)
   OPEN  levels       vcp_tile: build/signoff/vcp_tile/report.json says FAIL
   PASS  drc (1551 s), mutants (1239 s), parasitics, power, gatesim, macros, routing, sdc, constrained, exceptions,
         corners, bench, coverage, grid, placement, crossings, design, structure, size, lock, goals

The pending rows were then brought to this run's figures (the rows' keys did not change).

The project's scripts on this run's outputs (the tile's from its first-round run), at ``eb023f3``:

.. code-block:: text

   make flat-timing OWN_FLAT_JOBS=3 OWN_FLAT_THREADS=2   (575 s)
   flat_timing: FAIL: setup at SS in func -0.0097 ns, hold at TT in shift -0.0043 ns, hold at FF in func -0.0116 ns,
                hold at FF in shift -0.0294 ns
   func/FF/hold_ends.rpt: stage[4].u_fifo.tile_stall/SI -11.55, u_tile_2/u_queue.arrival_data[107]/D -10.23,
                          u_tile_5/request_data[14]/D -10.18, u_tile_3/... -9.72, u_tile_5/... -7.07, u_tile_7/... -6.95
   shift/FF/hold_ends.rpt: u_core_reset_sync.meta/D -29.39

   make clock-skew
   clock_tree: FAIL: skew at SS 0.2143 ns, insertion at SS 0.7597 ns, skew at TT 0.1740 ns, skew at FF 0.1572 ns
               (insertion 0.5887 ns at TT, 0.4973 ns at FF)

   make vt-share
   FIGURE slvt_share_pct_vcp_top 1.21    (401 of 33,158 cells)
   vt_share: PASS

   make scan-shift-top   (Icarus, 12:31 to 13:28)
   SCAN SHIFT PASS 17 chains

   make power-ratio OWN_POWER_THREADS=6
   FIGURE stdcell_power_mw_load 36.1234    FIGURE stdcell_power_mw_idle 4.8017
   power_ratio: PASS: idle power is 13.29% of full load, measured

Run on the second ECO round's database
--------------------------------------

``signoff run signoff/vcp_top.toml --record -j 8`` at ``a3200cc`` (2026-12-21, 10:10 to 10:46), on the database
of the second ECO round (``850c7a9``, routed in its own session, ``runs/vcp_top_route.rst``), streamed by the
stage's command line (``flow/top/stream.py``), with the routed tile's first-round views and GDS. The first ECO
round's database and the top's route below it are those of the first complete run (below). Picture of the final
top (``runs/vcp_top_final.png``; tiles light blue, register-file macros dark blue, cells orange, clock buffers
red):

.. image:: vcp_top_final.png

.. code-block:: text

   SIGNOFF FAIL vcp_top (not signed off): 19 passed; failed: power, parasitics, slack, electrical; open: equiv,
   rtl, ir, lvs, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  parasitics   fail pending/*: nothing fails under the pending row vcp_top:parasitics:*: remove the row
   FAIL  power        fail pending/*: nothing fails under the pending row vcp_top:power: remove the row
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row ...: remove the row
                      fail slew/func/SS: 144 pins over; worst _20153_/A2 0.3819 ns (at most 0.32)   (TT 105, FF 120)
   FAIL  slack        fail setup/func/SS: -0.016489 ns, u_decoder.packing to u_decoder.u_survivor.frame_step[14];
                           5 of 12801 endpoints miss
                      fail hold/func/FF: -0.035874 ns, load_rdata[77] to stage[4].u_fifo.tile_stall/SI;
                           10 of 12790 endpoints miss   (TT -0.026705, SS -0.01289)
                      fail hold/shift/FF: -0.048466 ns, core_rst_n to u_core_reset_sync.meta/D; 11 of 12792
   OPEN  clocks       port_skew/func/SS/core_clk: 0.11342 ns (at most 0.05555), u_core_reset_sync.meta at 0.7122,
                           mean 0.5988; 2 of 277 port registers over
                      slew/func/TT: 190.16 ps (at most 60), stage[4].u_fifo.tile_stall/CLK; 7 of 5031 pins over
   OPEN  ir           drop/VDD: 4.0854 % (at most 2), 28.6 mV at stage[7].u_fifo.u_memory_low.u_macro (535.756, 91.68)
                      drop/VSS: 4.9484 % (at most 2), 34.6 mV at stage[7].u_fifo.u_memory_high.u_macro (544.126, 91.68)
   OPEN  equiv, rtl   macros: 16 of 3916 macro inputs differ: u_tile_7/scan_in[0], ...
   OPEN  lvs          wells: 944 n-wells reach no tap (the 'tool:' row; the other six items pass)
   OPEN  levels       vcp_tile: build/signoff/vcp_tile/report.json says FAIL
   PASS  drc (2115 s), mutants (1976 s), gatesim, macros, routing, sdc, constrained, exceptions, corners, bench,
         coverage, grid, placement, crossings, design, structure, size, lock, goals

Against the first complete run:

- Parasitics, power and IR now run on every net (the four scan output buffers renamed); their pending rows failed
  only because nothing failed under them, and are removed. Power: 130.9 mW in all (TT, the workload), of which
  127.6 mW are macros (``macro_power_mw``); the 18 register files alone come to 89.5 mW by their Liberty (about
  5.0 mW each, ``power/instances.tsv``). The run notes that each tile counts with the 1.267 mW of its own run; the
  rest of the macro figure was not broken down further.
- The 11 input port buffers pass ``port_buffers``.
- Clock pins over 60 ps at TT: 205 to 7 (worst 234.4 to 190.2 ps).
- Setup at SS -20.1 to -16.5 ps; slew misses 172 to 144 at SS.
- Worse: hold in the functional mode (-0.65 to -35.9 ps at FF) and the shift mode (-20.9 to -48.5 ps), and the
  port skew (63.5 to 113.4 ps): the leaf splits moved the clocks of ``stage[4].u_fifo.tile_stall`` and of the core
  reset synchronizer later once routed, after the round's repairs had judged them on estimates.
- Measured for the first time: static IR drop 4.09% on VDD and 4.95% on VSS against 2%, at the two FIFO macros of
  stage 7 at the east end of the spine. From ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``: the seven lowest
  VDD points are all register-file macros' pins (0.6714 to 0.6749 V, spread along the spine, not only at the east
  end); the standard cells' worst is 0.6824 V (2.5%, ``clkbuf_1_0_2_clock_srams_net`` at 195.9, 106.7 um) and
  14.9 mV on VSS (2.1%); the tiles' pins about 0.6946 V (0.8%). The run feeds each supply over 22 full-height M9
  straps. Open, with its row: both the macros' connection and the spine's grid need more metal, from the
  floorplan stage.
- The LVS well item, tried again with signoff 1.6d: the same 944 n-wells, the same points inside ``u_tile_7``. The
  'tool:' row stays.

With the pending rows brought up to date, ``signoff run signoff/vcp_top.toml --only slack,electrical,clocks,ir,
power,parasitics,equiv,rtl,lvs,levels --out build/signoff/vcp_top_pending -j 6`` (10:48 to 11:01):

.. code-block:: text

   PASS  parasitics, power
   OPEN  electrical, slack, equiv, clocks, rtl, lvs, ir, levels
   SIGNOFF PARTIAL vcp_top (not signed off): 2 passed; open: equiv, rtl, ir, lvs, slack, clocks, electrical, levels

So every miss of the top stands under a row of ``signoff/pending``; a whole run with these rows was not repeated.

The project's scripts on this run's outputs (the tile's from its first-round run), at ``a3200cc``:

.. code-block:: text

   make flat-timing   (772 s, 2 jobs of 2 threads)
   FIGURE flat_setup_wns_ns_func_SS -0.0165   FIGURE flat_setup_tns_ns_func_SS -0.2501
   FIGURE flat_hold_wns_ns_func_SS -0.0129    FIGURE flat_hold_wns_ns_func_TT -0.0267
   FIGURE flat_hold_wns_ns_func_FF -0.0359    FIGURE flat_hold_tns_ns_func_FF -0.3858
   FIGURE flat_hold_wns_ns_shift_FF -0.0359   FIGURE flat_hold_tns_ns_shift_FF -0.4174
   flat_timing: FAIL: setup at SS in func -0.0165 ns, hold at SS in func -0.0129 ns, ... hold at FF in shift -0.0359 ns
   shift/FF/hold_ends.rpt: stage[4].u_fifo.tile_stall/SI -35.87, stage[4].u_fifo.capture_valid/SI -33.58,
                           u_core_reset_sync.meta/D -31.65, u_crossbar.destination[4].valid/SI -22.64,
                           u_tile_5/u_queue.arrival_data[107]/D -13.64, u_tile_2/... -11.46, u_tile_3/... -10.88

   make clock-skew
   clock_tree: FAIL: skew at SS 0.2166 ns, insertion at SS 0.7622 ns, skew at TT 0.1762 ns, skew at FF 0.1587 ns
               (limits 0.1 and 0.6 ns); insertion 0.5909 ns at TT, 0.4988 ns at FF; 44,486 sinks

   make vt-share
   FIGURE slvt_share_pct_vcp_top 1.21    (400 of 33,091 cells)
   vt_share: PASS: SLVT share at most 32% in every level

   make scan-shift-top   (Icarus, 10:10 to about 11:05)
   SCAN SHIFT PASS 17 chains   (2,778 to 2,780 cycles through the tiles, 107 on the ring chain)

   make power-ratio   (1720 s, 4 threads)
   power_ratio: load: standard cells 36.1251 mW, macros 89.5023 mW, 99.5% of pins annotated
   power_ratio: load: tiles 31.5664 mW (u_tile_0 2.246 ... u_tile_6 3.777, u_tile_7 14.797), top 4.5588 mW
   power_ratio: idle: standard cells 4.8043 mW, macros 89.4849 mW
   power_ratio: PASS: idle power is 13.30% of full load, measured

Flat setup TNS (-250.1 ps) adds the tiles' own misses (-9.7 ps worst in each) to the top's. The flat timing reads the
core reset input's shift-mode hold at -31.7 ps where sign-off reads -48.5 ps at the same
port; the cause of the difference was not looked into. The tiles' intake registers still miss hold from the top by 10.9 to 13.6 ps
(first ECO round: 11.3 ps).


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

LVS well item tried again
-------------------------

``signoff run signoff/vcp_top.toml --only lvs --out build/signoff/vcp_top_lvs_s8 -j 2`` (signoff 1.6d, 2026-12-21,
18:08 to 18:17) on the third ECO round's database and GDS, since the 'tool:' row is to be tried again:

.. code-block:: text

   wells fail 944 n-wells reach no tap (fill every row): 485.244,147.69 um, 485.244,148.77 um, 485.244,149.85 um,
              485.244,150.93 um, 485.244,151.47 um and 939 more
   note: traced to their pins, and not checked inside: vcp_tile
   SIGNOFF PARTIAL vcp_top (not signed off): 0 passed; open: lvs

Unchanged: the same count and the same points inside ``u_tile_7``. The 'tool:' row stays, with the tile's own
wells item in its place.

Run on the build on the signed-off tile's views
-----------------------------------------------

``signoff run signoff/vcp_top.toml --record -j 12`` at ``53cf9c4`` (signoff 1.6d, 2026-12-22), on the top built at
``7ff2449`` (``runs/vcp_top_route.rst``, "Build on the tile's signed-off views"), with the tile's SIGNOFF PASS run
in place:

.. code-block:: text

   figures: cell_area_um2=4629.6 die_area_um2=1.0192e+05 wire_length_um=7.4976e+05 power_mw=130.54
            setup_slack_ns=0.006278 hold_slack_ns=-0.041806 timed_endpoints=25911
   SIGNOFF FAIL vcp_top (not signed off): 24 passed; failed: ir, slack; open: lvs, clocks, electrical
   fail hold/func/FF: -0.041806 ns, in_valid to u_stream_in.port_valid; 26 of 12790 endpoints miss
   fail hold/func/SS: -0.034371 ns, source_data[446] to stage[0].u_fifo.head_valid/SI; 22 of 12790 endpoints miss
   fail pending/setup/func/SS: nothing fails under the pending row: remove the row
   fail slew/func/SS: 51 pins over; worst eco_load_22_125113/A 0.4681 ns (at most 0.32)

Setup passes at every corner (+6.3 ps, after the threshold swaps); the levels check passes with the tile's run. Hold
misses on 22 to 26 endpoints, 51 load pins read over the slew limit, and the ir check fails only on its stale pending row (the grid halo fix lets the static drop pass); the pending rows still
carry the bump-site build's figures and were not updated in this run's commit. Flat timing, the skew, power and
SLVT scripts and the top's scan shift have not run on this build.
