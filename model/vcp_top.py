"""Top stream-level model"""

from collections import deque

import viterbi
from vcp_tile import Tile, ProgramError, QUEUE_DEPTH, LANES, CTRL, FRAME_START_BIT

TILES = 8
FIFO_DEPTH = 64
SAMPLE_SOURCE = 8
RESULT_DESTINATION = 8
NO_SOURCE = 0xF

# Top register addresses
XBAR_SEL = 0x0000
DEC_CTRL = 0x0010
FRAME_STEPS = 0x0011
TOP_STATUS = 0x0012
STAGE_POS = 0x0018
TILE_BASE = 0x1000
TILE_STRIDE = 0x200

DECODER_ENABLE = 1 << 3
DECODED_RESULTS = 1 << 4
FRAME_START = 1 << FRAME_START_BIT

BLOCK_STEPS = 64
STEP_INDICES = 8


def tile_address(tile, register):
    return TILE_BASE + TILE_STRIDE * tile + register


class Decoder:
    """Survivor packing and traceback of one add-compare-select tile."""

    def __init__(self):
        self.start_frame()

    def start_frame(self):
        self.steps = []
        self.pending = {}

    def take(self, index, bits, frame_steps):
        """Add the decisions of one ACS. Returns the result words that become ready."""
        if index >= STEP_INDICES:
            raise ProgramError(f"decision index {index} outside one step")
        if index in self.pending:
            raise ProgramError(f"decision index {index} twice in one step")
        self.pending[index] = bits & 0xFF
        if len(self.pending) < STEP_INDICES:
            return []
        self.steps.append(sum(bits << (8 * place) for place, bits in self.pending.items()))
        self.pending = {}
        step = len(self.steps) - 1

        # Decode block b once block b+2 has started
        results = []
        if step % BLOCK_STEPS == 0 and step >= 2 * BLOCK_STEPS:
            block = step // BLOCK_STEPS - 2
            end = BLOCK_STEPS * (block + 2)
            bits = viterbi.traceback(self.steps[BLOCK_STEPS * block:end])
            results.append(self.result_word(bits[:BLOCK_STEPS]))

        # Decode the last two blocks from state 0 at the frame end
        if frame_steps and len(self.steps) == frame_steps:
            last = (frame_steps - 1) // BLOCK_STEPS
            first = max(last - 1, 0)
            bits = viterbi.traceback(self.steps[BLOCK_STEPS * first:])
            for block in range(first, last + 1):
                offset = BLOCK_STEPS * (block - first)
                results.append(self.result_word(bits[offset:offset + BLOCK_STEPS]))
            self.start_frame()
        return results

    @staticmethod
    def result_word(bits):
        value = sum(bit << place for place, bit in enumerate(bits))
        return value | len(bits) << 64


