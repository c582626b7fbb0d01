Ascidian-VCP interface
======================

This document gives every port and register of Ascidian-VCP as seen from outside, and the instruction set of its
tiles. You can write a program, drive the streams and verify the block from it. The plan behind these rules is in
the Ascidian-VCP specification, and the top-level ports of the partition are fixed by the architecture.

Numbers are decimal unless they start with 0x. Bit 0 is the least significant bit. A vector element is a 16-bit
two's complement value. The parameter ``LANES`` (``L`` below) gives the lanes per tile. It is 8 in this design, and
the rules below are written so that 9 also works.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low, synchronized inside
   * - ``in_data``
     - in
     - 128
     - core_clk
     - Sample stream in, element ``k`` in bits ``16k+15:16k``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - core_clk
     - Sample stream handshake
   * - ``out_data``
     - out
     - 128
     - core_clk
     - Result stream out
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - core_clk
     - Result stream handshake
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low, synchronized inside
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - Ring bytes from the previous node, and the frame strobe
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - Ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - Scan chains. Bits 0 to 15 are core chains (``2t`` and ``2t+1`` pass through tile ``t``), bit 16 is the
       ring chain

Both streams use the usual valid and ready rule. A word moves at a rising edge of ``core_clk`` at which valid and
ready are both 1. ``out_valid`` stays 1 and ``out_data`` stays unchanged until the word has moved. ``in_ready``,
``out_valid`` and ``out_data`` come straight from registers, and ``in_valid``, ``in_data`` and ``out_ready`` go
straight into registers, so you can budget the external paths against a full cycle less the port delays.

Resets
------

