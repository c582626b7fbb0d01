run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells,note
vcp_top_place_views,2026-12-20,3fbcaea,vcp_top,placement,0.1555,0.0,-0.0081,,,3789,77,24901,tile placed views; flow as handed over; scan_en unbuffered; ideal clocks
vcp_top_place,2026-12-20,ffa51a1,vcp_top,placement,0.1350,0.0,-0.0089,,,3862,77,25086,stall registers at tile pins; constant test nets buffered; ideal clocks; estimate
vcp_tile_place,2026-12-20,cf64bff,vcp_tile,placement,0.00028,0.0,,,,5021,60.8,35709,LANES 8; ideal clocks; 5% OCV
vcp_tile_cts_first,2026-12-20,f02ef94,vcp_tile,cts,-0.00080,-0.00080,,,,5618,68,,RVT tree and ICGx1 gates; registers at 462-531 ps at SS; 3138 hold endpoints before repair
vcp_tile_cts,2026-12-20,f02ef94,vcp_tile,cts,-0.00261,-0.00261,0.00292,,,5474,66,,LVT tree and sized gates; registers at 317-381 ps at SS; 2629 hold buffers; shift hold repaired
vcp_tile_grt,2026-12-20,f02ef94,vcp_tile,global_route,-0.00170,-0.00929,0.00500,0,,5491,66,,setup -68.9 ps before the repair on global-route parasitics; M2-M5
vcp_tile_route_stopped,2026-12-20,46a01ed,vcp_tile,detail_route,,,,0,17951,5491,66,,first pass 54 min on 8 threads; stopped at 10% of the second pass; markers on M2 and M3
vcp_top_cts_copied_insertion,2026-12-20,1b5d9c8,vcp_top,cts,0.0229,0.0,-0.2197,,,4047,77,25806,placed tile views with the tile's tree report copied into their clock pin; four clock branches with delay chains; top registers 470-550 ps at SS; hold repair left out
vcp_top_grt_probe,2026-12-20,1b5d9c8,vcp_top,global_route,,,,12750,,4047,77,25806,clock tree of the copied tile insertion; 3 congestion iterations with congestion allowed and clock NDRs removed; overflow on M2 M4 M6 between x 200 and 300 um
vcp_top_synth,2026-12-20,46a01ed,vcp_top,synthesis,,,,,,,,22341,first synthesis; tile as a Liberty cell; macros not counted
vcp_tile_route2_stopped,2026-12-20,1b5d9c8,vcp_tile,detail_route,-0.04395,-0.04417,0.00255,0,5359,5538,67,,placement density 0.60; global-route adjustments M2 0.6 M3 0.4 M4 0.15 M5 0.1; stopped at 60% of the first pass (7569 markers there before); setup at global route past its 20 ps limit
vcp_top_global_regions,2026-12-20,1b5d9c8,vcp_top,global_placement,,,,,,,,,eleven inclusive regions (tile spine halves; stream ends; centre); blockages lifted and placer repair virtual; top level stalled at overflow 0.38 and diverged (GPL-0305); not routed
vcp_top_probe_ports,2026-12-20,6439df7,vcp_top,global_route,-0.2496,-5.6196,-0.0119,4529,,,77,,tile and stream registers fixed beside their pins; probe on the placement with ideal clocks and 5 congestion iterations; selects of tiles 0 and 1 at the spine centre; placement WNS +2.5 ps
vcp_top_probe_heads,2026-12-20,6439df7,vcp_top,global_route,-0.1212,-2.1861,-0.0119,3573,,,77,,FIFO heads fixed beside their macros too; one tie cell per tied pin; M6-M7 adjustment 0.1; overflow at FIFO 3 and the centre channel; placement WNS +37.4 ps
vcp_top_probe_cones,2026-12-20,6439df7,vcp_top,global_route,-0.2540,-47.9193,-0.0119,81900,,,77,,fan-in cones of the fixed registers seeded beside them and incremental global placement; all nine buses along the full spine; taken out again
vcp_tile_cts_arrival_order,2026-12-20,6439df7,vcp_tile,cts,0.00327,0.0,0.00476,,,5451,66,,chains reordered by clock arrival alone after the tree (first RTL); 1591 hold endpoints and 2271 hold buffers; 1442 of them on SI pins
vcp_tile_cts_scan_order,2026-12-20,bd1b5ce,vcp_tile,cts,0.00372,0.0,0.00270,,,5464,66,,chains reordered by hold shortfall below the common clock driver; 706 hold endpoints and 1065 hold buffers; scan_en buffered
vcp_tile_grt_gate_budget,2026-12-20,6439df7,vcp_tile,global_route,-0.05657,-0.07704,0.00393,0,,5529,67,,in_valid and load_valid still at the 540 ps budget; load_valid to the intake gate enable -56.6 ps after repair; stage stopped at its 20 ps limit
vcp_tile_grt,2026-12-20,bd1b5ce,vcp_tile,global_route,-0.00228,-0.00716,-0.03389,0,,5504,67,,in_valid and load_valid at 150 ps; setup -118.9 ps before repair; hold left -33.9 ps on an SI hop inside the intake branch (74 ps of skew at FF)
vcp_top_probe_heads_50,2026-12-20,9c7c874,vcp_top,global_route,,,,,,,77,,kept placement (46 um spine; FIFO 3 beside the centre channel) with the stage's 50 congestion iterations and ideal clocks; stopped in iteration 19 after 44 minutes with overflow left; no layer table
vcp_top_probe_centre,2026-12-20,9c7c874,vcp_top,global_route,-0.0896,-1.2188,-0.0119,205,,,75,,inner columns' FIFO pairs at the outer column ends and spine 191 rows (die 554.31 x 183.87); 5 congestion iterations; overflow at the FIFO 3 pair; placement WNS +48.7 ps
vcp_top_probe_centre_50,2026-12-20,9c7c874,vcp_top,global_route,-0.0969,-1.5858,-0.0119,0,,,75,,same placement with the stage's 50 congestion iterations and ideal clocks; overflow 0 after 18 extra iterations (17 min); before repair
vcp_top_cts_interim,2026-12-20,9c7c874,vcp_top,cts,0.0095,,-0.1625,,,,75,,same placement; make top-cts refuses the tile views (2967.5 ps insertion); with the copied tile insertion the hold repair at FF stopped on RSZ-0060 after 6188 buffers (2037 endpoints; -245.6 ps at start)
vcp_top_cts_grt_views,2026-12-20,04a43d0,vcp_top,cts,-0.0564,-0.0564,0.0030,,,77087,76,,tile views written outside the make targets from the tile's global-route database; top registers 461-650 ps at SS (skew 189 ps); 2293 hold buffers; only setup miss scan_out[0] in func
vcp_top_grt_grt_views,2026-12-20,04a43d0,vcp_top,global_route,-0.1148,-2.0332,-0.0397,0,,77530,76,,tile views from the tile's global-route database; stopped at the stage's 20 ps setup limit; worst tile 1 out_valid into FIFO 1's full flag; 17 hold endpoints left at FF
vcp_tile_route,2026-12-20,bd1b5ce,vcp_tile,detail_route,-0.01688,-0.07297,-0.02428,0,0,,,,sixteen passes in 5 h on 8 threads; 14103 markers after the first; timing on extracted parasitics before the ECO; 22 slew or capacitance misses
vcp_tile_route_12,2026-12-20,affd12e,vcp_tile,detail_route,,,,0,0,,,,same flow as the third run rebuilt from synthesis; 12 threads; the same markers after each pass; 0 after 16 passes in 2 h 19 min
vcp_tile_eco,2026-12-20,b27bd85,vcp_tile,eco,-0.00967,-0.02717,0.00385,0,0,5488,66,,one round: 6 slew buffers and 193 hold buffers; 888 nets routed again to 0 markers in 1 h 32 min; 5 slew misses left; extracted
vcp_tile_signoff,2026-12-20,521c6af,vcp_tile,signoff,-0.00967,-0.02717,-0.00992,0,0,5488,66,,SIGNOFF FAIL: 24 checks pass incl. drc lvs ir gatesim; slack clocks electrical fail and are pending; hold is shift mode at FF
vcp_top_cts_trimmed,2026-12-20,6bb0898,vcp_top,cts,-0.0041,-0.0041,0.0050,,,77071,76,,trimmed tree on interim tile views; 261 trim buffers; top registers 544-666 ps and tile registers 532-611 ps at SS (placement parasitics); 1737 hold buffers
vcp_top_grt_trimmed,2026-12-20,6bb0898,vcp_top,global_route,-0.2700,-11.4799,-0.2424,0,,,76,,before repair; clock nets detour on the global routes (source_data[510] clock 589 -> 906 ps); hold repair at 1875 endpoints stopped after 30 min
vcp_top_grt,2026-12-20,14b3c21,vcp_top,global_route,-0.0270,-0.0419,0.0028,0,,,76,,tile first-round views; adjustment 0.05 on M2-M5 and 0 on M6-M7; setup -96.7 ps and hold -34.8 ps (597 endpoints) before repair; scan_out[0] left
vcp_tile_eco2_stopped,2026-12-20,14b3c21,vcp_tile,eco,,,,,5349,,,,second round with clock tree edits; 47 slew 1 setup and 63 hold buffers; 1001 nets; DRT-1231 on a scan input stopped the first attempt; retry freed 95 nets; stopped in its second attempt's third pass for the top's route
vcp_top_cts_routed_views,2026-12-20,e624542,vcp_top,cts,0.0004,0.0,0.0050,,,,76,,routed tile's first-round views; top registers 562-673 ps and tile registers 520-657 ps at SS (placement parasitics); 260 trim buffers; shift hold -136.0 to +5.0 ps
vcp_top_scan_shift_grt,2026-12-20,4ca1894,vcp_top,scan_shift,,,,,,,,,17 of 17 chains shift through the global-route netlist and the routed tile (2778 to 2780 cycles through tiles; 107 for the ring chain)
vcp_top_route_unfinished,2026-12-21,14b3c21,vcp_top,detail_route,,,,,278,,,,8 threads; markers 37531 to 278 in 16 passes (4 h); two thirds on M2 where the global route held back 5%; still running at landing
vcp_top_route_split_probe,2026-12-21,2846add,vcp_top,detail_route,,,,0,9780,,,,scratch: global route with M2 0.3 M3 0.2 M4-M5 0.05 M6-M7 0 from 4_cts.odb without repair; detailed route 3 passes on 6 threads: 26800 11087 9780 against 37531 17796 15705
vcp_top_grt_split,2026-12-21,b69e632,vcp_top,grt,-0.0091,-0.0165,-0.0052,0,,,,,M2 0.3 M3 0.2 over 0.05; before repair setup -91.2 ps and hold -55.8 ps at FF (23 setup and 713 hold endpoints); after repair 3 each
vcp_top_route_split,2026-12-21,b69e632,vcp_top,detail_route,,,,,0,,,,8 threads 67 min; markers 27335 11284 9513 2446 1097 504 314 210 155 90 48 22 19 19 0
vcp_top_eco1,2026-12-21,0361f10,vcp_top,eco,-0.0201,,-0.0007,,0,,,,first round; first run stopped on an overlap of a sized-up LOCKED cell (DPL-0033); again: 38 slew 3 setup 7 hold buffers; 2073 nets; 173 slew misses after extraction
vcp_top_eco2_stopped,2026-12-21,7e675e5,vcp_top,eco,,,,,21124,,,,second round with 20% slew margin and renamed buffers; 266 slew buffers; 3369 nets; DRT-1231 in the first attempt; second attempt 39025 21124; stopped
vcp_tile_eco2_stopped_again,2026-12-21,b69e632,vcp_tile,eco,,,,,1665,,,,second round again on 7 threads; same DRT-1231; second attempt 16849 5349 4734 2214 1805 1695 1665; stopped as stalled
vcp_top_signoff_first,2026-12-21,cdb3578,vcp_top,signoff,-0.0201,,-0.0209,,,4612.5,,,SIGNOFF FAIL 19 passed; drc passes; lvs wells (tool row); power and ir stopped on four instance names; equiv and rtl on tile scan inputs
vcp_top_own_checks,2026-12-21,cdb3578,vcp_top,own_checks,-0.0201,-0.2389,-0.0113,,,,,,flat timing fails; skew 204.7 ps and insertion 750.5 ps at SS; SLVT 1.19%; idle over load 12.82%; scan shift 17 of 17
vcp_top_eco2_margin,2026-12-21,68fc979,vcp_top,eco,-0.0403,-0.1830,-0.0568,,0,,,,second round first run: 20% slew margin and SRAM clock buffers swapped; routed in its own session; 266 slew 3 setup 84 hold buffers; 8425 nets; 36.7 min; 215 slew misses up to 647 ps; clock pins over 60 ps at SS 310 to 52
vcp_top_eco2,2026-12-21,850c7a9,vcp_top,eco,-0.0165,-0.0322,-0.0359,,0,,,,second round: 4 names 11 port buffers 39 leaf clock splits; 3 slew 3 setup 79 hold buffers; 1947 nets; routed clean first attempt; 145 slew misses on 12 buffered nets; clock pins over 60 ps at SS 45
vcp_top_eco3_stopped,2026-12-21,f0f29f3,vcp_top,eco,,,,,,,,,"third round (repairs only, fanout limit 24): 567 buffers in 424 nets; 16590 nets to route; stopped before the route; flow back to two rounds"
vcp_top_signoff_eco2,2026-12-21,a3200cc,vcp_top,signoff,-0.0165,-0.0322,-0.0485,,0,4639.7,,33091,SIGNOFF FAIL 19 passed; parasitics and power pass once stale rows removed (--only run: all misses open); ir 4.09% VDD 4.95% VSS at macros; clock slew 7 pins; lvs wells tool row
vcp_top_own_checks_eco2,2026-12-21,a3200cc,vcp_top,own_checks,-0.0165,-0.2501,-0.0359,,,,,,flat timing fails; skew 216.6 ps and insertion 762.2 ps at SS; SLVT 1.21%; idle over load 13.30%; scan shift 17 of 17
vcp_tile_eco2_sessions,2026-12-21,53e9d17,vcp_tile,eco,,,,,30,,,,second round with router attempts in sessions of their own; attempt 1 7283 1480 then DRT-1231; attempt 2 in a new session 8380 1666 1238 268 143 107 83 55 55 (30 in the tenth pass); stopped at 11:37
vcp_top_eco3,2026-12-21,c3a8035,vcp_top,eco,-0.0048,-0.0096,-0.0116,,0,,,,"third round: load buffers on 12 nets with slow loads, repairs; 943 nets; 43 min; 31 slew misses; shift-mode hold on the reset input -44.3 ps"
vcp_top_signoff_eco3,2026-12-21,cf4a67e,vcp_top,signoff,-0.0048,-0.0096,-0.0467,,0,4646.2,,,SIGNOFF OPEN 21 passed; open: equiv rtl ir lvs slack clocks electrical levels; drc 1551 s; ir 4.09% VDD 4.95% VSS unchanged
vcp_top_own_checks_eco3,2026-12-21,eb023f3,vcp_top,own_checks,-0.0097,-0.2275,-0.0294,,,,,,flat timing fails; skew 214.3 ps and insertion 759.7 ps at SS; SLVT 1.21%; idle over load 13.29%; scan shift 17 of 17
vcp_top_grid_probe,2026-12-21,a516576,vcp_top,floorplan,,,,,,,,,"grid alone with register files and tiles at sign-off's power, pins at 44 bump sites a net: 1.06% VDD 0.87% VSS; old grid at the same sites 5.88% VDD 9.12% VSS"
vcp_tile_eco2_merged_hold,2026-12-21,06b1ce9,vcp_tile,eco,,,,,1,,,,"second round, repairs with the shift mode's port arrival: same 63 hold buffers and 1001 nets; attempt 2 markers 8380 1666 1238 268 143 107 83 55 55 then stubborn passes 2 2 1 1 1 1 1 1 1; stopped at 18:00 with one marker, no database"
vcp_top_rebuild_grt,2026-12-21,a516576,vcp_top,global_route,-0.0162,-0.0558,-0.0399,0,,,,,"bump-site grid and stitch after the tile chains; before repair setup -234.4 ps; hold repair RSZ-0064 left 366 endpoints at FF"
vcp_top_rebuild_route,2026-12-21,a516576,vcp_top,route,,,,,503,,,,"markers by pass 30531 12405 10810 2930 1696 1171 928 862 779 718 625 576 557 503; most on M6; stopped at 17:52"
vcp_top_cts_split_trial,2026-12-21,43f2115,vcp_top,cts,0.0076,0.0,0.0055,,,,,,"tree stage with leaf nets over 70 um split before the trims, on the rebuild's placement in a scratch folder: 17 nets, 20 buffers; gated spread 57.0 to 39.4 ps at SS; latest free-clock pin 743.3 to 738.7 ps"
vcp_tile_cts_balance,2026-12-21,306d022,vcp_tile,cts,0.00401,0.0,0.00403,,,5326,64,,"trunk buffers for the wide gates, element gates drive their registers, one balance target; registers 257-299 ps at SS (spread 42; 328-387 before); port registers +9/-5 ps; 442 clock buffers; 614 hold buffers; scratch build folder, tree stage only"
vcp_tile_eco2_attempts,2026-12-21,5e7c5f2,vcp_tile,eco,,,,,,,,,"second round with the route attempts: attempt 2 ended its 16 passes with 1 marker (VSS against the clock edit's net) and wrote back; attempts 1, 3 and 4 stopped on DRT-1231 at register-file element pins; failed, no database"
vcp_tile_grt_balance,2026-12-21,306d022,vcp_tile,global_route,-0.00117,-0.00485,0.00502,,,5371,65,,"new tree (trunk buffers, one balance target); register clock pins 267-319 ps at SS on global-route parasitics; before repair setup -86.2 ps"
vcp_top_bump_grid_route,2026-12-21,5e7c5f2,vcp_top,route,0.0147,0.0,-0.0194,0,0,,,,"M6 straps 4.32 um apart over the register files, leaf split in the tree stage; 0 markers after 17 passes (62 min); grt after repair setup +14.7 ps, hold -19.4 ps at FF (5 endpoints)"
vcp_top_bump_grid_eco3,2026-12-21,5e7c5f2,vcp_top,eco,-0.0277,-0.0636,0.0050,,0,,,,"three ECO rounds: setup -69.6 / -51.9 / -62.3 / -27.7 ps; hold -51.6 to +5.0 ps; slew misses 272 to 23; shift hold -17.4 ps; first round's write-back attempt routed clean"
vcp_top_bump_grid_signoff,2026-12-22,9e08c81,vcp_top,signoff,-0.0277,-0.0636,-0.0110,,0,,,,"SIGNOFF OPEN, 23 pass (drc, equiv, rtl, structure, mutants); open slack, electrical (15 slew pins), clocks, ir (2.40% VDD), lvs (tool row), levels"
vcp_top_bump_grid_own_checks,2026-12-22,9e08c81,vcp_top,own_checks,-0.0277,-0.2816,-0.0077,,,,,,"flat timing fails; skew 184.7 ps and insertion 739.9 ps at SS; SLVT 1.13%; idle over load 13.32%; scan shift 17 of 17"
vcp_top_trunk_repeaters_grt,2026-12-22,22a34d2+,vcp_top,global_route,0.0045,0.0,-0.0272,0,,,76,33972,"scratch build, tile first-round views, 3 threads: trunk arms with a repeater and the register files' grid halo 0.5 um above and below; tree stage tile pins 243.5 to 261.3 ps at SS (before 261.3 to 271.6 with 4 trims); before repair setup -92.1 ps; hold -27.2 ps at FF on 25 endpoints after repair"
vcp_top_rail_vias,2026-12-22,22a34d2+,vcp_top,floorplan,,,,,,,,,"rail_vias check: the bump-site build's grid has 18 rail gaps of 21.6 to 32.4 um without a via over and under the macro pairs (the 2.40% VDD drop's row); the new halo has none"
vcp_tile_route_newtree,2026-12-22,22a34d2,vcp_tile,route,0.0092,,0.0010,0,0,,,,"new tree: 0 markers after 27 passes (1 h 38 min, 12 threads; one marker from pass 8 to 25); extracted setup +9.2 ps, hold +1.0 ps with the shift mode's tester inputs, 2 slew misses; 31 clock pins over 60 ps at TT on two leaves"
vcp_top_cts_interim_views,2026-12-22,395e099+,vcp_top,cts,0.0101,0.0,0.0037,,,,76,,"scratch build on interim views of the tile's new tree (before its ECO): top registers 470.6 to 514.6 ps at SS after the nested-trim fix (469.4 to 593.8 before it); tile registers from the views 439.6 to 525.2 ps; placement parasitics"
vcp_top_grt_interim_views,2026-12-22,fb91f94,vcp_top,global_route,-0.0029,-0.0060,-0.0107,0,,,76,,"scratch build on interim views of the tile's new tree: before repair setup -132.3 ps, hold -34.8 ps at FF; after repair 3 setup endpoints, 82 hold endpoints at FF on the FIFO register files' data inputs"
vcp_tile_eco1_newtree,2026-12-22,395e099+321b2cf,vcp_tile,eco,0.00004,0.0,-0.0035,,0,,,,"first round on the new tree, both modes, 20% slew margin, two leaf splits: 49 slew, 4 setup, 172 hold buffers; route attempt 1 DRT-1231, attempt 2 ended on 1 marker, attempt 3 (by hand after the name fix) clean; 0 slew misses, hold -3.5 ps on 3 lane endpoints"
vcp_tile_eco2_newtree,2026-12-22,f6ffc5f,vcp_tile,eco,-0.000017,,0.0035,,0,,,,"second round, no edits: 4 slew and 61 hold buffers (339 nets); attempt 1 DRT-1231 at permute_vector_b[121]/SE, attempt 2 clean after 8 passes (43 min); setup -0.017 ps, hold +3.51 ps in both modes, no slew miss; GDS and hand-off views written"
vcp_tile_signoff_partial_newtree,2026-12-22,a00b4c1,vcp_tile,signoff,-0.000017,,0.0035,,,,,,"--only slack,clocks,electrical on the new tree after two ECO rounds: clock slew, port skew, load slew and shift hold pass; setup -0.017 ps on 1 endpoint; the rest of the checks not run"
vcp_tile_eco3_vt,2026-12-22,eef4842,vcp_tile,eco,0.006903,0.0,0.003509,,0,,,,"threshold swaps after the second round: 3 MAJx2 R cells to L (same footprint, no wire changed) on the lane carry chains; setup -0.017 to +6.90 ps, hold +3.51 ps in both modes, no slew miss"
vcp_tile_signoff_newtree,2026-12-22,eef4842,vcp_tile,signoff,0.006903,0.0,0.003509,,0,5364.6,,,"full sign-off run, every check, mode and corner: SIGNOFF PASS, 27 passed; SLVT share 6.92% (own script)"
vcp_top_final_signedoff_tile,2026-12-22,7ff2449,vcp_top,eco,0.00628,,-0.03437,0,0,,,,"from the floorplan on the signed-off tile's views: droute 0 violations; rounds setup -60.8/-50.6/-43.9 ps, hold +2.2/-7.4/-34.4 ps, slews 237/209/51; 20 threshold swaps take setup to +6.28 ps on the third round's parasitics; GDS written"
vcp_top_route_m4m7_lock,2026-12-23,1e9c9ed,vcp_top,route,-0.09386,,-0.01596,0,0,,,,"final tile views, locked legalization at global route, clock nets on M4-M7: droute 0 violations in 16 passes (1 h 19 min, 8 threads); ECO check before the first round; top registers 510.6-637.5 ps at SS (p5-p95), latest 654.5 ps; first round stopped in its third route attempt for the M6-M7 build"
vcp_top_grt_m6m7,2026-12-23,9569183,vcp_top,global_route,0.0113,0.0,0.0048,0,,,,,"clock nets on M6-M7 and the tree's estimate on M6, same placement: before repair setup -101.0 ps, hold -59.4 ps at FF (M4-M7: -131.8, -98.4); after repair clean"
vcp_top_route_m6m7,2026-12-23,9569183,vcp_top,route,-0.05013,,-0.03467,0,0,,,,"clock nets on M6-M7: droute 0 violations in 14 passes (55 min, 8 threads); ECO check before the first round, 191 slew or capacitance misses (M4-M7: 308); top registers 491.2-556.2 ps at SS (p5-p95), latest 584.1 ps"
vcp_top_grt_trunk_centre,2026-12-23,780ef27,vcp_top,global_route,0.0011,0.0,0.0050,0,,,,,"scratch, interim views of the rebuilt tile, trunk on the centre line: before repair setup -92.2 ps, hold -47.6 ps at FF (470 endpoints); routed again: top registers p5 475.3 / p95 585.9 / latest 608.9 ps at SS, tile pins 237.9-274.4 ps"
vcp_top_grt_trunk_channel,2026-12-23,780ef27,vcp_top,global_route,0.0003,0.0,0.0043,0,,,,,"scratch, same placement, trunk arms in the channel below the SRAM band (change not committed): before repair setup -69.5 ps, hold -35.0 ps at FF (264 endpoints); routed again: top registers 484.3 / 563.6 / 582.8 ps, tile pins 252.4-311.5 ps; not taken"
vcp_tile_grt_queue8,2026-12-23,b19a5ff,vcp_tile,global_route,-0.00154,-0.00374,0.00459,0,,5673,65,33152,"RTL with the 8-entry input queue: before repair setup -71.77 ps, hold -13.59 ps; placement 5,378 um2 (62%) at +0.69 ps; tree +3.07 / +3.56 ps"
vcp_tile_route_queue8,2026-12-23,b19a5ff,vcp_tile,route,0.01379,0.0,0.00291,0,0,,,,"droute 0 violations in 9 passes (1 h 52 min, 12 threads), 208,306 um; first ECO round's check on the routed extraction, 6 slew or capacitance misses"
vcp_tile_eco1_queue8,2026-12-24,b19a5ff,vcp_tile,eco,0.00993,0.0,-0.00029,,0,,,,"first round: 1,203 nets; route attempts 1 and 2 DRT-1231, attempt 3 clean after 8 passes; 0 slew misses, both modes"
vcp_top_grt_queue8,2026-12-24,c420e63,vcp_top,global_route,-0.0179,-0.1135,-0.0682,0,,,76,,"placed on the routed tile's views before its ECO rounds: before repair setup -221.7 ps, hold -89.7 ps at FF (1,669 endpoints); after repair 687 SRAM data pins at FF, SRAM branch's first buffer moved 150 um west by the tree builder; stopped"
vcp_top_grt_queue8_root,2026-12-24,4ab016e,vcp_top,global_route,-0.0075,-0.0318,0.0036,0,,,76,,"branch buffers back at the root: tile pins 254.1-257.8 ps, SRAM pins 452.3-454.0 ps at the tree stage; before repair setup -251.6 ps, hold -102.4 ps at FF (1,061 endpoints); after repair 5 setup endpoints, no hold miss"
vcp_tile_eco2_queue8,2026-12-24,8ad8394,vcp_tile,eco,0.00993,0.0,0.00501,,0,,,,"second round by threshold swaps: 65 scan flops LVT to RVT, no cell moved, no wire changed; both modes, 0 slew misses (a routed second round of 56 hold buffers came clean from the whole tile's guides after 14 passes: +9.12 / +3.26 ps, not handed off)"
vcp_tile_signoff_queue8,2026-12-24,8ad8394,vcp_tile,signoff,0.009928,,0.005012,,0,5658.2,,33152,"SIGNOFF FAIL on clocks: 10 clock pins at up to 77.1 ps at TT on leaf clknet_leaf_9_execute1_clk; 26 checks pass"
vcp_top_route_queue8,2026-12-24,8ad8394,vcp_top,route,,,,,168,,,,"detailed route from vcp_top_grt_queue8_root, 8 threads: 168 markers after passes 14 and 15, stopped; 145 of 148 parsed markers at x 255-270, y 76-95 um (crossbar select logic at the spine's M5 strap)"
vcp_tile_eco_split3_queue8,2026-12-24,ab6dfdf,vcp_tile,eco,0.00508,0.0,0.00276,,0,,,,"first round with the leaf 9 split: 1,294 nets, attempts 1-2 DRT-1231, attempt 3 clean in 9 passes (-0.05 / -5.58 ps); 67 hold swaps, 3 setup swaps; both modes, 0 slew misses"
vcp_tile_signoff_queue8_split3,2026-12-24,ab6dfdf,vcp_tile,signoff,0.005078,,0.002765,,0,5659.1,,33152,"SIGNOFF PASS, 27 checks; scan shift 2,729 and 2,728 cycles; SLVT 6.29%"
vcp_top_route_queue8_m6,2026-12-24,3fb179c,vcp_top,route,,,,,0,,76,,"detailed route from floorplan with one site of padding and the M6 pairs off the south tiles' pin edge: 0 violations after 9 passes, 34 min 53 s on 8 threads; global route after repair -0.4 ps setup, hold +5.0 / +3.6 ps"
vcp_top_route_queue8_handoff,2026-12-24,679062a,vcp_top,route,,,,,0,,76,,"detailed route on the hand-off views from floorplan: 0 violations after 13 passes, 42 min 6 s on 8 threads; global route after repair +3.1 ps setup, hold +5.0 / +4.8 ps; extracted before the first ECO round -124.0 ps setup, -25.8 ps hold, 189 slew or capacitance misses"
vcp_top_eco_queue8_handoff,2026-12-24,76ab34b,vcp_top,eco,0.00504,0.0,-0.00218,,0,,,,"three routed ECO rounds (each first attempt stopped on DRT-1231 at tile_in_data[446]/SE) and 11 threshold swaps; signoff --only slack,clocks,electrical: hold -2.18 ps at FF in both modes (1 endpoint), 17 load pins over 320 ps at SS, port skew 65.6 ps at SS, clock slew 88.5 ps at TT"
vcp_top_eco5_first,2026-12-24,c3738cf,vcp_top,eco,0.00274,0.0,0.00105,,0,,,,"fifth round (clock drivers to their sinks, one trim out, four repeaters) and 8 hold swaps; full sign-off: 27 checks pass, ir fails (2.07% VDD, 2.53% VSS at a rail end beside a register-file pair), lvs tool row"
vcp_top_eco5_rail27,2026-12-24,c3738cf,vcp_top,eco,-0.00469,,-0.05224,,0,,,,"scratch on c3738cf with an uncommitted rule: fifth round moving 27 clock buffers off rail ends; 2,994 nets routed; hold -52.2 ps, 11 slew misses; not kept"
vcp_top_signoff_queue8,2026-12-25,ac86067,vcp_top,signoff,0.008032,0.0,0.005056,,0,4639.0,76.1,33144,"SIGNOFF OPEN: 28 checks pass, lvs open on the tool row of wells alone; ir 1.83% VDD, 1.49% VSS; port skew 49.2 ps; flat timing hold -7.1 ps at SS; clock tree skew 347.2 ps"
vcp_top_eco9_skew,2026-12-25,1db6b9e,vcp_top,eco,0.00759,0.0,-0.00823,,0,,,,"ninth round: SRAM chain (15 buffers) for the 10 register files that the tree builder's split left without one, east tile trunk buffers, 4 trims out, 39 leaf trims, 620 hold buffers; 7,200 nets, attempt 4 routed the die again (0 violations); 23 load pins over slew; scratch flat timing skew 105.3 ps at SS"
vcp_top_eco12_final,2026-12-25,1db6b9e,vcp_top,eco,0.00765,0.0,0.00272,,0,,,,"tenth round 6 repeaters and 3 hold buffers (143 nets, 0 violations); eleventh 1 L-to-R and 5 L-to-SL swaps in the SRAM chains; twelfth 3 hold swaps; 0 slew misses"
