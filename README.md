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
| Tile cells at synthesis | planned 28,000 (ceiling 56,000) | 33,152 with the 8-entry input queue (32,200 before) | `make tile-synth` | `b19a5ff`; `6439df7` |
| Top cells at synthesis | planned 17,000 (ceiling 34,000) | 22,885 (5,031 flops, 48 clock gates) | `make top-synth` | `f5592fc` |
| Tile setup at SS, placed | WNS no worse than -56 ps | +0.69 ps (5,378 um2, 62% of the core); -0.3 ps before the queue change | `make tile-place`, `runs/vcp_tile_route.rst` | `b19a5ff`; `bd1b5ce` |
| Tile setup and hold after the clock tree | no negative slack | setup +3.07 ps, hold +3.56 ps (placement parasitics); +3.7 / +2.7 ps before the queue change | `runs/vcp_tile_route.rst`, `runs/vcp_tile_cts.rst` | `b19a5ff`; `bd1b5ce` |
| Tile setup and hold at global route | no negative slack | after repair setup -1.54 ps, hold +4.59 ps (before repair -71.77 / -13.59 ps) | `runs/vcp_tile_route.rst` | `b19a5ff` |
| Top global route overflow, placed | none | 0 (probe with ideal clocks, 50 iterations); setup -96.9 ps before repair | `runs/vcp_top_route.rst` | `fc1b6e3` |
| Top setup and hold at global route, on the routed tile's views | no negative slack | before repair setup -91.2 ps, hold -51.1 ps at SS and -55.8 ps at FF (23 setup and 713 hold endpoints); after repair setup -9.1 ps, hold +2.5 ps at SS and -5.2 ps at FF (3 endpoints each), with M2 0.3 and M3 0.2 held back | `make top-grt`, `runs/vcp_top_route.rst` | `b69e632` |
| Top setup and hold at global route, bump-site build | no negative slack | before repair setup -124.3 ps, hold -54.0 ps at SS and -49.6 ps at FF (20 setup and 668 hold endpoints); after repair setup +14.7 ps, hold +5.1 ps at SS and -19.4 ps at FF (5 endpoints), 2,246 hold buffers | `make top-final`, `runs/vcp_top_route.rst` | `5e7c5f2` |
| Top setup and hold at global route, clock nets on M6 and M7 | no negative slack | before repair setup -101.0 ps, hold -51.8 ps at SS and -59.4 ps at FF (18 setup and 299 hold endpoints); after repair setup +11.3 ps, hold +8.2 ps at SS and +4.8 ps at FF, no violating endpoint; the same placement with clock nets on M4 to M7 and the locked legalization: -131.8 / -85.1 / -98.4 ps before (878 hold endpoints), -0.2 / +5.3 / +4.4 ps after | `make top-final`, `runs/vcp_top_route.rst`, `runs/vcp_top_cts.rst` | `9569183`; `1e9c9ed` |
| Top setup and hold, routed, extracted, before the ECO rounds, clock nets on M6 and M7 | no negative slack | setup -50.1 ps, hold -34.7 ps (inside the decoder's survivor memory), 191 slew or capacitance misses; clock nets on M4 to M7 on the same placement: setup -93.9 ps, hold -16.0 ps, 308 | first ECO round's check, `runs/vcp_top_route.rst` | `9569183`; `1e9c9ed` |
| Top register clocks, routed and extracted, at SS | insertion 600 ps, skew 100 ps | clock nets on M6 and M7: 420.4 to 584.1 ps (p5 491.2, p95 556.2), tile clock pins 243.4 to 293.4 ps; on M4 to M7: 428.7 to 654.5 ps (p5 510.6, p95 637.5), tile pins 283.3 to 315.4 ps; tree stage estimate 469.8 to 512.8 ps | sta on the fill stage's extraction, `runs/vcp_top_cts.rst` | `9569183`; `1e9c9ed` |
| Top detailed route | no marker | RTL with the 8-entry queue (`b19a5ff`, branch buffers at the root): 168 markers after passes 14 and 15, stopped; 145 of 148 parsed markers in a 15 by 19 um box where the crossbar's select logic meets the spine's M5 strap (`8ad8394`, `runs/vcp_top_route.rst`). Earlier RTL, clock nets on M6 and M7: 0 markers after 14 passes (55 min on 8 threads); on M4 to M7 with the locked legalization: 0 after 16 passes (1 h 19 min); bump-site build: 0 markers after 17 passes (62 min on 8 threads; 503 left after 14 passes with the M6 straps over the register files 1.44 um apart); build before: 0 after 15 passes (67 min) | `make top-final`, `make top-route`, `runs/vcp_top_route.rst` | `9569183`; `1e9c9ed`; `5e7c5f2`; `b69e632` |
| Top setup and hold, routed, extracted, after the first ECO round | no negative slack | before setup -57.5 ps, hold -15.1 ps, 212 slew misses; after setup -20.1 ps, hold -0.7 ps, 173 slew misses | `make top-final` (first round), `runs/vcp_top_route.rst` | `0361f10` |
| Top setup and hold, routed, extracted, after the second ECO round | no negative slack | setup -16.5 ps (TNS -32.2 ps), hold -35.9 ps at FF (11 endpoints), 145 slew misses; clock pins over 60 ps at SS 310 to 45 (first run, with a 20% slew margin and the SRAM clock buffers swapped: setup -40.3 ps, hold -56.8 ps, 215 slew misses) | second round of `make top-final` by its command lines, `runs/vcp_top_route.rst` | `850c7a9` |
| Top setup and hold, routed, extracted, after the third ECO round | no negative slack | setup -4.8 ps (TNS -9.6 ps), hold -11.6 ps at FF, 31 slew misses; shift-mode hold on the core reset input -44.3 ps | third round of `make top-final` by its command lines, `runs/vcp_top_route.rst` | `c3a8035` |
| Top setup and hold, routed, extracted, after the third ECO round, bump-site build | no negative slack | setup -27.7 ps (TNS -63.6 ps), hold +5.0 ps, 23 slew misses; shift-mode hold -17.4 ps (before the rounds: setup -69.6 ps, hold -51.6 ps, 272 slew misses) | `make top-final`, `runs/vcp_top_route.rst` | `5e7c5f2` |
| Top setup and hold, routed, extracted, after the ECO rounds, build on the signed-off tile's views | no negative slack | rounds: setup -60.8 / -50.6 / -43.9 ps, hold +2.2 / -7.4 / -34.4 ps, slew misses 237 / 209 / 51 (before them setup -72.2 ps, hold -11.0 ps, 319); 20 threshold swaps then setup +6.28 ps, hold -34.4 ps; detailed route 0 markers in 47 min 48 s | `make top-final`, `runs/vcp_top_route.rst` | `7ff2449` |
| Tile detailed route | no marker | 0 markers after 9 passes (1 h 52 min on 12 threads); before the queue change 0 after 27 passes (1 h 38 min) | `make tile-route`, `runs/vcp_tile_route.rst` | `b19a5ff`; `22a34d2` |
| Tile setup and hold, routed, extracted, before the ECO | no negative slack | setup +13.79 ps, hold +2.91 ps (tester inputs at the shift mode's earliest), 6 slew or capacitance misses | first ECO round's check, `runs/vcp_tile_route.rst` | `b19a5ff` |
| Tile setup and hold, routed, extracted, after the ECO | no negative slack | first round (routed, three clock splits) setup -0.05 ps, hold -5.58 ps; second round, 67 hold swaps to RVT; 3 setup swaps: setup +5.08 ps, hold +2.76 ps in both modes, no slew miss | `make tile-handoff`, `runs/vcp_tile_route.rst` | `ab6dfdf` |
| Setup at SS, hold at SS and FF, routed, flat across the hierarchy | no negative slack | bump-site build: setup -27.7 ps at SS (func, TNS -281.6 ps with the tiles' own misses); hold -7.7 ps at FF in func and shift (the tiles' intake registers); build before (third ECO round): setup -9.7 ps, hold -11.6 ps at FF in func, -29.4 ps at FF in shift | `make flat-timing` on the top's sign-off outputs, `runs/vcp_top_signoff.rst` | `9e08c81`; `cf4a67e` |
| core_clk insertion inside the tile | plan 250 ps | new tree: 257 to 299 ps at SS, mean 273 ps (tree stage), 267 to 319 ps at global route, 195.7 to 264.0 ps as the clock tree path of interim views of its routed database before the ECO; first tree: 326 to 391 ps at SS, mean 363 ps (tree stage), 258 to 385 ps at SS in the routed tile's view | `runs/vcp_tile_cts.rst`, `runs/vcp_tile_route.rst`; `build/vcp_tile/views/vcp_tile_ss.lib` of `make tile-handoff` | `306d022`; `1b5d9c8`; `b27bd85` |
| core_clk skew, insertion across the hierarchy | 100 ps, 600 ps | bump-site build: skew 184.7 ps and insertion 739.9 ps at SS, 167.7 / 590.1 ps at TT, 161.5 / 507.7 ps at FF (44,486 sinks); build before: 214.3 / 759.7 ps at SS | `make clock-skew`, `runs/vcp_top_signoff.rst` | `9e08c81`; `cf4a67e` |
| SLVT share | at most 32% a level | tile 6.29% of 38,895 cells (sign-off netlist of the tile with the 8-entry queue); top 1.13% (378 of 33,325, bump-site build) | `make vt-share` (`scripts/vt_share.py` on the tile alone for the new tile) | `ab6dfdf`; `9e08c81` |
| Tile sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, every mode and corner (setup +5.08 ps, hold +2.76 ps, cell area 5,659.1 um2, power 1.204 mW); the hand-off before the third clock split failed clocks (77.1 ps at TT on 10 pins) | `signoff run signoff/vcp_tile.toml --record`, `runs/vcp_tile_signoff.rst` | `ab6dfdf`; `8ad8394` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL on the build on the signed-off tile's views: 24 checks pass, setup (+6.3 ps), ir and levels among them; hold -41.8 ps at FF (`in_valid` into `u_stream_in`, 26 endpoints) and -34.4 ps at SS, 51 load pins over the slew limit (worst 468 ps), port skew 96 ps on `in_ready`, 11 clock pins over 60 ps at TT and the 'tool:' well row of lvs stay open; bump-site build: SIGNOFF OPEN, 23 pass | `signoff run signoff/vcp_top.toml --record`, `runs/vcp_top_signoff.rst` | `53cf9c4`; `9e08c81` |
| Tile scan shift, routed | every chain | 2 chains shift (2,729 and 2,728 cycles) | `make scan-shift-tile` | `ab6dfdf` |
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
area at floorplan, after the scan swap. The top is 554.31 x 183.87 um (the core is the whole die), with 22,885
cells and 3,579 um2 of cell area at floorplan beside 72,616 um2 of tiles and SRAM macros.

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

The design is not signed off. Both levels are laid out again on the RTL of `b19a5ff`. Its tile has 33,152 cells at
synthesis and a 133.92 x 66.96 um outline; the top's outline is 567.27 x 187.11 um. Rows of the table whose commit
comes before `b19a5ff` were measured on the RTL before that change. The top's sign-off figures in the table and
the rows of `signoff/pending` but those of the timing items come from its build at `7ff2449` on the earlier RTL.
The timing rows of `signoff/pending` come from the top on the new RTL at `76ab34b` (below).

The tile on the new RTL is signed off: `make tile-handoff` at `ab6dfdf`, then `signoff run
signoff/vcp_tile.toml --record`, SIGNOFF PASS with 27 checks (`runs/vcp_tile_signoff.rst`). Its first ECO round
splits three clock leaves (`flow/tile/eco_clock.tcl`); its second repairs hold by threshold swaps, with no cell
moved and no wire changed (`flow/common/eco_vt_hold.tcl`). Its hold margin is 2.76 ps at FF.

The top is placed and routed on the tile's hand-off views, which its ECO rounds, stream and sign-off read too;
with interim views its first ECO round stops unless their LEF equals the hand-off LEF. On the new RTL the top routed
clean on the routed tile's interim views (`make top-route` at `3fb179c` with `TOP_PLAN_VIEWS` at the interim views:
0 violations after 9 passes, `runs/vcp_top_route.rst`), with one site of padding on every cell and the core M6
straps moved off the south tiles' pin edge. The hand-off LEF differs from the interim one (the tile's ECO route
moved its blockages 48 nm closer to its outer edge), so that database did not go on to the ECO rounds. Built again
on the hand-off views (`make top-gds` at `76ab34b`), the top routed clean as well (0 violations after 13 passes)
and reached GDS after its three ECO rounds and 11 threshold swaps. Only the timing items of sign-off ran on it
(`--only slack,clocks,electrical`, `runs/vcp_top_route.rst`): hold -2.18 ps at FF in both modes on one endpoint,
17 load pins over the slew limit at SS (336.4 ps at worst), port skew of 65.6 ps at SS on `source_data[511]`, and 12
clock pins over 60 ps at TT (88.5 ps at worst). Setup slack is +5.04 ps. The other items have not run on it.

