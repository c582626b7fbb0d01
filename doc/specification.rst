Ascidian-VCP specification
==========================

Ascidian-VCP is a streaming vector coprocessor for Wi-Fi and Bluetooth baseband. Eight identical SIMD tiles form a
macro-pipeline. Each tile takes its input words from the top, runs a short vector program on them, and writes its
output words into its own stage FIFO at the top. A stage crossbar hands FIFO heads and the sample stream to the next
tiles and to the result stream. The block runs legacy 802.11 convolutional decoding (K = 7, rate 1/2, 64 states)
and complex channel filters at 900 MHz in ASAP7, at the slow corner (SS, 0.63 V, 100 C).

The stage pipeline, the queue-driven stall and the compare-then-select add-compare-select follow "A Programmable
Vector Coprocessor Architecture for Wireless Applications" (Lin, Baron, Lee, Mahlke and Mudge), sections 3 and 4.
Its floating-point unit and 64-wide vectors are not carried over. What you see at the ports and registers, and the
tile's instruction set, are given in the Ascidian-VCP interface document. This document gives the plan: how the
block is built, clocked, reset, powered, tested and laid out, and the sizes and margins behind those choices.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Tile
     - ``vcp_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - 28,000 each
   * - Top
     - ``vcp_top``
     - 
     - 17,000 own, plus 18 SRAM macros

The tile is hardened once and placed eight times. The top is counted without its tiles.

Operation
---------

You configure the block over the configuration ring: the stage crossbar selects, the decoder controls and, for each
tile, its program, loop registers and data registers. Each tile is held after reset, and a program starts at entry 0
when you clear the tile's hold bit. From then on the data flow needs no attention. A tile pops words from its input
queue, computes, and sends result words to its stage FIFO. When a FIFO fills up, every stage up to and including the
one that feeds it stalls, so no word is ever lost.

Throughput
~~~~~~~~~~

A tile issues one vector instruction per cycle. An add-compare-select (ACS) instruction updates ``LANES`` path
metrics, so a trellis step of 64 states takes ``ceil(64 / LANES)`` instructions. With 8 lanes that is 8 cycles a
step, and one decoded bit per step gives 900 / 8 = 112.5 Mbit/s. The traceback reads 128 decision words for each
block of 64 steps, which is a quarter of the 512 cycles that the ACS tile needs to write them, so it never limits
the rate.

The lane count is a parameter. A step's schedule takes two steps of 8 instructions each, which fill the 16-entry
instruction buffer exactly, and two register maps of 8 registers that overlap in 6, so 10 of the 12 registers. Only
8 lanes, or 9 with one lane masked, keep both within bounds. Below 8 the two-step loop outgrows the buffer and the
metrics outgrow the register file, and at 10 some instructions would need three reads. ``LANES`` is 8.

Tile pipeline
~~~~~~~~~~~~~

The pipeline has six stages: fetch, decode and register read, permute into the operand registers, two execute
stages and write-back. The 16x12 multiply takes both execute stages and the accumulate add closes in the second.
Every instruction writes back in the same stage, so the single write port never sees two writes in one cycle, and a
dependent instruction issues 5 cycles after the one that it depends on. The ACS is fixed to one cycle from the
operand registers to its result register: two 16-bit adds, a 16-bit subtract for the modulo compare, and a 2:1
select. That keeps the trellis recurrence at 8 cycles a step.

The 64 metrics cannot be updated in place with a fixed register map, because a new block of 8 states reads two old
blocks that later instructions of the same step still need. Two maps alternate from step to step, and the eight
ACS of a step produce the state blocks out of order, so each decision word carries its block index (``dec_index``).

Stage FIFOs, crossbar and stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FIFO ``i`` holds the output of tile ``i``: 64 words of 128 bits in two ``fakeregfile_64x64`` macros (low and high
half), a capture register at the tile's pins and a head register. A tile that is stalled keeps its valid outputs
high, so the capture register takes ``out_valid`` only in a cycle in which that tile was not stalled. An empty FIFO
passes a word from the capture register to the head register directly.

