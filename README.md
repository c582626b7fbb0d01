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
| Trellis step | at most 8 cycles | 8 cycles | bench `test=workload` in the top's sign-off run | `1db6b9e` |
| Decoded throughput | at least 112 Mbit/s | 112.51 Mbit/s | bench `test=workload` in the top's sign-off run | `1db6b9e` |
| Tile cells at synthesis | planned 28,000 (ceiling 56,000) | 33,152 | `make tile-synth` | `b19a5ff` |
| Top cells at synthesis | planned 17,000 (ceiling 34,000) | 22,934 (20,721 without buffers and ties; 5,040 registers) | `size` in the top's sign-off run | `1db6b9e` |
| Tile setup at SS, placed | WNS no worse than -56 ps | +0.69 ps (5,378 um2, 62% of the core) | `make tile-place`, `runs/vcp_tile_route.rst` | `b19a5ff` |
| Tile setup and hold after the clock tree | no negative slack | setup +3.07 ps, hold +3.56 ps (placement parasitics) | `runs/vcp_tile_route.rst`, `runs/vcp_tile_cts.rst` | `b19a5ff` |
| Tile setup and hold at global route | no negative slack | after repair setup -1.54 ps, hold +4.59 ps (before repair -71.77 / -13.59 ps) | `runs/vcp_tile_route.rst` | `b19a5ff` |
| Tile detailed route | no marker | 0 markers after 9 passes (1 h 52 min on 12 threads) | `make tile-route`, `runs/vcp_tile_route.rst` | `b19a5ff` |
| Tile setup and hold, routed, extracted | no negative slack | before the ECO setup +13.79 ps, hold +2.91 ps, 6 slew or capacitance misses; after it setup +5.08 ps, hold +2.76 ps in both modes, no slew miss | `make tile-handoff`, `runs/vcp_tile_route.rst` | `ab6dfdf` |
| core_clk insertion inside the tile | plan 250 ps | 198.0 to 258.3 ps at SS at the tile's clock pins in the top (hand-off views); 257 to 299 ps at SS at the tree stage, mean 273 ps | `make top-cts`, `runs/vcp_top_cts.rst`; `runs/vcp_tile_cts.rst` | `76ab34b`; `306d022` |
| Tile sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks (setup +5.08 ps, hold +2.76 ps, static drop 0.13% on VDD and 0.12% on VSS, 1.204 mW) | `signoff run signoff/vcp_tile.toml --record`, `runs/vcp_tile_signoff.rst` | `ab6dfdf` |
| Tile scan shift, routed | every chain | 2 chains shift (2,729 and 2,728 cycles) | `make scan-shift-tile` | `ab6dfdf` |
| Top setup at SS, placed | WNS no worse than -56 ps | +35.0 ps after repair (ideal clocks) | `make top-gds`, `runs/vcp_top_route.rst` | `76ab34b` |
| Top setup and hold at global route | no negative slack | before repair setup -90.4 ps, hold -72.8 ps at FF; after repair setup +3.1 ps, hold +5.0 ps at SS and +4.8 ps at FF | `make top-gds`, `runs/vcp_top_route.rst` | `76ab34b` |
| Top detailed route | no marker | 0 violations after 13 passes (42 min on 8 threads); each ECO round's route 0 violations (the ninth round's last attempt routed the whole die again from the guides, 39 min on 12 threads) | `make top-gds`, `runs/vcp_top_route.rst` | `76ab34b`; `1db6b9e` |
| Top setup and hold, routed, extracted | no negative slack | before the ECO rounds setup -124.0 ps, hold -25.8 ps, 189 slew or capacitance misses; after the twelve rounds setup +7.65 ps, hold +2.72 ps in both modes, no slew miss | `make top-gds`, `runs/vcp_top_route.rst` | `1db6b9e` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, and lvs is open on its 'tool:' well row alone; setup +7.65 ps, hold +2.72 ps, port skew 50.1 ps at SS (limit 55.6 ps), clock-pin slew 46.2 ps at TT, 130.7 mW at TT on the workload | `signoff run signoff/vcp_top.toml --record`, `runs/vcp_top_signoff.rst` | `1db6b9e` |
| Setup at SS, hold at SS and FF, routed, flat across the hierarchy | no negative slack | setup +5.1 ps at SS; hold +5.2 ps at SS, +5.5 ps at TT, +2.7 ps at FF, in both modes | `make own-checks`, `runs/vcp_top_signoff.rst` | `1db6b9e` |
| core_clk skew, insertion across the hierarchy | 100 ps, 600 ps | skew 96.9 ps and insertion 598.1 ps at SS (86.6 and 88.8 ps of skew at TT and FF), from a stage 0 register file's read clock at 501.2 ps to `stage[2].u_load_port.tile_load_write` at 598.1 ps | `make own-checks` (clock tree), `runs/vcp_top_signoff.rst` | `1db6b9e` |
| SLVT share | at most 32% a level | tile 6.29% of 38,895 cells, top 1.24% (440 of 35,473) | `make own-checks` (VT share) | `1db6b9e` |
| Idle over full-load power | at most 15% | 12.43% (idle 4.40 mW over load 35.37 mW of standard cells, routed netlists and extracted parasitics at TT, propagated clocks) | `make own-checks` (power ratio), `runs/vcp_top_signoff.rst` | `1db6b9e` |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.13% on VDD and 0.12% on VSS; top 1.84% on VDD (12.9 mV) and 1.50% on VSS | tile and top sign-off runs | `ab6dfdf`; `1db6b9e` |
| Top scan shift | every chain | SCAN SHIFT PASS: 17 chains shift through the final top and the routed tile (3,035 to 3,038 cycles through the tiles, 107 on the ring chain) | `make scan-shift-top`, `runs/vcp_top_signoff.rst` | `1db6b9e` |
| Mutants caught (general, control) | 26 of 30 and 14 of 20 | top 28 and 19, tile 29 and 19 | `signoff run`, `mutants` | `1db6b9e` (top), `ab6dfdf` (tile) |
| Coverage, lines and branches | 90% each | top 99.73% and 99.71%, tile 99.26% and 99.10% | `signoff run`, `coverage` | `1db6b9e` (top), `ab6dfdf` (tile) |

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
test. RTL changes after freeze, each with its reason:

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