class Top:
    def __init__(self, lanes=LANES):
        self.tiles = [Tile(lanes, f"tile {index}") for index in range(TILES)]
        self.samples = deque()
        self.results = []
        self.result_hold = False
        self.issued = 0
        self.reset_core()

    def reset_core(self):
        """Core reset. Words not yet taken from the sample stream stay with the sender."""
        for tile in self.tiles:
            tile.reset()
        self.xbar_sel = [NO_SOURCE] * (RESULT_DESTINATION + 1)
        self.dec_ctrl = 0
        self.frame_steps = 0
        self.stage_pos = list(range(TILES))
        self.frame_words = 0
        self.fifos = [deque() for _ in range(TILES)]
        self.decoder = Decoder()
        self.decoded = []

    def feed(self, words):
        self.samples.extend(words)

    # Register map

    def access(self, write, address, data=0):
        """One loader request. Returns ("DONE" or "ERROR", read data)."""
        ok, value = self._access(write, address, data & 0xFFFF)
        return ("DONE", value) if ok else ("ERROR", 0)

    def _access(self, write, address, data):
        if address >= TILE_BASE:
            tile, register = divmod(address - TILE_BASE, TILE_STRIDE)
            if tile >= TILES:
                return False, 0
            if register == CTRL and write and data & 1:
                self._hold(tile)
            return self.tiles[tile].access(write, register, data)
        if address <= XBAR_SEL + RESULT_DESTINATION:
            if write:
                self.xbar_sel[address - XBAR_SEL] = data & 0xF
            return True, 0 if write else self.xbar_sel[address - XBAR_SEL]
        if address == DEC_CTRL:
            if write:
                # Setting bit 3 starts a frame. Clearing bit 3 or bit 4 drops the decoded words not yet
                # sent, except one that already waits at the result stream.
                if (data ^ self.dec_ctrl) & DECODER_ENABLE:
                    self.decoder.start_frame()
                    self.frame_words = 0
                if self.dec_ctrl & ~data & (DECODER_ENABLE | DECODED_RESULTS):
                    del self.decoded[1:]
                self.dec_ctrl = data & 0x1F
            return True, 0 if write else self.dec_ctrl
        if address == FRAME_STEPS:
            if write:
                # Refuse a new length inside a frame, because the interface does not say
                # which length ends the frame then
                inside = self.frame_words or self.decoder.steps or self.decoder.pending
                if self.dec_ctrl & DECODER_ENABLE and inside and data != self.frame_steps:
                    raise ProgramError("FRAME_STEPS changed inside a frame")
                self.frame_steps = data
            return True, 0 if write else self.frame_steps
        if STAGE_POS <= address < STAGE_POS + TILES:
            if write:
                self.stage_pos[address - STAGE_POS] = data & 0x7
            return True, 0 if write else self.stage_pos[address - STAGE_POS]
        if address == TOP_STATUS:
            return (False, 0) if write else (True, self.top_status())
        return False, 0

    def _hold(self, index):
        # A tile held while its stage is stalled keeps instructions in flight, so it
        # stays undrained until the stall clears.
        tile = self.tiles[index]
        if not tile.hold:
            tile.stuck = tile.runnable() and self.stalled(index)

    def full(self, index):
        return len(self.fifos[index]) >= FIFO_DEPTH

    def stalled(self, stage):
        return any(self.full(index) for index in range(TILES)
                   if self.stage_pos[index] >= self.stage_pos[stage])

    def top_status(self):
        # Only meaningful when the streams have settled, as in a stage stuck on a full FIFO
        flags = sum(int(self.full(index)) << index for index in range(TILES))
        return flags | int(bool(flags)) << 9

    # Streams

    def hold_results(self, hold):
        """Hold out_ready low, or release it and send the decoded words that waited."""
        self.result_hold = hold
        if not hold:
            self.results.extend(self.decoded)
            self.decoded.clear()
            self.run()

    def _deliver(self, index, word):
        """Word as it enters the input queue of tile index."""
        if not self.dec_ctrl & DECODER_ENABLE or self.dec_ctrl & 0x7 != index:
            return word

        # Mark the first trellis step of each frame
        first = self.frame_words == 0
        self.frame_words += 1
        if self.frame_words == self.frame_steps:
            self.frame_words = 0
        return word & ~FRAME_START | (FRAME_START if first else 0)

    def _route(self):
        moved = False
        for source in range(SAMPLE_SOURCE + 1):
            destinations = [index for index in range(TILES) if self.xbar_sel[index] == source]
            to_result = (self.xbar_sel[RESULT_DESTINATION] == source
                         and not self.dec_ctrl & DECODED_RESULTS)
            if not destinations and not to_result or to_result and self.result_hold:
                continue
            words = self.samples if source == SAMPLE_SOURCE else self.fifos[source]
            while words and all(len(self.tiles[index].queue) < QUEUE_DEPTH for index in destinations):
                word = words.popleft()
                for index in destinations:
                    self.tiles[index].queue.append(self._deliver(index, word))
                if to_result:
                    self.results.append(word)
                moved = True
        return moved

    def _decision(self, index, decision):
        if not self.dec_ctrl & DECODER_ENABLE or self.dec_ctrl & 0x7 != index:
            return
        words = self.decoder.take(*decision, self.frame_steps)
        if not self.dec_ctrl & DECODED_RESULTS:
            return
        if self.result_hold:
            self.decoded.extend(words)
        else:
            self.results.extend(words)

    def run(self, limit=5_000_000, burst=1024):
        """Move words and issue instructions until nothing can move."""
        while True:
            progress = self._route()
            for index, tile in enumerate(self.tiles):
                if tile.stuck and not self.stalled(index):
                    tile.stuck = False
                count = 0
                while tile.runnable() and count < burst:
                    if self.stalled(index):
                        break
                    if tile.next_pops() and not tile.queue:
                        break
                    issue = tile.issue()
                    count += 1
                    if issue.word is not None:
                        self.fifos[index].append(issue.word)
                    if issue.decision is not None:
                        self._decision(index, issue.decision)
                if count:
                    progress = True
                    self.issued += count
                    if self.issued > limit:
                        raise ProgramError(f"more than {limit} instructions, {tile.name} never blocks")
            if not progress:
                return

    def settled(self):
        """True when every word has been consumed and no tile holds a full queue."""
        return (not self.samples and not any(self.fifos)
                and not any(tile.queue for tile in self.tiles))