The stall is a prefix-OR of the registered full flags over the configured pipeline, registered once in a stall
register at each tile's pins. Each tile has a position (``STAGE_POS``), and tile ``k`` stalls when any FIFO at the
same or a later position is full. Ordering by position rather than by tile number lets the crossbar run the
pipeline through the tiles in any order: with a fixed order, a route from tile 3 back to tile 0 would let a full
FIFO 3 stall its own reader and deadlock. The positions change only while the streams are quiet, so the top keeps
the 8 x 8 comparison of positions in registers, and only an AND-OR of the full flags stands before each stall
register. The tile uses ``stall`` straight from its pin, for its pipeline
enables and for its root clock gate, because a second register would let the tile run one cycle too long, and a
register behind the closed gate would never see the release.

The FIFO holds 66 words: 64 in the macros, one on the macro's read port and one in the head register. The capture
register takes a valid word in a cycle in which its tile is not stalled, because the tile then moves on at the next
edge. The word count takes a word when it leaves the capture register, so that the tile's ``out_valid`` pin drives
only the capture register and its clock gate, and not the count and flag logic behind them. The full flag must
absorb every word that can still arrive after it is set. A word captured at edge ``n-1`` is counted at edge ``n``,
where the flag sets; the stall register follows at edge ``n+1``, so the capture register can take two more words,
at edges ``n`` and ``n+1``, and none after. The full flag therefore rises at 64 counted words.

The nine sources of the crossbar are the eight FIFO heads and the sample stream. Each source drives a 128-bit bus
along the spine, and each of the nine destinations (the eight tile inputs and the result stream) has its own 9:1
select and register beside its tile or port. A source moves a word when every destination that selects it can take
it. Tile inputs work against credits. A credit takes 6 cycles to go round: the pop with its registered
``in_credit``, the top's credit return register, the credit count, the destination register, the tile's arrival
register, and the queue write, after which the next pop sees the word. The input queue therefore holds 8 words and
the top starts with 8 credits per tile, so a tile that pops on every instruction still issues one a cycle.

Latency
~~~~~~~

A word from tile ``k`` reaches tile ``k+1``'s input queue through an empty FIFO in 4 cycles: tile output register,
capture register, head register, destination register, then the queue. The limit is 6, so there is room for one
more register on the longest broadcast bus if placement needs it.

Decoder
~~~~~~~

The decision words of the configured ACS tile are packed into one 64-bit word per step and written into two
``fakeregfile_128x64`` macros, used as a ring of four blocks of 64 steps. While block ``n`` is written, the
traceback reads block ``n-1`` from state 0 to converge and then block ``n-2`` to decode, one word per cycle, and
sends 64 decoded bits in order. The decoded words leave on the result stream through a 2:1 select beside the
crossbar's output port. That port keeps a skid word behind its output register, and a decoded word waiting
there is dropped when ``DEC_CTRL`` bit 3 or bit 4 falls, so that only a word already offered at the port still
leaves. Decoded bits bypass every FIFO, so the survivor ring has a full flag of its own. It is set
when the writer would enter a block that the traceback has not released, with margin for the decision words in
flight, and it joins the stall prefix-OR at the ACS tile's stage.

At the last step of a frame the traceback starts from state 0, where the tail bits end the trellis, decodes the
frame's blocks that are not yet sent without a convergence pass, and pads the last word with zeros. Those are the
partial last block and the one before it, or the partial block alone for a frame of 64 steps or fewer, so a short
frame such as the 24-step SIGNAL field gives one word and never a block of an earlier frame. Within a frame,
nothing is sent for the first two blocks until the third has started or the frame has ended.