Closed: the reference model and its cases, the RTL of both levels at full size, the cases of the second review of
the plan (S1 to S5 in the design review, and S6 but for its port skew on `in_ready`), the testbench (every run
passes at both levels, and the mutant check passes), constraints for both modes at both levels, and the flow to
GDS of the tile (`make tile-handoff`). The top's flow (`make top-final`) reached GDS on the earlier RTL only.

Open, besides the new build's sign-off:

- The tile's hold margin (2.76 ps at FF) is under the 4 to 6 ps by which flat timing read hold inside a block
  worse on earlier builds; flat timing has not run on the new tile.
- The top's misses on the new RTL (`76ab34b`, timing items only), each with its row in `signoff/pending`: hold
  -2.18 ps at FF in both modes (`stage[1].u_fifo.capture_data[55]` into the stage 1 FIFO's register file), 17 load
  pins over 320 ps at SS, port skew of 65.6 ps on `source_data[511]`, and 12 clock pins over 60 ps at TT. Flat
  timing, skew and insertion across the hierarchy were last read on the bump-site build.
- Each routed ECO round's first route attempt on the new top stopped on DRT-1231 at the scan enable of
  `tile_in_data[446]`; the second attempt, with the nets around that pin freed, came clean each time.
- The top's LVS well item counts the tiles' own n-wells without their taps. It stands as a 'tool:' row, with the
  tile's own wells item in its place.
- Each routed ECO round moves wires that the round did not change, clock wires too (`runs/vcp_top_route.rst`).
  Every ECO route attempt revisits the whole die, and attempts stop on DRT-1231 (a pin without access on a net that
  the round did not touch, far from its new cells), whose cause is not known. An attempt that stops hands the nets
  around that pin to the next, and the last can route the whole block again from its guides
  (`flow/common/eco_route.tcl`). The tile's second round no longer routes: it swaps thresholds.
- The west tile clock pins arrived late on the builds before the change above; moving the trunk's arms into the
  channel below the SRAM band was tried and not taken (`runs/vcp_top_cts.rst`).
- Sign-off counts the SRAM macros' power at 6.47 and 6.97 mW where the specification gives 1.5 and 2 mW
  (`power.macro_mw`).
- The bench item took 69 s at the tile and 53 s at the top in CI on a loaded machine (at `a9100b6`), over the 40 s
  that the sign-off command advises. Its runs simulate for 24 to 37 s a level on a quieter machine.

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
make tile-views-route  # interim views of the routed tile before its ECO rounds, for scratch top runs:
                   # make top-route TOP_PLAN_VIEWS=build/vcp_tile/views_route
make top-final     # top to GDS on the hand-off views: place, route, ECO rounds, stream
make tile-views-grt  # interim tile views from its global route, for scratch top runs ahead of the routed tile:
                   # make top-cts TOP_PLAN_VIEWS=build/vcp_tile/views_grt
make signoff       # both levels to GDS, then signoff run at each level and the own scripts
make cases         # regenerate tests/cases from the reference model
```

Build results go to `build/`, which is never committed. Each stage reruns only when the content of its inputs
changes.
