# Ascidian-VCP

Ascidian-VCP is a streaming vector coprocessor for Wi-Fi and Bluetooth baseband, built in ASAP7 for 900 MHz at the
slow corner. Eight identical SIMD tiles (`vcp_tile`, 8 lanes of 16 bits each) form a macro-pipeline. The top
(`vcp_top`) holds the stage FIFOs in 16 `fakeregfile_64x64` macros, the stage crossbar with multicast, the
registered stall, a Viterbi survivor buffer in two `fakeregfile_128x64` macros with its traceback, and the
configuration ring node. The block decodes the 802.11 convolutional code (K = 7, rate 1/2) at 112.5 Mbit/s and
runs complex channel filters. It is handed to chip integration as a hardened partition.

![Top placement](runs/vcp_top_place.png)

The documents are in `doc/`: the specification (the plan, with its floorplan, clocking, power and test), the
interface (every port, register and instruction), and the design review table.

## Targets and results

Every figure names the run that made it. Placement figures use ideal clocks and are estimates until routing.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Trellis step | at most 8 cycles | 8 cycles | bench `test=workload` | `f5592fc` |
| Decoded throughput | at least 112 Mbit/s | 112.51 Mbit/s | bench `test=workload` | `f5592fc` |
| Tile cells at synthesis | planned 28,000 (ceiling 56,000) | 32,200 | `make tile-synth` | `6439df7` |
| Top cells at synthesis | planned 17,000 (ceiling 34,000) | 22,885 (5,031 flops, 48 clock gates) | `make top-synth` | `f5592fc` |
| Tile setup at SS, placed | WNS no worse than -56 ps | -0.3 ps | `make tile-place` | `bd1b5ce` |
| Tile setup and hold after the clock tree | no negative slack | setup +3.7 ps, hold +2.7 ps (placement parasitics) | `runs/vcp_tile_cts.rst` | `bd1b5ce` |
| Tile setup and hold at global route | no negative slack | setup -2.3 ps, hold -33.9 ps | `runs/vcp_tile_route.rst` | `bd1b5ce` |
| Top global route overflow, placed | none | 0 (probe with ideal clocks, 50 iterations); setup -96.9 ps before repair | `runs/vcp_top_route.rst` | `fc1b6e3` |
| Top setup and hold at global route, on the routed tile's views | no negative slack | before repair setup -91.2 ps, hold -51.1 ps at SS and -55.8 ps at FF (23 setup and 713 hold endpoints); after repair setup -9.1 ps, hold +2.5 ps at SS and -5.2 ps at FF (3 endpoints each), with M2 0.3 and M3 0.2 held back | `make top-grt`, `runs/vcp_top_route.rst` | `b69e632` |
| Top setup and hold at global route, bump-site build | no negative slack | before repair setup -124.3 ps, hold -54.0 ps at SS and -49.6 ps at FF (20 setup and 668 hold endpoints); after repair setup +14.7 ps, hold +5.1 ps at SS and -19.4 ps at FF (5 endpoints), 2,246 hold buffers | `make top-final`, `runs/vcp_top_route.rst` | `5e7c5f2` |
| Top setup and hold at global route, clock nets on M6 and M7 | no negative slack | before repair setup -101.0 ps, hold -51.8 ps at SS and -59.4 ps at FF (18 setup and 299 hold endpoints); after repair setup +11.3 ps, hold +8.2 ps at SS and +4.8 ps at FF, no violating endpoint; the same placement with clock nets on M4 to M7 and the locked legalization: -131.8 / -85.1 / -98.4 ps before (878 hold endpoints), -0.2 / +5.3 / +4.4 ps after | `make top-final`, `runs/vcp_top_route.rst`, `runs/vcp_top_cts.rst` | `9569183`; `1e9c9ed` |
| Top setup and hold, routed, extracted, before the ECO rounds, clock nets on M6 and M7 | no negative slack | setup -50.1 ps, hold -34.7 ps (inside the decoder's survivor memory), 191 slew or capacitance misses; clock nets on M4 to M7 on the same placement: setup -93.9 ps, hold -16.0 ps, 308 | first ECO round's check, `runs/vcp_top_route.rst` | `9569183`; `1e9c9ed` |
| Top register clocks, routed and extracted, at SS | insertion 600 ps, skew 100 ps | clock nets on M6 and M7: 420.4 to 584.1 ps (p5 491.2, p95 556.2), tile clock pins 243.4 to 293.4 ps; on M4 to M7: 428.7 to 654.5 ps (p5 510.6, p95 637.5), tile pins 283.3 to 315.4 ps; tree stage estimate 469.8 to 512.8 ps | sta on the fill stage's extraction, `runs/vcp_top_cts.rst` | `9569183`; `1e9c9ed` |
| Top detailed route | no marker | clock nets on M6 and M7: 0 markers after 14 passes (55 min on 8 threads); on M4 to M7 with the locked legalization: 0 after 16 passes (1 h 19 min); bump-site build: 0 markers after 17 passes (62 min on 8 threads; 503 left after 14 passes with the M6 straps over the register files 1.44 um apart); build before: 0 after 15 passes (67 min) | `make top-final`, `make top-route`, `runs/vcp_top_route.rst` | `9569183`; `1e9c9ed`; `5e7c5f2`; `b69e632` |
| Top setup and hold, routed, extracted, after the first ECO round | no negative slack | before setup -57.5 ps, hold -15.1 ps, 212 slew misses; after setup -20.1 ps, hold -0.7 ps, 173 slew misses | `make top-final` (first round), `runs/vcp_top_route.rst` | `0361f10` |
| Top setup and hold, routed, extracted, after the second ECO round | no negative slack | setup -16.5 ps (TNS -32.2 ps), hold -35.9 ps at FF (11 endpoints), 145 slew misses; clock pins over 60 ps at SS 310 to 45 (first run, with a 20% slew margin and the SRAM clock buffers swapped: setup -40.3 ps, hold -56.8 ps, 215 slew misses) | second round of `make top-final` by its command lines, `runs/vcp_top_route.rst` | `850c7a9` |
| Top setup and hold, routed, extracted, after the third ECO round | no negative slack | setup -4.8 ps (TNS -9.6 ps), hold -11.6 ps at FF, 31 slew misses; shift-mode hold on the core reset input -44.3 ps | third round of `make top-final` by its command lines, `runs/vcp_top_route.rst` | `c3a8035` |
| Top setup and hold, routed, extracted, after the third ECO round, bump-site build | no negative slack | setup -27.7 ps (TNS -63.6 ps), hold +5.0 ps, 23 slew misses; shift-mode hold -17.4 ps (before the rounds: setup -69.6 ps, hold -51.6 ps, 272 slew misses) | `make top-final`, `runs/vcp_top_route.rst` | `5e7c5f2` |
| Top setup and hold, routed, extracted, after the ECO rounds, build on the signed-off tile's views | no negative slack | rounds: setup -60.8 / -50.6 / -43.9 ps, hold +2.2 / -7.4 / -34.4 ps, slew misses 237 / 209 / 51 (before them setup -72.2 ps, hold -11.0 ps, 319); 20 threshold swaps then setup +6.28 ps, hold -34.4 ps; detailed route 0 markers in 47 min 48 s | `make top-final`, `runs/vcp_top_route.rst` | `7ff2449` |
| Tile detailed route | no marker | new tree: 0 markers after 27 passes (1 h 38 min on 12 threads); first tree: 0 after 16 passes (2 h 19 min on 12 threads; 5 h on 8 before) | `make tile-route`, `runs/vcp_tile_route.rst` | `22a34d2`; `affd12e` |
| Tile setup and hold, routed, extracted, before the ECO | no negative slack | new tree: setup +9.2 ps, hold +1.0 ps (tester inputs at the shift mode's earliest), 2 slew misses, 31 clock pins over 60 ps at TT on two leaves; first tree: setup -16.9 ps, hold -24.3 ps, 22 slew misses | first ECO round's check, `runs/vcp_tile_route.rst` | `22a34d2`; `affd12e` |
| Tile setup and hold, routed, extracted, after the ECO | no negative slack | new tree, two rounds and three threshold swaps: setup +6.90 ps, hold +3.51 ps in both modes, no slew miss (after the second round -0.017 ps, after the first +0.04 ps and -3.51 ps); first tree, one round: setup -9.7 ps (TNS -27.2 ps), hold +3.8 ps, 5 slew misses up to 351 ps against 320 ps | `make tile-handoff`, `runs/vcp_tile_route.rst` | `eef4842`; `f6ffc5f`; `b27bd85` |
| Setup at SS, hold at SS and FF, routed, flat across the hierarchy | no negative slack | bump-site build: setup -27.7 ps at SS (func, TNS -281.6 ps with the tiles' own misses); hold -7.7 ps at FF in func and shift (the tiles' intake registers); build before (third ECO round): setup -9.7 ps, hold -11.6 ps at FF in func, -29.4 ps at FF in shift | `make flat-timing` on the top's sign-off outputs, `runs/vcp_top_signoff.rst` | `9e08c81`; `cf4a67e` |
| core_clk insertion inside the tile | plan 250 ps | new tree: 257 to 299 ps at SS, mean 273 ps (tree stage), 267 to 319 ps at global route, 195.7 to 264.0 ps as the clock tree path of interim views of its routed database before the ECO; first tree: 326 to 391 ps at SS, mean 363 ps (tree stage), 258 to 385 ps at SS in the routed tile's view | `runs/vcp_tile_cts.rst`, `runs/vcp_tile_route.rst`; `build/vcp_tile/views/vcp_tile_ss.lib` of `make tile-handoff` | `306d022`; `1b5d9c8`; `b27bd85` |
| core_clk skew, insertion across the hierarchy | 100 ps, 600 ps | bump-site build: skew 184.7 ps and insertion 739.9 ps at SS, 167.7 / 590.1 ps at TT, 161.5 / 507.7 ps at FF (44,486 sinks); build before: 214.3 / 759.7 ps at SS | `make clock-skew`, `runs/vcp_top_signoff.rst` | `9e08c81`; `cf4a67e` |
| SLVT share | at most 32% a level | tile 6.92% of 37,417 cells (the signed-off tile, and again on its rebuild of 2026-12-22); top 1.13% (378 of 33,325, bump-site build), both sign-off netlists | `make vt-share` | `eef4842`; `9e08c81` |
| Tile sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, every mode and corner (setup +6.9 ps, hold +3.5 ps, cell area 5,364.6 um2, power 1.223 mW); first tree: SIGNOFF FAIL on slack, clocks and electrical | `signoff run signoff/vcp_tile.toml --record`, `runs/vcp_tile_signoff.rst` | `eef4842`; `521c6af` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL on the build on the signed-off tile's views: 24 checks pass, setup (+6.3 ps), ir and levels among them; hold -41.8 ps at FF (`in_valid` into `u_stream_in`, 26 endpoints) and -34.4 ps at SS, 51 load pins over the slew limit (worst 468 ps), port skew 96 ps on `in_ready`, 11 clock pins over 60 ps at TT and the 'tool:' well row of lvs stay open; bump-site build: SIGNOFF OPEN, 23 pass | `signoff run signoff/vcp_top.toml --record`, `runs/vcp_top_signoff.rst` | `53cf9c4`; `9e08c81` |
| Tile scan shift, routed | every chain | 2 chains shift (2,472 and 2,471 cycles) | `make scan-shift-tile` | `521c6af` |
| Top scan shift | every chain | 17 chains shift through the final top of the bump-site build (also the build before) and the routed tile (2,778 to 2,780 cycles through the tiles, 107 on the ring chain) | `make scan-shift-top`, `runs/vcp_top_signoff.rst` | `9e08c81`; `cf4a67e` |
| Idle over full-load power | at most 15% | 13.32% (idle 4.82 mW over load 36.16 mW of standard cells, routed netlists and extracted parasitics at TT, propagated clocks; bump-site build; 13.29% on the build before) | `make power-ratio`, `runs/vcp_top_signoff.rst` | `9e08c81`; `cf4a67e` |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.14%; top passes on the build on the signed-off tile's views (the grid halo of `c810c73`; sign-off's figure was not copied into the record); bump-site build 2.40% on VDD (16.8 mV, standard cells in the spine, on the rails next to the FIFO macro pairs, which had no via to the straps over the pairs); build before: 4.09% on VDD and 4.95% on VSS | tile and top sign-off runs, `runs/vcp_top_signoff.rst`, `runs/vcp_top_grid.rst` | `521c6af`; `53cf9c4`; `9e08c81`; `cf4a67e` |
| Top tree on interim views of the tile's new tree (placement parasitics) | skew 100 ps, insertion 600 ps | top registers 470.6 to 514.6 ps at SS, tile registers (pin plus the views' clock tree path) 439.6 to 525.2 ps; tile pins 243.9 to 261.2 ps with the trunk repeaters; global route after repair: setup -2.9 ps (3 endpoints), hold -10.7 ps at FF (82 register-file data inputs) | scratch `make top-cts`, `make top-grt`, `runs/vcp_top_cts.rst` | `fb91f94` |
| Top clock at global route on interim views of the rebuilt tile, trunk on the centre line against arms in the south channel (scratch) | skew 100 ps, insertion 600 ps | top registers p5 475.3, p95 585.9, latest 608.9 ps, tile pins 237.9 to 274.4 ps; arms in the channel: 484.3, 563.6, 582.8 ps, tile pins 252.4 to 311.5 ps; before repair setup -92.2 against -69.5 ps; not taken | scratch `make top-grt`, `runs/vcp_top_cts.rst` | `930d8b4` |
| Top static IR drop at the floorplan, grid alone (estimate) | 2.0% top | 1.19% on VDD, 0.98% on VSS with the register files and tiles at sign-off's power and the pins at the 44 bump sites of each net (1.06% and 0.87% with the first try's denser M6 over the macros; old grid at the same sites: 5.88% and 9.12%); standard cells left out | `make top-grid-probe`, `runs/vcp_top_grid.rst` | `6771492`; first try `a516576` |
| Mutants caught (general, control) | 26 of 30 and 14 of 20 | top 28 and 19, tile 29 and 19 | `signoff run --only mutants` | `7653ed7` (top), `3ac9f25` (tile) |
| Coverage, lines and branches | 90% each | top 99.73% and 99.71%, tile 99.26% and 99.10% | `signoff run --only coverage` | `7653ed7` (top), `3ac9f25` (tile) |