Each frame must start from state 0. The tile has no other way to learn where a frame starts, so the top marks it.
It counts the words that it delivers to the ACS tile, one per trellis step, and sets bit 64 of the first word of
each frame. An ACS whose branch-metric word carries that bit takes fixed start metrics in place of its operands:
0 for the two states that state 0 reaches and 0x1000 for every other predecessor. The choice is made in the permute
stage, ahead of the operand registers, so the one-cycle ACS path does not grow. The penalty of 0x1000 stands for
the unreachable states. It must stay well above the branch metrics of a few steps, which are a few hundred at the
workload's scaling, and keep the spread of the metrics far below 2^15, where the modulo compare would fail. The case
generator checks that spread for every decoding case.

Configuration ring and loader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. A request crosses into ``core_clk`` by a toggle handshake with held data, and
the answer comes back the same way. The two toggles cross through two-flop synchronizers, and so does a four-phase
reset handshake in each direction: each domain holds a flag for its own reset until the other side acknowledges
that its half of the toggle handshake is idle. Without that, a core reset shorter than two ``ring_clk`` cycles
could clear the core's toggles while the ring side still held a request, and the core would carry out the old
write again after its reset. The loader
writes tile instruction buffers and registers and the top registers over a narrow load bus. The loader writes a tile
only while that tile is held and drained. The hold bit stops issue, lets the pipeline drain and keeps the tile's
root clock gate open. An instruction entry is collected in a staging register and committed in one cycle, so the
sequencer never reads a half-written entry.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 30 ps, 10 ps
     - Everything except the ring node
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 30 ps, 10 ps
     - Ring node

There are two modes. In ``func`` both clocks run at speed with ``scan_en`` and ``test_mode`` at 0. In ``shift``
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Capture is not a signed-off mode.

Clock tree
~~~~~~~~~~

The top's core clock tree starts from a root buffer at the spine centre and is a balanced trunk to the four
columns, then to each column's two tile pins. The trunk reaches the tile pins a whole tile insertion before the
tiles' registers, so the top's own registers, its clock gates and the SRAM clock pins hang on separate branches
from the root, each led by a delay chain that brings its mean arrival to that of the tiles' registers (the SRAMs
50 ps earlier). The tile's tree starts at its pin, passes the
root clock gate and is balanced to about 4,900 flops. The limits are 100 ps of skew and 600 ps of insertion across
the hierarchy at every corner. The plan is about 250 ps to a tile pin and 250 ps inside the tile, and the top's own
registers are balanced to the tile registers' total of about 500 ps. The tile's first clock tree inserts 317 to
381 ps at SS, because the register-file element gates form the deepest branch, so that share must come down for
the 600 ps limit to hold.

The stall register therefore launches at the full insertion of about 500 ps, and the tile's root gate captures at
about 250 ps, inside the tile's tree. That path has 1111 - 250 - 30 (uncertainty) - 40 (gate setup) = about 790 ps
for the register's clock-to-output, the wire along the spine and the gate enable. This is the tightest budget of
the design, and the reason why ``stall`` enters the tile without a register.

Every port budget counts from the mean clock arrival at the registers, not from the clock pin, so the insertion
does not eat into it. A port register must therefore be clocked near that mean. The top's port registers
(``in_ready``, ``out_valid``, ``out_data`` and the stream inputs) stand beside their pins on the west and east edges
and hang on the top's register branch, balanced to the mean within the 100 ps skew limit. A port register clocked
late by the skew limit would leave ``in_ready`` 1111 - 500 - 30 - 100 = 481 ps for its clock-to-output, buffer and
wire, against about 60 ps that they take.

The macros' clock pins are scheduled about 50 ps ahead of the registers that write them, so that their 50 ps input
hold needs few buffers. The clock gates are the kit's ICG cells behind the ``vcp_clock_gate`` wrapper, with the
test enable on ``scan_en``.

Resets
------