Each domain has its own reset. A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted and until the synchronizer releases it
     - Afterwards
   * - ``core_rst_n`` low
     - ``in_ready`` and ``out_valid`` are 0. Every stage FIFO, input queue, credit count, stall and the survivor
       ring are emptied. Every tile is held, and every tile clock gate is open so that idle and stalled tiles are
       reset too. The ring node answers a write or read with status RESET. A request already outstanding ends as the
       Configuration ring section states.
     - Every top and tile configuration register holds its reset value. Instruction buffers, vector registers and
       accumulators keep no defined contents, so you must load the programs and data again.
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` is 0 and ring bytes are ignored. No configuration write reaches the core. A request that
       the core has not finished may or may not take effect, and its answer is lost.
     - The node is idle and the last answer reads as NONE. The core domain is not disturbed.

A reset acts from the third rising edge of its clock after the port falls, because of the synchronizer, so keep
``core_rst_n`` low for at least 4 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The
first rising edge after the synchronizer releases a reset is a normal cycle: a ring byte or a stream word
offered in that cycle is taken by the usual rules. The core synchronizer takes two ``core_clk`` edges and the tiles
see the released reset two edges after that, which is why ``in_ready`` rises a few cycles after ``core_rst_n``.

In ``test_mode`` both synchronizers are bypassed, so that a tester controls the resets from the ports.

After power-up, assert both resets before the first configuration request. They need not overlap.

Configuration ring
------------------

The ring is an 8-bit daisy chain with a frame strobe. Ascidian-VCP is one node on it, with node number 0x01. Every
byte that enters is sent on one ``ring_clk`` cycle later, changed only where this section says.

A packet is six bytes with ``ring_in_valid`` high in consecutive cycles. The first byte with the strobe high after a
cycle with it low starts a packet, and so does the seventh of an unbroken run, so packets may follow each other with
no gap. A cycle with the strobe low inside a packet ends it early. A short packet starts no request, and its bytes that
passed before the cut keep their changes.

.. list-table::
   :header-rows: 1

   * - Byte
     - From the master
     - Sent on by this node, when byte 0 is 0x01
   * - 0
     - Node number
     - Unchanged
   * - 1
     - Command: bits 1:0 give the operation, bits 7:2 are 0
     - Bits 7:4 give the status, bits 1:0 the operation, bits 3:2 are 0
   * - 2, 3
     - Address bits 15:8, 7:0
     - Unchanged for WRITE and READ. For POLL, the address of the last request (0 while the status is NONE)
   * - 4, 5
     - Data bits 15:8, 7:0 (WRITE)
     - Unchanged for WRITE and READ. For POLL, the read data of the last request (0 after a write, while it is
       pending, and after an ERROR)

Packets for other nodes are sent on unchanged.

.. list-table::
   :header-rows: 1

   * - Operation
     - Code
     - Action
   * - POLL
     - 0
     - Reports the state of the last request
   * - WRITE
     - 1
     - Starts a register write, if no request is outstanding
   * - READ
     - 2
     - Starts a register read, if no request is outstanding
   * - reserved
     - 3
     - None, status INVALID

.. list-table::
   :header-rows: 1

   * - Status
     - Code
     - Meaning
   * - NONE
     - 0x0
     - POLL: no request has been started since the ring domain reset
   * - ACCEPTED
     - 0x1
     - WRITE or READ: the request is started when byte 5 arrives, or after a ring reset once the core side
       is idle again (it reads PENDING until then)
   * - BUSY
     - 0x2
     - WRITE or READ: refused, an earlier request is outstanding
   * - RESET
     - 0x3
     - WRITE or READ: refused, the core domain is in reset
   * - PENDING
     - 0x4
     - POLL: the last request is outstanding
   * - DONE
     - 0x5
     - POLL: the last request completed
   * - ERROR
     - 0x6
     - POLL: the last request was refused by its target, or ended by a core reset
   * - INVALID
     - 0x7
     - Reserved operation

The status is decided when byte 1 passes, and bytes 2 to 5 of a POLL report that request in that state. A packet
cut short after an ACCEPTED status leaves the node free again. When the core domain is in reset, RESET is
answered ahead of BUSY.

Each domain holds a record of its own reset until the other domain has answered it, so a reset of any length
that its synchronizer takes is seen on both sides. After a core reset the core takes no request until the node has
returned its side of the handshake to idle, and the node answers RESET until then, which is a few ``ring_clk``
cycles after the core reset is released. After a ring reset the core likewise returns its side to idle before the
node starts a new request. A request outstanding when the core reset starts ends with ERROR, unless the core
carried it out before the reset acted, when it ends with DONE or ERROR. It is never carried out after the reset.
One that reaches the core only after both sides are idle again completes
normally. Only one request can be outstanding, so a master writes, then polls until it
reads DONE or ERROR. A request takes a few ``ring_clk`` cycles to cross into the core domain and back, plus the
target's own time (four ``core_clk`` cycles for a tile register).

Address map
-----------

The loader carries each request to a top register or to a tile. Addresses that are not listed answer ERROR. A
write to a read-only register and a read of a write-only one answer ERROR too, and their read data is 0. Register
bits outside the listed fields read as 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 + d, d = 0..8
     - ``XBAR_SEL[d]``
     - RW
     - 0xF
     - Bits 3:0: source of destination ``d``. Destinations 0 to 7 are the tile inputs, 8 is the result stream.
       Sources 0 to 7 are the heads of stage FIFOs 0 to 7, 8 is the sample stream, 9 to 15 select nothing.
   * - 0x0010
     - ``DEC_CTRL``
     - RW
     - 0
     - Bits 2:0: the add-compare-select tile. Bit 3: decoder enable. Bit 4: the result stream carries decoded bits
       in place of crossbar source ``XBAR_SEL[8]``.
   * - 0x0011
     - ``FRAME_STEPS``
     - RW
     - 0
     - Frame length in trellis steps, 1 to 65535. 0 means that the frame never ends. Write it only while the
       streams are quiet.
   * - 0x0018 + t, t = 0..7
     - ``STAGE_POS[t]``
     - RW
     - t
     - Bits 2:0: position of tile ``t`` in the configured pipeline, used by the stall
   * - 0x0012
     - ``TOP_STATUS``
     - RO
     - 
     - Bits 7:0: full flags of the stage FIFOs (set from 64 of 66 words). Bit 8: survivor ring full. Bit 9: some stage is stalled.

Tile registers
~~~~~~~~~~~~~~

Tile ``t`` answers at 0x1000 + 0x200 t + ``a``, with ``a`` from the table. A tile takes writes other than
``CTRL`` only while it is held and drained (``STATUS`` bits 0 and 1), and answers ERROR otherwise, with no effect.
``CTRL`` and ``STATUS`` can be read at any time, the others only while held and drained.

.. list-table::
   :header-rows: 1

   * - ``a``
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 1
     - Bit 0: hold. Setting it stops issue after the current instruction, lets the pipeline drain and keeps the
       clock on. Clearing it starts the program at entry 0 with the loop count reloaded. Instructions issued
       before the hold complete, also across a release, and count in the issue distances of the restarted program.
   * - 0x001
     - ``STATUS``
     - RO
     -
     - Bit 0: held. Bit 1: drained (no instruction in flight, ``out_valid`` and ``dec_valid`` at 0). Bit 2: halted
       (a HALT has issued since the last release; the hold clears it). Bit 3: waiting on an empty input queue
       (0 while held). Bits 7:4: program counter, the entry that issues next (after a HALT, the entry that would
       follow it; 0 while held). Bits 11:8: input queue occupancy (0 to 8).
   * - 0x002
     - ``LOOP_START``
     - RW
     - 0
     - Bits 3:0: first entry of the loop body
   * - 0x003
     - ``LOOP_END``
     - RW
     - 0
     - Bits 3:0: last entry of the loop body
   * - 0x004
     - ``LOOP_COUNT``
     - RW
     - 0
     - Bits 15:0: passes of the loop body, 0 for no end
   * - 0x005
     - ``MASK``
     - RW
     - all 1
     - Bits ``L-1``:0: lane mask
   * - 0x008, 0x009, 0x00A
     - ``STAGE0`` to ``STAGE2``
     - RW
     - 0
     - Instruction staging register, bits 15:0, 31:16 and 43:32
   * - 0x010 + e
     - ``COMMIT[e]``
     - WO
     -
     - A write copies the staging register into instruction entry ``e`` (0 to 15), in one cycle. The data is ignored.
   * - 0x100 + 16 r + l
     - ``VREG[r][l]``
     - RW
     -
     - Element ``l`` (0 to ``L-1``) of vector register ``r`` (0 to 11)

Tile instruction set
--------------------

A tile issues at most one instruction per cycle, in order, from its 16-entry instruction buffer. It has 12 vector
registers ``v0`` to ``v11`` of ``L`` elements, one 32-bit accumulator per lane, a lane mask of ``L`` bits, a
branch-metric word of four elements, an 8-entry input queue and an output port.

Instruction word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 43:39
     - ``op``
     - Operation
   * - 38
     - ``pop``
     - Take the head of the input queue
   * - 37
     - ``send``
     - Send the result vector on the tile output
   * - 36:33
     - ``rd``
     - Destination register. 12 to 15 write nothing.
   * - 32:29
     - ``ra``
     - Source register A. 12 to 15 read zero.
   * - 28:25
     - ``rb``
     - Source register B. 12 to 15 read zero.
   * - 24:22
     - ``pa``
     - Permute on A
   * - 21:19
     - ``pb``
     - Permute on B
   * - 18:16
     - ``index``
     - Lane for the broadcast permute, block index of an add-compare-select
   * - 15:0
     - ``imm``
     - Immediate

Operands
~~~~~~~~

Operand A is ``v[ra]`` after permute ``pa``. Operand B is ``v[rb]`` after permute ``pb``, except that an
instruction other than ACS with ``pop`` set takes the input queue's head word in place of ``v[rb]``. Lane ``l`` of
a 128-bit word is element ``l`` (lanes 8 and above read 0 from a word).

.. list-table::
   :header-rows: 1

   * - Code
     - Permute
     - Lane ``i`` of the result, from source ``x``
   * - 0
     - PASS
     - ``x[i]``
   * - 1
     - DUPLO
     - ``x[i >> 1]``
   * - 2
     - DUPHI
     - ``x[(L >> 1) + (i >> 1)]``
   * - 3
     - EVEN
     - ``x[2i]`` for ``i < H``, else ``x[2(i - H) + 1]``, with ``H = (L + 1) >> 1``
   * - 4
     - INTERLEAVE
     - ``x[i >> 1]`` for even ``i``, else ``x[H + (i >> 1)]``
   * - 5
     - ROTUP
     - ``x[(i - 1) mod L]``
   * - 6
     - BCAST
     - ``x[index mod L]``
   * - 7
     - ROTDN
     - ``x[(i + 1) mod L]``

Operations
~~~~~~~~~~

The result vector ``R`` of an instruction is written to ``rd`` and, with ``send``, sent on the tile output. Sums
and differences wrap modulo 2^16. Lanes that an operation does not write carry 0 in ``R``.

.. list-table::
   :header-rows: 1

   * - ``op``
     - Name
     - Action per lane ``l``
   * - 0x00
     - NOP
     - ``R = A``, no register write
   * - 0x01
     - MOV
     - ``R = A``
   * - 0x02
     - ADD
     - ``R = A + B``
   * - 0x03
     - SUB
     - ``R = A - B``
   * - 0x04, 0x05, 0x06
     - AND, OR, XOR
     - ``R = A & B``, ``A | B``, ``A ^ B``
   * - 0x07
     - SHL
     - ``R = A << imm[3:0]``
   * - 0x08
     - SRA
     - ``R = A >>> imm[3:0]`` (arithmetic)
   * - 0x09
     - MOVI
     - ``R = imm``
   * - 0x0A
     - CMPLT
     - ``mask[l] = A < B`` (signed), ``R = A``, no register write
   * - 0x0B
     - CMPEQ
     - ``mask[l] = A == B``, ``R = A``, no register write
   * - 0x0C
     - CMOV
     - Where ``mask[l]``: ``R = A``, written. Elsewhere nothing is written.
   * - 0x0D
     - SETMASK
     - ``mask = imm[L-1:0]``, ``R = A``, no register write
   * - 0x10
     - MUL
     - ``acc = A * B[11:0]``, ``R = round(acc)``
   * - 0x11
     - MAC
     - ``acc = acc + A * B[11:0]``, ``R = round(acc)``
   * - 0x12
     - ACS
     - Add-compare-select, below
   * - 0x1F
     - HALT
     - Stops issue, no register write
   * - others
     - 
     - As NOP

The multiplier takes all 16 bits of A and the low 12 bits of B, both signed, and the 28-bit product is sign
extended into the 32-bit accumulator, which wraps modulo 2^32. ``round(acc)`` uses the shift ``s = imm[3:0]``: it
adds 2^(s-1) when ``s`` is above 0, shifts right arithmetically by ``s``, and saturates the result to the range
-32768 to 32767. The rounding add is done at full precision, so it never wraps.

ACS works on lanes whose mask bit is set, and leaves the other lanes of ``rd`` unchanged with a decision bit of 0.
With ``lab = imm[2l+1:2l]`` (0 for lanes 8 and above), ``s0 = A + bm[lab]`` and ``s1 = B + bm[lab ^ 3]``. The
decision bit is 1 when ``s1 - s0``, taken as a signed 16-bit value, is negative, and ``R`` is ``s1`` where the
decision is 1 and ``s0`` otherwise. A tie keeps ``s0``. The instruction drives ``dec_bits`` with the decisions and
``dec_index`` with ``index``.

The branch-metric word ``bm[0..3]`` is elements 0 to 3 of the input word taken by the last ACS that had ``pop``
set. An ACS with ``pop`` uses the word that it takes itself.

Bit 64 of that word (bit 0 of element 4) marks the first trellis step of a frame. While it is set, ACS takes start
metrics in place of ``A`` and ``B``: lane ``l`` of ``A`` is 0 where ``8 index + l`` is 0 or 1 and 0x1000 elsewhere,
and every lane of ``B`` is 0x1000. These are the metrics before the step of a trellis that starts in state 0,
because state ``j = 8 index + l`` is reached from states ``j >> 1`` (operand ``A``) and ``(j >> 1) + 32`` (operand
``B``). The penalty of 0x1000 keeps every later spread of the metrics well below 2^15, where the modulo compare
holds. The top sets this bit on the words of the add-compare-select tile (see Decoder). A program that runs ACS
without the decoder must keep bit 64 of its input words at 0.

Issue and hazards
~~~~~~~~~~~~~~~~~

The pipeline has six stages: fetch, decode and register read, permute into the operand registers, two execute
stages, and write-back. Every instruction writes back in the same stage, so an instruction issued ``k`` cycles after
another reads that one's result only for ``k`` of 5 or more. With ``k`` from 1 to 4 it reads the older value. The
same distance applies to the mask after CMPLT, CMPEQ and SETMASK. Back-to-back MAC instructions do accumulate,
because the accumulator is read and written in the same execute stage. There is no interlock, so the program must
keep these distances.

An instruction with ``pop`` set waits at issue until the input queue holds a word, and takes it as it issues. The
tile returns a credit (``in_credit``) in the same cycle.

Sequencer
~~~~~~~~~

After reset the tile is held at entry 0. When ``CTRL`` bit 0 is cleared, the tile issues entry 0, then each entry
in order, and entry 15 is followed by entry 0. When it issues entry ``LOOP_END`` and the loop is not done, the next
entry is ``LOOP_START``. The loop is done after ``LOOP_COUNT`` passes of the body (never, for 0). The branch takes no
cycle and no entry. Once done, the loop stays done until the tile is released again, so a later pass through
``LOOP_END`` falls through. HALT stops issue until the tile is held and released again. It takes no word and sends
nothing, whatever its ``pop`` and ``send`` bits say. Writing 0 to ``CTRL`` of a tile that is already running has no
effect.

Stall
~~~~~

While the ``stall`` pin is 1, the tile's pipeline, sequencer, output registers and queue read side keep their state.
The queue's write side and the load bus still work, so a stalled or sleeping tile still takes input words.

Tile ports
----------

All tile ports are on the north edge of the tile in its own frame. Every input except ``stall`` goes straight into
a register, and every output comes straight from one. ``in_valid`` and ``load_valid`` also open the clock gate of
the input queue's write side and the load logic in the same cycle, so their paths are as short as that of
``stall``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's column reset register
   * - ``in_data``, ``in_valid``
     - in
     - 128, 1
     - Input word. The top sends only against credits, so the 8-entry queue never overflows.
   * - ``in_credit``
     - out
     - 1
     - One pulse per word popped from the input queue. Like ``out_valid``, it stays 1 while the tile is
       stalled, and the top counts it once.
   * - ``out_data``, ``out_valid``
     - out
     - 128, 1
     - Output word. ``out_valid`` is 1 for one unstalled cycle per word, and stays 1 while the tile is stalled.
   * - ``stall``
     - in
     - 1
     - Stage stall from the top's stall register, used without a register
   * - ``dec_bits``, ``dec_index``, ``dec_valid``
     - out
     - ``L``, 3, 1
     - Decision bits of an ACS, with the same timing as the output word
   * - ``load_valid``, ``load_write``
     - in
     - 1, 1
     - Load request, and whether it is a write
   * - ``load_addr``, ``load_data``
     - in
     - 9, 16
     - Register address ``a`` and write data
   * - ``load_ack``, ``load_error``, ``load_rdata``
     - out
     - 1, 1, 16
     - Answer to a request: one pulse of ``load_ack`` four cycles after ``load_valid``, with the status and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Scan chains

The top sends a load request only after the answer to the previous one, and one request per cycle at most.

Stage crossbar and stall
------------------------

Each destination takes the words of the source that its ``XBAR_SEL`` names. Several destinations may name one
source, which is multicast: every one of them gets every word of that source, in order. No two sources ever meet on
one destination, because each destination names exactly one. A source moves a word when every destination that
names it can take one: a tile input when the top holds a credit for it (8 after reset, one spent per word, one
returned per ``in_credit``), the result stream when its output register is free. A source that no destination
names keeps its words, and they go in order to the destination that names it next. You should change ``XBAR_SEL`` only while the streams are quiet, because words in flight
at that moment can go to either the old or the new destination.

Stage FIFO ``i`` holds the output words of tile ``i`` in order. A push and a pop in the same cycle both take effect,
and a word pushed into an empty FIFO can leave it in the next cycle. A word from tile ``k`` reaches the input queue
of tile ``k+1`` through an empty FIFO in at most 6 cycles.

Tile ``k`` is stalled when FIFO ``i`` is full for any ``i`` with ``STAGE_POS[i] >= STAGE_POS[k]``, and the survivor
ring's full flag counts as the full flag of the add-compare-select tile's FIFO. A full queue ahead of a position
therefore stalls that position and every one before it. Set the positions so that every tile input takes its words
from a FIFO of a lower position (or from the sample stream), because a route from a position to the same or a lower
one can deadlock once its FIFOs fill. The reset positions are the tile numbers, which suit a pipeline that runs
from tile 0 upwards. Change ``STAGE_POS`` only while the streams are quiet. The full flags leave room for every word already on its way, so no FIFO and
no survivor block ever overflows, and no word is ever lost or repeated, whatever ``out_ready`` does.

Decoder
-------

When ``DEC_CTRL`` bit 3 is set, the decision words of the add-compare-select tile go into the survivor ring. Each
trellis step gives ``64/8 = 8`` ACS instructions, and their ``dec_bits[7:0]`` fill bits ``8 index + 7 : 8 index``
of that step's 64-bit decision word. Bit ``j`` is the decision of state ``j``. A step is complete when all eight
indices have arrived. Setting bit 3 starts a new frame.

While bit 3 is set, the top writes bit 64 of every word that it delivers to the add-compare-select tile's input:
1 for the first trellis step of a frame and 0 for the others. Each delivered word is one trellis step. The first
word after bit 3 is set starts a frame, and so does the word after the ``FRAME_STEPS``-th of a frame. The tile then
starts each frame from state 0 whatever the last frame left in its metrics. With bit 3 clear, bit 64 passes
unchanged. Words already in the tile's input queue when bit 3 is set are not marked, so set ``DEC_CTRL`` before
the stream reaches the add-compare-select tile. Writing bit 3 again while it is set starts no new frame.

The code is the 802.11 convolutional code (K = 7, rate 1/2, generators 133 and 171 octal). State ``j`` holds the
last six input bits, the newest in bit 0, so state ``j`` is reached from states ``j >> 1`` (decision 0) and
``(j >> 1) + 32`` (decision 1) by the input bit ``j & 1``. Label ``lab`` of a branch is ``2a + b``, where ``a``
and ``b`` are the coded bits of generators 133 and 171. The two branches into a state have labels ``lab`` and
``lab ^ 3``, which is why one label per lane is enough.

Decoded bits are sent on the result stream when ``DEC_CTRL`` bit 4 is set, one word per block of 64 steps, in
order. Bits 63:0 of the word are the decoded bits, the oldest in bit 0, bits 70:64 give how many are valid (1 to
64), and the other bits are 0. Bits past the end of a frame are 0. Inside a frame, a block is decoded once the block after next
has started, with the block after it used to converge from state 0, so the first word of a frame waits for its
third block. At the last step of a frame (``FRAME_STEPS``), every block of that frame not yet sent is decoded from
state 0, because the tail bits end the trellis there, and sent in order: the partial block and the one before it,
or the partial block alone when the frame has only one. No decision of an earlier frame is ever used or sent. A
frame of ``n`` steps gives ``ceil(n / 64)`` words, the last with ``(n - 1) mod 64 + 1`` valid bits (24 steps give
one word of 24 bits, 65 steps a word of 64 and a word of 1). Back-to-back frames are decoded separately.

With bit 4 set, destination 8 of the crossbar takes no words, so its source keeps them unless another destination
names it. With bit 4 clear the decoder keeps decoding and drops its words, so that a decoder whose output is not selected
never stalls the add-compare-select tile. Clearing bit 3 empties the survivor ring and the traceback, so you should change
``DEC_CTRL`` only while the streams are quiet. A decoded word that already waits at the result stream, with
``out_valid`` at 1, stays there until it moves, as the stream rule requires. Once bit 3 or bit 4 is clear, no other
decoded word leaves.
