Ascidian-VCP design review
==========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it.
Findings R1 to R12 come from that review, and S1 to S6 from a second reading of the plan once the RTL stood. Each
finding below gives the failing case, its severity, the fix that is now in the plan, and the testbench run,
assertion or flow run that covers it. Bench runs are named by their plusargs
(``test=...``), assertions by their label in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Decoded bits bypass every FIFO, so no full flag sees ``out_ready``. With ``out_ready`` low for about 900
       cycles while decoding, block ``m+2`` overwrites the slot of block ``m-2`` before its traceback starts.
     - High
     - The survivor ring has a full flag that joins the stall prefix-OR at the decoding tile's stage, with margin
       for the decision words in flight.
     - Bench run ``test=r1_result_hold``: ``out_ready`` low for several thousand cycles in mid-decode, every decoded
       bit checked. Assertion ``writer_enters_free_slot`` in ``vcp_survivor``.
   * - R2
     - A step takes ``ceil(64/LANES)`` instructions and the loop is two steps. 7 lanes need 20 entries of 16, 6 lanes
       need 22 entries and more than 12 registers, and 10 lanes need three reads for some instructions.
     - Medium
     - ``LANES`` stays a parameter and is set to 8 (9 with one lane masked would also fit). The planned size is
       checked at the first synthesis.
     - ``FIGURE acs_step_cycles`` of bench run ``test=workload`` (sign-off goal ``bench_acs_step_cycles``), and the
       tile's first synthesis at 8 and 9 lanes, recorded under runs/.
   * - R3
     - A tile whose root clock is gated holds ``out_valid`` and ``dec_valid`` high. A 20-cycle stall would write the
       same word 20 times into the FIFO and shift the survivor packing by one slot per cycle.
     - Medium
     - The top captures a tile's valid outputs only in cycles in which that tile was not stalled, and a tile idles
       only after its valid outputs return to 0.
     - Bench run ``test=r3_r4_mac_mix_stalls``: a full FIFO, then random back-pressure against the model's output.
       Capture assertions in ``vcp_stage_fifo`` (each valid word taken once).
   * - R4
     - A multiply-accumulate writes back later than a one-stage instruction. A MAC at cycle ``t`` and an add at
       ``t+1`` would both write at ``t+5``.
     - Medium
     - Every instruction writes back in the same stage, dependent instructions issue 5 apart, and decision words
       carry their block index.
     - Bench run ``test=r3_r4_mac_mix_stalls`` (case ``mac_mix``), and assertion ``write_port_single`` in
       ``vcp_regfile``.
   * - R5
     - The input queue's read pointer and credit were on the branch that opens on arrival. If the ACS tile pops at
       cycle 8 and the next word arrives at cycle 11, the pop is never clocked, so metrics are reused and credits
       lost.
     - Medium
     - Only the write side is on the arrival branch. The read pointer and credit return are on the pipeline branch.
     - Bench run ``test=r5_sparse`` (input with long gaps against the model), and assertions
       ``credit_per_pop`` and ``never_pops_empty`` in ``vcp_input_queue``.
   * - R6
     - A toggle handshake with reset flops on both sides. ``ring_rst_n`` pulsed after an odd number of writes makes
       the core see a toggle and write address 0, and ``core_rst_n`` pulsed makes the next access repeat the last
       write.
     - High
     - Each domain's reset is synchronized into the other domain, both sides return to idle while either is in
       reset, and an outstanding request ends with error status.
     - Bench run ``test=r6_ring_resets``: each domain reset alone after an odd and an even number of transfers,
       with an access in the first cycle after each reset. Assertions ``request_was_launched``,
       ``one_request_in_flight`` and ``answer_was_sent`` in ``vcp_config``.
   * - R7
     - The reset acts synchronously but no gate opens for it. Tile 4 waits on an empty queue with its root gate
       closed, and after a 20-cycle reset it resumes at its old program counter.
     - High
     - The synchronized reset opens every clock gate, and the tile's reset register is on the ungated clock.
     - Bench run ``test=r7_core_resets``: core reset while tiles are idle and while they are stalled, then reload
       and rerun.
   * - R8
     - The load bus had no clock in a sleeping tile and no write slot in a running one. A loop-count write to an idle
       tile is acknowledged and lost, and a register write meets a pipeline write-back.
     - Medium
     - A per-tile hold bit stops issue, drains the pipeline and opens the root gate, an instruction entry is staged
       and committed in one cycle, and a write to a tile that is not held is refused with error status.
     - Bench run ``test=r8_loader``: loads into an idle, a stalled and a running tile.
   * - R9
     - The traceback decoded block ``n-2`` only while block ``n`` was written. A 24-step header never finishes
       decoding, and the last 72 bits of an 840-step frame are never sent.
     - High
     - The loader writes the frame length in steps, the final traceback starts from state 0 and decodes the partial
       block and the one before it without convergence, the last word is padded, and the first two blocks of a frame
       send nothing early.
     - Bench run ``test=r9_frames``: a 24-step frame, a frame that is not a multiple of 64 steps, and frames back to
       back.
   * - R10
     - The rule that every tile port is registered inside the tile also caught ``stall``. Full at edge ``n``, top
       stall register at ``n+1``, tile port flop at ``n+2``, hold only at ``n+3``, one cycle late, and a flop behind
       the closed gate would never see the release.
     - High
     - ``stall`` is the one unregistered tile input and drives the root gate and the pipeline enables from the pin.
     - Assertion ``pipeline_holds_on_stall`` in ``vcp_tile``, the one-edge assertion in ``vcp_stream_ctrl``, and the
       stall-to-gate path in the flat timing run.
   * - R11
     - The tile outline came from a pre-scan estimate. About 4,000 flops swapped to SDFH add about 290 um2, so the
       tile would place at 62% and route near 70%.
     - Medium
     - The outline is set from the first synthesis counted with scan flops.
     - The utilization figure of ``scripts/check_floorplan.py`` on the placed tile, run in CI (58.0% at floorplan).
   * - R12
     - The top's datapath alone is about 9,000 cells, and the 1,408 macro inputs need about 50 ps of hold each. Five
       hold buffers an input would add about 7,000 cells, for 20,000 to 22,000 in all.
     - Medium
     - The macros' clock pins are scheduled about 50 ps early, and the top is counted at its first synthesis.
     - The top's cell count at first synthesis and the hold-buffer count after its first clock tree, recorded
       under runs/.
   * - S1
     - A stalled tile holds ``in_credit`` high, as it holds ``out_valid``. If a tile pops a word in the cycle in
       which a 20-cycle stall starts and its source FIFO still holds words, a top that counted the pulse in every
       stalled cycle would send about 20 words into an 8-entry input queue.
     - High
     - Already handled. The crossbar takes a credit only in a cycle in which that tile was not stalled, and an
       assertion holds every credit count within 0 to 8.
     - Bench run ``test=stall_routes``: tile 0 pops every cycle that it runs, from a full FIFO 3, while short
       releases of ``out_ready`` stall it for 17 to 24 cycles at a time, and every result word is checked
       against the model.
   * - S2
     - The stall followed the tile numbers, so a route from a higher tile to a lower one could deadlock. On the
       route input, tile 3, FIFO 3, tile 0, FIFO 0, output, with ``out_ready`` low until FIFO 0 and then FIFO 3
       are full, the full FIFO 3 stalls tile 0, which is its only reader, and nothing moves once ``out_ready``
       rises.
     - High
     - ``STAGE_POS[t]`` gives tile ``t`` its position in the configured pipeline, and tile ``k`` stalls when a
       FIFO at the same or a later position is full. The reset positions are the tile numbers.
     - Bench run ``test=stall_routes`` with tile 3 at position 0 and tile 0 at position 1: both FIFOs fill
       before ``out_ready`` rises, then every word arrives in order. The model's tests show the deadlock with
       the reset positions.
   * - S3
     - Nothing reset the path metrics at a frame start, so each frame began from the metrics that the last one
       left. A strong frame that ends in state 51 makes the first bit of the next frame decode as 0 instead of 1.
     - High
     - While ``DEC_CTRL`` bit 3 is set, the top sets bit 64 on the first word of every frame that it delivers to
       the add-compare-select tile and clears it on the others. An ACS whose branch-metric word has bit 64 set
       takes the metrics of a trellis that starts in state 0 (0 and 0x1000) in place of its operands.
     - Bench run ``test=frames_short_start``, in which every part has a frame that ends in state 51 followed by
       one that starts in state 0, with random bits in the unused elements of each word. The case generator
       checks that the second frame decodes differently when the metrics are carried over.
   * - S4
     - The plan's final traceback always decoded the partial block and the one before it. A frame of 64 steps or fewer
       has only one block, so the block before it belonged to an earlier frame and a 24-step frame after a
       longer one would send a stale word.
     - High
     - At the final step only the blocks of the frame that are not yet sent are decoded, so ``n`` steps give
       ``ceil(n/64)`` words and the last holds ``(n-1) mod 64 + 1`` bits. The RTL already worked this way; the
       plan and the interface now say so.
     - Bench run ``test=frames_short_start``: two frames each of 24, 64, 65 and 128 steps after two 160-step
       frames, with no reset between, and every result word checked against the model.
   * - S5
     - A core reset cleared the handshake on the core side only, and the node saw it later through its
       synchronizer, or not at all for a pulse shorter than a ``ring_clk`` cycle. After a short core reset the
       loader could carry out the last configuration write again.
     - High
     - Each domain holds a record of its own reset until the other domain has answered it. Until then the core
       takes no request and the node answers RESET.
     - Bench run ``test=r7_core_resets``: core resets of 1, 2, 3, 4, 5 and 8 cycles at varying phases against
       ``ring_clk``, each after a completed write. The register reads its reset value, the node answers RESET
       around every reset that acted, and the next requests complete normally. Bench run
       ``test=r6_ring_resets`` does the same with ring resets, each followed by a request in the first cycle
       that the node must take.
   * - S6
     - The top's registers are balanced to about 500 ps of insertion. If the 500 ps output delay of ``in_ready``
       counted from the clock pin, 1111 - 500 - 30 - 500 would leave 81 ps, and nothing at the permitted 600 ps.
     - Medium
     - The port budgets count from the registers' mean clock arrival, in the constraints (``at_mean_arrival``) and
       in sign-off, so the insertion cancels. The port registers stand beside their pins and are balanced to that
       mean. The sign-off run on the top built on the signed-off tile's views (``7ff2449``, run at ``53cf9c4``)
       passes setup at every corner (+6.3 ps), with ``in_ready``'s output path among those timed; its port skew
       item reads ``in_ready`` 96 ps from the port registers' mean against 55.6 ps, so the second half of the
       answer (port registers balanced to the mean) does not hold yet. Listed in ``signoff/pending``.
     - Sign-off ``slack`` (run, passes setup) and ``clocks`` port skew (run, fails on ``in_ready``) of the top in
       mode ``func``, and the flat timing script (run on the bump-site build only).