Each domain has its own reset port, ``core_rst_n`` and ``ring_rst_n``. Each is synchronized by a two-flop reset
synchronizer behind the ``vcp_reset_sync`` wrapper and then acts synchronously, because no ASAP7 scan flop has an
asynchronous reset. In ``test_mode`` the synchronizer is bypassed so that a tester controls the reset from the
port. The top forwards the synchronized core reset to each tile through one register per column.

A reset of one domain alone has these effects. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core alone
     - ``in_ready`` and ``out_valid`` are 0 from the first edge at which the synchronized reset is seen until it is
       released. FIFOs, queues, credits, the stall and the survivor ring are emptied, and every configuration register
       returns to its reset value. The synchronized reset opens every clock gate, and the tile's reset register is
       on the ungated clock, so idle and stalled tiles are reset too. The ring domain keeps running: the ring node
       answers a new write or read with status RESET. A request already outstanding ends as the interface's
       Configuration ring section states.
   * - Ring alone
     - ``ring_out_valid`` is 0 and ring bytes are ignored. The core domain keeps streaming. The core side of the
       handshake returns to idle, so no configuration write reaches the core. A request that the core has not
       finished may or may not take effect, and its answer is lost.

Each domain's reset also reaches the other domain, as a flag that stays set until the other side has answered.
While either flag is set, both sides of the handshake return to idle and the core takes no request, so a reset of
one side, however short, can never make the other see a toggle that was not sent.

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle at 58% utilization, with every signal pin on its long north edge on M3 and M5, grouped
by interface in data-flow order. It routes on M1 to M5. Its grid has M1 and M2 rails and vertical M5 straps, which
are its supply pins.

The outline is set from synthesis, counted with scan flops, at 58% utilization and 2:1. The first estimate was
3,900 um2 of cells after the scan swap, or about 116 by 58 um. Synthesis of the tile with its 8-entry input queue
gives 4,608 um2 of cells with 5,457 flops, and the swap to SDFH adds 398 um2, so the die is 133.92 by 66.96 um
(core 132.79 by 65.34 um, 57.7% with scan).

Top
~~~

The top is a rectangle of 567.27 by 187.11 um. Tiles stand in four columns of two. Column ``c`` holds tile ``2c`` in
the lower row in R0 and tile ``2c+1`` in the upper row mirrored (MX), so every tile's pins face the central spine and
the pipeline runs west to east. The width is 4 x 133.9 um of tiles, 3 x 8 um of channels and a few microns of
margin. The height is 2 x 67.0 um of tiles, a spine of 51.6 um (191 rows) and margin.

In the spine segment of column ``c`` stand the four FIFO macros of tiles ``2c`` and ``2c+1``, upright (28 um tall)
in R0 or MY so that their west-edge pins face their FIFO logic, with the capture, head and destination registers of
those tiles beside them. In columns 0 and 3 each pair stands beside its tile's output pins. In columns 1 and 2 the
pairs stand at the outer end of the column, so that no macro lies within about 70 um of the centre channel. The
two survivor macros stand in the segment of column 3, near the output stream. The ring node, loader and clock root
stand at the spine centre. The channels between tiles are 8 um wide and plain (a placement blockage, routing only).

The spine carries every crossbar bus along the die, and the crossbar's horizontal traffic sets its height and the
macro positions. Wherever the 9:1 selects stand, about nine 128-bit buses cross the middle of the spine, and the
placer gathers the selects there. A macro pair blocks M1 to M4 over 28 um of the spine's height. With the first
plan's 46 um spine and the FIFO 3 pair beside the centre channel, 1,520 to 1,720 nets crossed that pair, against
about 1,300 horizontal tracks in the spine. Global routing of that placement with ideal clocks left an overflow
of 3,573 (3,226 of it at that pair) after 5 congestion iterations and had not cleared it after 18 extra
iterations. With the inner pairs moved outward and 20 more rows, which add about 280 tracks at every cut, the
overflow was 205 after 5 iterations and 0 after 18 extra iterations.