Surviving mutants that no port can show: top 7 (a write enable for register 12, which does not exist), top 19 (the
survivor macro's write clock inverted, which shows only if one address is read and written in one cycle, which the
traceback never does), top 99 (the tile's check of vector indices 12 to 15, which the loader refuses first),
tile 7 (input queue entry 7 written at a reset edge, which also clears both pointers, so that the eighth arrival
writes the entry again before any pop can read it) and tile 102 (the intake gate held open, whose only effect is
on ``load_error`` while ``load_ack`` is 0). The run ``test=queue_wrap`` fills a held tile's queue to 8 words at
every read position while the loader clocks its write side, which catches a queue entry written without an
arrival. The run
``test=frames_short_start`` abandons a frame, clears ``DEC_CTRL`` bit 3 and decodes a fresh one, which catches the
decoder's clear.

## Status

RTL freeze is declared at commit `f5592fc`. Later RTL changes need a reason from a report, a review or a failing
test. At freeze the tile is 130.68 x 65.34 um (core 129.60 x 63.72 um), with 32,200 cells and 4,771 um2 of cell
area at floorplan, after the scan swap. The top is 554.31 x 183.87 um (the core is the whole die), with 22,885 cells and 3,579 um2 of cell area at
floorplan beside 72,616 um2 of tiles and SRAM macros.

RTL changes after freeze, each with its reason:

- The stage FIFOs count a word when it leaves the capture register rather than when the tile's `out_valid` pin
  offers it, and the full flag rises at 64 counted words (the specification, Stage FIFOs, crossbar and stall). Reason: the top's global
  route on interim tile views had its worst setup path from tile 1's `out_valid` pin through FIFO 1's count and
  flag logic, 803 ps after the pin against the port's 540 ps budget (runs/vcp_top_route.rst). The bench, the
  mutant check and coverage of the top pass on the change.
- A HALT takes no word and sends none, whatever its `pop` and `send` bits say: the sequencer clears both bits of
  a fetched HALT. Reason: a HALT with `pop` took the head word and returned a credit, one with `send` put a word on
  `out_data`, and with an empty queue it waited like a pop (bench run `halt_pop_send`, which failed on the RTL
  before).
- Once `DEC_CTRL` bit 4 or bit 3 is clear, a decoded word held in the result port's skid register is dropped, so
  only the word already offered at the port leaves. Reason: the skid sent the frame's next decoded word among the
  crossbar's words (bench run `decode_switch_away`).
- The tile's input queue holds 8 words and the top keeps 8 credits per tile, which covers the 6-cycle credit loop
  (the specification, Stage FIFOs, crossbar and stall). Reason: a tile that popped on every instruction issued
  two instructions in three cycles at the top (bench run `full_rate`, 400 of 600 cycles; 600 after the change).

Closed: the reference model and its cases, the RTL of both levels at full size, the cases of the second review of
the plan (S1 to S5 in the design review, and S6 but for its port skew on `in_ready`, which still fails), the testbench (every run passes at
both levels, and the mutant check passes), constraints for both modes at both levels, the flow to GDS at both levels
(`make tile-handoff`, `make top-final`), a complete sign-off run at each level, and the project's own scripts on the
final data of the bump-site build: flat timing, skew and insertion, SLVT share (passes), idle over load power
(passes, 13.32%), and scan shift through every chain of both levels (passes).

The tile is signed off: `signoff run signoff/vcp_tile.toml --record` at `eef4842` ends SIGNOFF PASS, all 27 checks,
every mode and corner (`runs/vcp_tile_signoff.rst`). Its tree gives the wide pipeline gates a trunk buffer of their
own, lets the register-file element gates drive their registers directly and trims delay buffers toward one target
(`flow/tile/cts_balance.tcl`, `runs/vcp_tile_cts.rst`). It routed clean in 27 passes (1 h 38 min on 12 threads), and
two ECO rounds and three threshold swaps on the routed database (`flow/common/eco_vt.tcl`: R to L of the same
footprint, no wire changed) end at setup +6.90 ps and hold +3.51 ps in both modes with no slew miss
(`runs/vcp_tile_route.rst`). The hand-off views (LEF, Liberty at SS, TT and FF, each corner in a session of its own,
netlist, SPEF and SDC) come from that database.

Open: the top's sign-off run on its build on those views (`make top-final` at `7ff2449`) ends SIGNOFF FAIL with 24
checks passing (`runs/vcp_top_signoff.rst`). Setup passes at every corner (+6.3 ps after 20 threshold swaps), the
static drop passes on the new grid halo (checked at the floorplan by `flow/top/rail_vias.tcl`), and the level check
passes with the tile's run. Still open, each with its row in `signoff/pending`: hold -41.8 ps at FF from `in_valid`
into `u_stream_in` (26 endpoints) and -34.4 ps at SS into a FIFO's scan input, 51 load pins over the slew limit at SS
(worst 468 ps, on a buffer of the third round's load splits), port skew of 96 ps on `in_ready` and 11 clock pins over
60 ps at TT. The ECO rounds read hold +2.2, -7.4 and -34.4 ps in turn: each round's route moves wires that the round
did not change, clock wires too, and the hold misses and clock figures after the third round come from those moves
as far as the one path read so far shows (launch and capture clocks 142 ps apart after routing against 43 ps at the
tree stage, with 23 to 29 fF wires on the last stages). The top's LVS well item counts the tiles' own n-wells
without their taps; it stands as a 'tool:' row, with the tile's own wells item in its place. Flat timing, skew and
insertion across the hierarchy, idle over load power, SLVT share and the top's scan shift have not run on this
build; their figures in the table are the bump-site build's, where skew was 184.7 ps and insertion 739.9 ps at SS
against 100 and 600 ps, before the tile's new tree.

Two causes of the top's moving clocks were found on a scratch top built on interim views of the rebuilt tile's
global route (`runs/vcp_top_route.rst`, `runs/vcp_top_cts.rst`). First, the global-route stage legalized its
repairs with every cell free, so that 14 clock buffers moved and their nets were routed again: hold at FF read
-42.6 ps after repair where a fresh route of the same database read -6.3 ps, and the detailed route followed the
moved guides. The stage now legalizes around locked cells (`flow/top/global_route.tcl`); on the same tree hold
after repair is +5.0 ps at FF and setup -0.1 ps (-42.6 and -33.5 ps before), and routed and extracted -4.1 ps and
-50.6 ps (-29.3 and -58.0 ps before). Second, the tree stage balances on the placement estimate, which gave the
top registers 50 ps of spread at SS where the routed tree had 100 ps (499 to 599 ps) and a global route of the
tree already 102 ps: the setup miss of -50.6 ps is that spread. A second trim pass measured on global routes of
the tree is written (`TOP_CTS_GRT_TRIM`, `flow/top/cts.tcl`) and off: its first two runs, which also took trims
out of late groups, stopped on EST-0104, and the add-only pass cut the spread on the tree's global route from 121
to 74 ps only by raising the mean 38 ps, toward the 600 ps insertion limit, and routed it cut the spread by 10 ps only (514.7 to 604.2 ps) with hold
worse, so it stays off (`runs/vcp_top_cts.rst`). The build folder of the earlier runs is gone; the tile was rebuilt from the committed files on 2026-12-22 and
reproduced its recorded figures through global route.

Third, the clock gates' trunk runs along the spine, whose horizontal tracks carry the buses between the tiles and
the SRAMs: on M4 to M7 its nets routed up to 2.7 times their span (a 59 um arm 160 um long, climbing to M7 to get
through), and a gate 40 um from the root took its clock out to its quadrant's branch point 140 um away and back,
so that stage 2's gated registers came at 654 ps routed against 495 ps at the tree stage and 561 ps on a global
route (`runs/vcp_top_cts.rst`, "The clock gates' trunk in the spine, routed"). The clock nets now route on M6 and
M7 from the tree stage on, with the tree stage's estimate on M6 (`TOP_CLOCK_LAYERS`, `9569183`). On the same
placement the routed top registers came at 491 to 556 ps (p5 to p95, latest 584 ps) against 511 to 638 ps
(latest 654 ps), setup before the ECO rounds at -50.1 ps against -93.9 ps, hold at -34.7 ps against -16.0 ps, and
the detailed route ended clean in 55 minutes against 79. The H-tree's out-and-back trunk itself is unchanged.
The build on M6 and M7 (`make top-final` at `9569183`) was lost with its machine in its first ECO round: its
rounds, GDS, sign-off run and the project's scripts have not run, so the top's sign-off figures in the table are
still those of the build at `7ff2449`. The tile was built again from the committed files on the new machine
(`make tile-handoff`, 2026-12-23): through both ECO rounds, the threshold swaps (setup +6.90 ps, hold +3.51
ps) and the GDS every stage gave the recorded figures (`runs/vcp_tile_route.rst`, "Rebuild on a new machine");
its views were being written and its sign-off run had not run when this was written, and the top is to follow on its views.

Fourth, the port budgets. Both levels' SDCs count them from the registers' mean clock arrival, which is measured
when the SDC is read, and every ECO session, the top's global route and its shift-hold stage read the SDC before
any parasitics, so that the reference register was picked on the unloaded tree. On probes of scratch databases
the budgets moved by 7 to 9 ps at the tile and 12 to 18 ps at the top, in the direction of the sign-off run's
hold miss at `in_valid` that the third ECO round's own check did not show. These sessions now read the SDC after
the parasitics (`930d8b4`, `runs/vcp_top_route.rst`, "Port budgets measured before the parasitics"); the tile's
rebuild runs its ECO rounds with that order (its first round's figures did not change), and its sign-off run is
to be repeated on it.

A try at the west tile pins' lateness (the trunk's arms moved into the channel below the SRAM band, scratch
builds on interim tile views) narrowed the top registers at global route (p5 to p95 79 against 111 ps) but spread
the tile pins wider (59 against 37 ps): the channel's M6 and M7 tracks carry the buses too, and the west arm's
net dived over a south tile to get through. It is not taken (`runs/vcp_top_cts.rst`, "The tile trunk's arms in
the channel below the SRAM band").

Every ECO route attempt revisits the whole die (thousands of markers after its first pass for about 1,500 changed
nets), so a round costs about an hour at either level. An attempt that stops on a pin without access hands the
nets around it to the next, and the last can route the whole block again from its guides
(`flow/common/eco_route.tcl`). The cause of that stop (DRT-1231 on nets that the round did not touch) is not known.
The bench takes 42 to 53 s on a loaded machine (in CI on 2026-12-23, with 6 jobs beside the tile's flow: 59 s
at the tile and 47 s at the top; 75 and 69 s in an earlier run), over the 40 s that the sign-off command advises. The design is not
signed off.

## Tools

The project needs the tools installed on the build machine: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as
signed off.

## Use

```
make ci            # the test command: model tests, cases, four-state check, bench and mutants at both
                   # levels, the tile flow through placement with its checks, early sign-off at both levels
make tile-place    # tile through placement
make tile-handoff  # tile through routing, fill, ECO, GDS and its hand-off views
make top-place     # top through placement, on the tile's views
make top-grid-probe  # the top grid's static drop at the floorplan from the bump sites, an estimate
make tile-views-route  # views of the routed tile before its ECO rounds, on which the top is placed and routed
make top-final     # top to GDS: placed and routed on those views, its ECO rounds and stream on the hand-off views
make tile-views-grt  # interim tile views from its global route, for scratch top runs ahead of the routed tile:
                   # make top-cts TOP_PLAN_VIEWS=build/vcp_tile/views_grt
make signoff       # both levels to GDS, then signoff run at each level and the own scripts
make cases         # regenerate tests/cases from the reference model
```

Build results go to `build/`, which is never committed. Each stage reruns only when the content of its inputs
changes.