Both levels are laid out on the RTL of `b19a5ff`. The tile has 33,152 cells at synthesis and a 133.92 x 66.96 um
outline; the top is 567.27 x 187.11 um (the core is the whole die), with 35,473 placed standard cells beside 8 tiles
and 18 register-file macros (76.3% of the die). Every figure of the table above is from this build.

The tile is signed off: `make tile-handoff` at `ab6dfdf`, then `signoff run signoff/vcp_tile.toml --record`,
SIGNOFF PASS with 27 checks (`runs/vcp_tile_signoff.rst`). Its first ECO round splits three clock leaves
(`flow/tile/eco_clock.tcl`); its second repairs hold by threshold swaps, with no cell moved and no wire changed
(`flow/common/eco_vt_hold.tcl`).

The top is placed and routed on the tile's hand-off views, which its ECO rounds, stream and sign-off read too; with
interim views its first ECO round stops unless their LEF equals the hand-off LEF. `make top-gds` at `1db6b9e` routes
it clean (0 violations after 13 passes) and runs twelve ECO rounds on the routed database (`runs/vcp_top_route.rst`):

- three routed rounds of repairs, clock leaf splits and load buffers, then threshold swaps for setup;
- a routed round that mends what sign-off found (clock drivers far from their sinks, a trim ahead of a late clock
  gate, repeaters on four long nets, three clock buffers at the open end of a rail, `flow/top/eco_late.tcl`), then
  threshold swaps for hold, setup and slew;
- a routed round for core_clk skew across the hierarchy (`flow/top/eco_skew.tcl`): a delay chain for the ten
  register files that the tree builder's split of the SRAM branch left without one, buffers behind the east column
  buffers of the tile trunk, trims out of late top registers' clock paths and ahead of early leaves, and more hold
  margin at the registers behind the tile outputs;
- a routed round of repeaters for the load pins that its full re-route left over the slew limit
  (`flow/top/eco_repeaters.tcl`), threshold swaps in the SRAM clock chains (`flow/top/eco_sram_vt.tcl`) and
  threshold swaps for hold.

`signoff run signoff/vcp_top.toml --record` on its GDS passes 28 checks; lvs is open on its well item alone, a
'tool:' row (below). The project's own scripts pass on it: flat timing, skew and insertion across the hierarchy,
SLVT share, idle over load power, scan shift and the four-state check. Until the lvs row closes, the top is not
signed off.

Every ECO script in the tree is a stage of the present flow: none is left over from the earlier layouts.

Open:

- The top's LVS well item counts the tiles' own n-wells (968, 8 times 121) as reaching no tap, while it traces the
  tile to its pins only and the tile's own run passes wells. It stands as a 'tool:' row in `signoff/pending`, with the
  tile's own wells item in its place.
- The skew across the hierarchy passes with little room: 96.9 ps against 100 ps and 598.1 ps of insertion against
  600 ps at SS. The latest sinks are the west tiles' registers, whose trunk arm runs round the SRAM band, and the
  stage 2 load port; the earliest are the stage 0 to 3 register files. Any later route that moves these clock wires
  must be followed by `make own-checks`.
- The tree stage (`flow/top/cts.tcl`) still lets the tree builder split the SRAM branch's first buffer; the ninth
  ECO round mends the result by rule, so a rebuilt top gets the same chain.
- The tile's timing views carry no OCV derate, and OpenSTA applies none to them, so sign-off reads hold into the
  registers behind the tile outputs about 5% of the tile's clock-to-output arc better than flat timing does. The
  ninth ECO round repairs those registers with 15 ps more hold uncertainty; flat timing (`make own-checks`) is the
  check that covers it.
- The ninth round's route attempts 2 and 3 left two shorts to the supplies at the stage 4 register file's write-data
  pins, and attempt 4 routed the whole die again, which moved other wires, clock wires too.
- The tile's hold margin (2.76 ps at FF) is under the 4 to 6 ps by which flat timing read hold inside a block worse
  on earlier builds; on this build flat timing reads no hold miss inside a tile.
- The first route attempt of every routed ECO round but the tenth stops on DRT-1231 at the scan enable of
  `tile_in_data[446]` (a pin without access on a net that the round did not touch), whose cause is not known; the
  next attempt frees the nets around that pin (`flow/common/eco_route.tcl`). Every ECO route attempt revisits
  the whole die and moves wires that the round did not change, clock wires too.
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