Samples enter on the west edge at the spine and results leave on the east edge. The ring pins are on the north edge
over the centre channel, and the clock, reset and test pins on the south edge over the centre channel. The top
routes signals on M1 to M7, but over the tiles on M6 and M7 only, and carries power on M8 and M9.

Power
-----

The supply is one VDD and one VSS. The top has an M8 and M9 mesh, stacked down to the tiles' M5 straps and to the
macros' pins. The parent grid is modeled as bump pairs on a 50 um pitch, and the power sources for static analysis
are those bump sites on the M9 straps. The static IR budget of 3% is shared out as 1.0% inside the tile and 2.0% at
the top, because the drops of the two levels add. For IR analysis each ``fakeregfile_64x64`` draws 1.5 mW and each
``fakeregfile_128x64`` 2 mW, 28 mW for the 18 macros.

The bump map (implemented in the top's grid stage): in each 50 um cell a VDD and a VSS bump 25 um apart, in rows
50 um apart at y = 17, 67, 117 and 167 um, the pair's order swapped from row to row, 44 bumps a net, each with a
16 um pad. The top's supply pins are the M9 straps of each net under the pads, so sign-off feeds each net at its
bump sites alone. The sign-off tool counts each register file at its Liberty's power on the workload plus the
figure above (6.47 mW for a ``fakeregfile_64x64``, 6.97 mW for a ``fakeregfile_128x64``), more than the figure
above; the grid is sized for the tool's figure.

A tile that has nothing to do closes its root clock gate: when its pipeline is empty and its next instruction waits
on an empty input queue, or when it has halted. The write side of the input queue and the load logic sit on a
separate gated branch that opens on an arrival, a load beat or reset, so a sleeping tile still takes data and wakes.
The queue's read pointer and credit return are on the pipeline's branch, so a pop and its credit happen exactly when
the instruction takes the word. The target for standard-cell idle power is at most 15% of full load.

At the top, the registers that only move on a request sit behind clock gates of their own: each tile's load port
and decision capture, the loader, the configuration registers and the decoder. Every gate opens during reset, so a
synchronous reset still reaches its registers. On the placed design with ideal 50 ps clocks the idle power was
7.5% of load before these gates, nearly all of it in 1,212 top registers on the free-running clock, and the clock
tree's always-on buffers were estimated to add about 3 mW, which would have taken the ratio to about 16%. The gates
take about 840 of those registers off the free-running clock. What still runs in idle is the clock tree down to the
gates, the FIFO pointers, credits and stall, and the ring node.

Test
----

Every flop is a scan flop. The flow swaps flops for SDFH cells after floorplan and stitches chains by placement
after global placement. SDFH has only QN, so the chains invert. The tile has 2 chains of about 2,470 flops. The top
joins each tile chain to the top's own flops on the way, so it has 16 core chains and 1 ring chain. No chain crosses
a clock, so no lockup latch is needed. In ``test_mode`` the reset synchronizers are bypassed.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Trellis step
     - 8 cycles
     - 64 states over 8 lanes
   * - Decoded rate
     - 112.5 Mbit/s
     - 900 MHz / 8
   * - FIFO full threshold
     - 64 of 66 words
     - 2 words in flight when the stall acts
   * - Tile input queue
     - 8 words, 8 credits
     - credit loop of 6 cycles
   * - Tile to next tile
     - 4 cycles
     - limit 6
   * - Stall to root gate
     - about 790 ps
     - 1111 - 250 - 30 - 40 ps
   * - Tile outline
     - 133.92 x 66.96 um
     - 5,006 um2 at 58%, 2:1
   * - Top outline
     - 567.27 x 187.11 um
     - 4 columns, 2 rows, 51.6 um spine
   * - IR drop
     - 1.0% tile, 2.0% top
     - 3% shared by the levels
