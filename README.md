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
| Top setup and hold at global route, on the routed tile's views | no negative slack | before repair setup -96.7 ps, hold -34.8 ps at SS and -33.6 ps at FF (597 endpoints); after repair setup -27.0 ps (`scan_out[0]`), hold +8.9 ps at SS and +2.8 ps at FF | `make top-grt`, `runs/vcp_top_route.rst` | `14b3c21` |
| Top detailed route | no marker | not finished: 278 markers after 16 passes (8 threads, 4 h), two thirds on M2, where the global route now holds back 5%; still running at this commit | `make top-route`, `runs/vcp_top_route.rst` | `14b3c21` |
| Tile detailed route | no marker | 0 markers after 16 passes (2 h 19 min on 12 threads; 5 h on 8 before) | `runs/vcp_tile_route.rst` | `affd12e` |
| Tile setup and hold, routed, extracted, before the ECO | no negative slack | setup -16.9 ps, hold -24.3 ps, 22 slew misses | `runs/vcp_tile_route.rst` | `affd12e` |
| Tile setup and hold, routed, extracted, after the ECO | no negative slack | setup -9.7 ps (TNS -27.2 ps), hold +3.8 ps, 5 slew misses up to 351 ps against 320 ps | `make tile-handoff`, `runs/vcp_tile_route.rst` | `b27bd85` |
| Setup at SS, hold at SS and FF, routed | no negative slack | not yet run | | |
| core_clk insertion inside the tile | plan 250 ps | 326 to 391 ps at SS, mean 363 ps (tree stage); 258 to 385 ps at SS in the routed tile's view | `runs/vcp_tile_cts.rst`; `build/vcp_tile/views/vcp_tile_ss.lib` of `make tile-handoff` | `1b5d9c8`; `b27bd85` |
| core_clk skew, insertion across the hierarchy | 100 ps, 600 ps | not yet measured on a routed design; the top's tree on the routed tile's views gives 520 to 673 ps at SS across the hierarchy on placement parasitics, and its top registers read 592 to 696 ps on global routes | `runs/vcp_top_cts.rst`, `runs/vcp_top_route.rst` | `e624542`, `14b3c21` |
| SLVT share | at most 32% a level | tile 7.65% (routed, sign-off netlist); top 1.16% (375 of 32,269 cells, global-route netlist) | `scripts/vt_share.py` | `b27bd85`; `4ca1894` |
| Tile sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (drc, lvs, ir 0.14%, gatesim, equiv, rtl and the rest); slack, clocks and electrical fail; with their rows in `signoff/pending` they read OPEN (`--only slack,clocks,electrical`) | `signoff run signoff/vcp_tile.toml --record`, `runs/vcp_tile_signoff.rst` | `521c6af` |
| Tile scan shift, routed | every chain | 2 chains shift (2,472 and 2,471 cycles) | `make scan-shift-tile` | `521c6af` |
| Top scan shift | every chain | 17 chains shift through the top's global-route netlist with the routed tile (2,778 to 2,780 cycles through the tiles) | `make scan-shift-top` on the global-route database, `runs/vcp_top_route.rst` | `4ca1894` |
| Idle over full-load power | at most 15% | 7.46% before the top's new clock gates (placed netlists, ideal 50 ps clocks, TT, an estimate) | `make power-ratio OWN_POWER_ARGS="--ideal-clock-slew 50"` | `76e1d57` |
| Static IR drop | 1.0% tile, 2.0% top | not yet run | | |
| Mutants caught (general, control) | 26 of 30 and 14 of 20 | top 28 and 19, tile 30 and 19 | `signoff run --only mutants` | `f5592fc`, `8b8bb5c` |
| Coverage, lines and branches | 90% each | top 99.73% and 99.71%, tile 99.25% and 99.08% | `signoff run --only coverage` | `f5592fc`, `8b8bb5c` |

Surviving mutants that no port can show: top 7 (a write enable for register 12, which does not exist), top 19 (the
survivor macro's write clock inverted, which shows only if one address is read and written in one cycle, which the
traceback never does), top 100 (the tile's check of vector indices 12 to 15, which the loader refuses first) and
tile 103 (the intake gate held open, whose only effect is on ``load_error`` while ``load_ack`` is 0). The run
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

Closed: the reference model and its cases, the RTL of both levels at full size, the cases of the second review of
the plan (S1 to S6 in the design review, S6 with its timing check still to run), the testbench (every run passes at
both levels, and the mutant check passes), constraints for both modes at both levels, the flow through placement
at both levels, a top global route without overflow on ideal clocks, and the tile to GDS: detailed route with no
marker, fill, one ECO round, GDS and hand-off views (`make tile-handoff`).

Open: the tile's sign-off run ends SIGNOFF FAIL on three checks, each listed in `signoff/pending`: setup at SS (-9.7
ps after one ECO round), hold in the shift mode at FF (-9.9 ps on 19 intake registers), port-register skew (the
intake branch up to 74.8 ps after the mean, against 55.6 ps), 37 slow clock pins at TT, and 5 pins over the slew
limit (`runs/vcp_tile_signoff.rst`). The flow's second ECO round, with clock tree edits for the skew and the slow
clock pins, has not yet run to its end (`runs/vcp_tile_route.rst`, Second ECO round with clock tree edits). The top
routes globally without overflow and meets hold on its global routes (`runs/vcp_top_route.rst`); its detailed route
on those settings had not converged (278 markers after 16 passes, mostly on M2), so the top has no routed database,
GDS or sign-off run yet, and the flow now holds more back on M2 and M3 only, which a scratch route showed to clear
faster (not yet run as a stage). The skew and insertion limits across the hierarchy are not met on any measurement
so far: the routed tile's own insertion is 258 to 385 ps at SS. The project's own scripts for flat timing, skew and
insertion and idle power need the routed top; their rows in `signoff/pending` are estimates. The bench takes 42 to
53 s on a loaded machine, over the 40 s that the sign-off command advises. The design is not signed off.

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
make tile-views-grt  # interim tile views from its global route, for top runs ahead of the routed tile:
                   # make top-cts TOP_TILE_VIEWS=build/vcp_tile/views_grt
make signoff       # both levels to GDS, then signoff run at each level and the own scripts
make cases         # regenerate tests/cases from the reference model
```

Build results go to `build/`, which is never committed. Each stage reruns only when the content of its inputs
changes.
