"""Tile programs"""

import itertools
from dataclasses import dataclass, field

import viterbi
from vcp_isa import assemble
from vcp_tile import LANES, HAZARD_DISTANCE, HazardError, near_reads

BLOCKS = 8


@dataclass
class TileProgram:
    name: str
    source: str
    loop_start: int = 0
    loop_end: int = 15
    loop_count: int = 0
    registers: dict = field(default_factory=dict)
    allow_near_reads: bool = False

    @property
    def words(self):
        return assemble(self.source)

    def install(self, tile):
        """Load straight into a tile model, bypassing the loader."""
        tile.load_program(self.words, self.loop_start, self.loop_end, self.loop_count)
        for register, values in self.registers.items():
            tile.set_register(register, values)


def _lines(*lines):
    return "\n".join(lines) + "\n"


def _vector(values, lanes=LANES):
    values = list(values) + [0] * (lanes - len(values))
    return [value & 0xFFFF for value in values[:lanes]]


# Add-compare-select schedule

def _sources(block):
    return block >> 1, 4 + (block >> 1)


def _consumers(block):
    low = block % 4
    return 2 * low, 2 * low + 1


def acs_schedule(registers=10):
    """Find a block order and two register maps for the two-step loop.

    Step A reads map 0 and writes map 1, step B the reverse, with the same block
    order. A result is read at least HAZARD_DISTANCE issues after it is written,
    and no register is overwritten while a later instruction of its step still
    reads the block that it holds. Map 0 is taken as the identity, since any
    renaming of registers gives another solution.
    """
    identity = {block: block for block in range(BLOCKS)}
    for order in itertools.permutations(range(BLOCKS)):
        position = {block: place for place, block in enumerate(order)}
        distance_ok = all(BLOCKS + position[block] - position[source] >= HAZARD_DISTANCE
                          for block in range(BLOCKS) for source in _sources(block))
        if not distance_ok:
            continue
        last_read = {block: max(position[reader] for reader in _consumers(block))
                     for block in range(BLOCKS)}
        second = _assign(order, position, last_read, identity, registers)
        if second is not None:
            return list(order), identity, second
    raise RuntimeError("no add-compare-select schedule")


def _assign(order, position, last_read, first, registers):
    second = {}

    def free_in_step_a(place, register):
        holders = [block for block, held in first.items() if held == register]
        return all(last_read[block] <= place for block in holders)

    def valid_step_b():
        for block in range(BLOCKS):
            register = first[block]
            holders = [other for other, held in second.items() if held == register]
            if any(last_read[other] > position[block] for other in holders):
                return False
        return True

    def search(place):
        if place == BLOCKS:
            return valid_step_b()
        block = order[place]
        for register in range(registers):
            if register in second.values() or not free_in_step_a(place, register):
                continue
            second[block] = register
            if search(place + 1):
                return True
            del second[block]
        return False

    return dict(second) if search(0) else None


def acs_labels(block):
    digits = []
    for lane in range(LANES):
        state = BLOCKS * block + lane
        digits.append(str(viterbi.label(state >> 1, state & 1)))
    return "".join(digits)


def acs_program(initial_metrics=None):
    """The two-step loop, with the path metrics in registers when they are given.

    A tile that starts every frame on a frame-start word needs no metrics loaded.
    """
    order, first, second = acs_schedule()
    lines = []
    for reads, writes in ((first, second), (second, first)):
        for place, block in enumerate(order):
            low, high = _sources(block)
            permute = "duplo" if block % 2 == 0 else "duphi"
            text = (f"acs v{writes[block]}, v{reads[low]}.{permute}, v{reads[high]}.{permute}, "
                    f"index={block}, labels={acs_labels(block)}")
            lines.append(text + (", pop" if place == 0 else ""))
    registers = {}
    if initial_metrics is not None:
        registers = {first[block]: _vector(initial_metrics[BLOCKS * block:BLOCKS * (block + 1)])
                     for block in range(BLOCKS)}
    return TileProgram("acs", _lines(*lines), 0, 15, 0, registers)


def metrics_from_tile(tile, block_map):
    """Path metrics of the 64 states as held in a tile, by a block-to-register map."""
    return [tile.registers[block_map[state // BLOCKS]][state % BLOCKS] for state in range(64)]


# Branch metrics

def branch_metric_program(shift):
    """Four soft-value pairs per input word, one metric word per pair.

    The metrics of a pair (a, b) are -a-b, -a+b, a-b and a+b in lanes 0 to 3,
    scaled down by shift, and lanes 4 to 7 are 0.
    """
    lines = ["or v0, zero, in", "nop", "nop", "nop", "nop"]
    for pair in range(4):
        lines.append(f"mul -, v0.bcast, v4, index={2 * pair}, shift={shift}")
        lines.append(f"mac -, v0.bcast, v5, index={2 * pair + 1}, shift={shift}, send")
    registers = {4: _vector(viterbi.SIGN_A), 5: _vector(viterbi.SIGN_B)}
    return TileProgram("branch_metric", _lines(*lines), 0, 12, 0, registers)


# Channel filter sections

def fir_section(first, second, shift):
    """Real two-tap section y[m] = (first x[m] + second x[m-1]) / 2^shift on complex samples.

    One complex sample is two lanes. The word is kept rotated up by one lane
    (v1), so a further rotate gives the delayed samples of lanes 2 to 7 and a
    rotate down gives the word itself. Lanes 0 and 1 take their delayed sample
    from the previous word, read before the pop replaces it.
    """
    lines = _lines(
        f"mul -, v1.rotup, v6, shift={shift}",
        "or v1, zero, in.rotup",
        "nop", "nop", "nop", "nop",
        f"mac -, v1.rotdn, v4, shift={shift}",
        f"mac -, v1.rotup, v5, shift={shift}, send",
    )
    registers = {
        1: _vector([]),
        4: _vector([first] * LANES),
        5: _vector([0, 0] + [second] * (LANES - 2)),
        6: _vector([second, second]),
    }
    return TileProgram("fir", lines, 0, 7, 0, registers)


def rotation_section(real, imaginary, shift):
    """Complex one-tap section y = (real + j imaginary) x / 2^shift."""
    lines = _lines(
        "or v0, zero, in",
        "nop", "nop", "nop", "nop",
        f"mul -, v0, v4, shift={shift}",
        f"mac -, v0.rotdn, v5, shift={shift}",
        f"mac -, v0.rotup, v6, shift={shift}, send",
    )
    registers = {
        4: _vector([real] * LANES),
        5: _vector([-imaginary, 0] * (LANES // 2)),
        6: _vector([0, imaginary] * (LANES // 2)),
    }
    return TileProgram("rotation", lines, 0, 7, 0, registers)


# Instruction set exercise, input -> tile 0 -> tile 1

def isa_first_program():
    lines = _lines(
        "setmask 0xa5",
        "movi v7, 0x8001",
        "or v0, zero, in",
        "xor v1, v9, in.rotdn",
        "and -, v8.even, v9.interleave, send",
        "shl v2, v8.duphi, 3, send",
        "nop v7, send",
        "add v3, v0, v8.rotup, send",
        "sub v4, v1.duplo, v0.bcast, index=2, send",
        "cmov v5, v0.rotdn, send",
        "sra v6, v2, 2, send",
        "op0e -, v10.interleave, v11, send",
        "cmplt v3, v1.interleave",
        "mov v7, v4.even",
        "xor -, v5, v9.rotdn, send",
        "halt",
    )
    registers = {
        5: _vector([0x0102, 0x0304, 0x0506, 0x0708, 0x090A, 0x0B0C, 0x0D0E, 0x0F10]),
        8: _vector([1, -2, 3, -4, 0x7FFF, 0x8000, 5, -6]),
        9: _vector([0x00FF, 0x0F0F, 0x3333, 0x5555, 0xFF00, 0xF0F0, 0xCCCC, 0xAAAA]),
        10: _vector([0x1234, 0x2345, 0x3456, 0x4567, 0x5678, 0x6789, 0x789A, 0x89AB]),
        11: _vector([0, 1, 2, 3, 4, 5, 6, 7]),
    }
    return TileProgram("isa_first", lines, 2, 14, 3, registers)


def isa_second_program():
    lines = _lines(
        "movi v7, 0x4000",
        "setmask 0x7e",
        "mul v0, v8, in.even, shift=4, send",
        "mac v1, v9.rotdn, in.interleave, shift=6, send",
        "sra v5, v3, 1, send",
        "mul -, v7.bcast, v10, index=3, shift=0, send",
        "acs v2, v10.duplo, v11.duphi, index=5, labels=01233210, pop, send",
        "cmpeq v11, v9.rotdn",
        "mac v3, v0.rotup, v8.duplo, shift=15, send",
        "sub v10, v1, v8.bcast, index=1",
        "or -, v12, v1.bcast, index=0, send",
        "add v11, v2, v11.rotup, send",
        "cmov v7, v0.interleave, send",
        "add v12, v0, v1, send",
        "mac -, v10.bcast, v9.rotup, index=6, shift=9, send",
        "halt",
    )
    registers = {
        2: _vector([0x1111, 0x2222, 0x3333, 0x4444, 0x5555, 0x6666, 0x7777, 0x8888]),
        3: _vector([0x8000, 0x7FFF, -1, 1, 0x4321, -0x4321, 0, 2]),
        8: _vector([0x0400, -0x0400, 0x7FFF, -0x8000, 0x0123, -0x0123, 0x1000, 3]),
        9: _vector([0x07FF, 0x0800, 0x0001, 0x0FFF, 0x0555, 0x0AAA, 0x0100, 0x0F00]),
        10: _vector([100, 200, 300, 400, 500, 600, 700, 800]),
        11: _vector([0x7FF0, 0x8010, 0x0010, 0xFFF0, 0, 1, 0x4000, 0xC000]),
    }
    # Entry 14 follows the loop, so that a loop that never ends sends one word too few
    return TileProgram("isa_second", lines, 2, 13, 9, registers)


# Write-back port, MAC and single-cycle instructions back to back

def mac_mix_program():
    """The input word is kept in v6, and entries 10 to 13 read it 1 to 4 cycles after the pop.

    Those reads take the previous word, while entry 15 reads the new one.
    """
    lines = _lines(
        "mul v1, v6, v0, shift=4, send",
        "add v2, v6, v8, send",
        "mac v3, v6.rotup, v7, shift=5, send",
        "sub v4, v6, v8.rotdn, send",
        "mac v5, v6.even, v0.bcast, index=3, shift=3, send",
        "shl -, v1, 2, send",
        "mac v9, v2, v7, shift=6, send",
        "xor -, v3, v8, send",
        "mul v10, v4, v0, shift=2, send",
        "or v6, zero, in",
        "mul -, v6, v11, shift=0, send",
        "sub -, v9, v6.rotdn, send",
        "mac -, v6.rotup, v11, shift=1, send",
        "xor -, v10, v6, send",
        "sub -, v2, v3, send",
        "mul -, v6, v11, shift=0, send",
    )
    # The unshifted product by -1 carries every bit of a word to the output
    registers = {
        0: _vector([0x7FF, -0x800, 0x100, -0x100, 3, -3, 0x555, -0x555]),
        6: _vector([11, -22, 33, -44, 55, -66, 77, -88]),
        7: _vector([-1, 2, -3, 4, 0x400, -0x400, 0x7FF, 1]),
        8: _vector([0x1111, 0x2222, 0x4444, 0x8888, 0x0F0F, 0xF0F0, 0x00FF, 0xFF00]),
        11: _vector([-1] * LANES),
    }
    return TileProgram("mac_mix", lines, 0, 15, 0, registers, allow_near_reads=True)


# Sparse input, every instruction pops

def sparse_program():
    lines = _lines(
        "add v0, v0, in, send",
        "sub v1, v1, in.rotup, send",
        "xor v2, v2, in.even, send",
        "mul v3, v6, in, shift=3, send",
        "mac v4, v7.rotdn, in.bcast, index=2, shift=5, send",
        "add v0, v0, in.interleave, send",
        "sub v1, v1, in.duplo, send",
        "xor v2, v2, in.duphi, send",
        "mul -, v6.rotup, in.rotdn, shift=2, send",
        "mac -, v7, in, shift=6, send",
    )
    registers = {
        0: _vector([0] * LANES),
        1: _vector([1, 2, 3, 4, 5, 6, 7, 8]),
        2: _vector([0x5A5A] * LANES),
        6: _vector([1, -1, 2, -2, 0x7FF, -0x800, 100, -100]),
        7: _vector([0x3000, -0x3000, 0x0FFF, 7, -7, 0x10, 0x7FFF, -0x8000]),
    }
    return TileProgram("sparse", lines, 0, 9, 0, registers)


# One word out for every word in, for runs that reset the core in mid-traffic

def passthrough_program():
    registers = {0: _vector([0x0001, 0x0020, 0x0300, 0x4000, 0x8421, 0x1248, 0xFFFF, 0x5A5A])}
    return TileProgram("passthrough", "xor -, v0, in.rotup, send\n", 0, 0, 0, registers)


# Sinks that consume a multicast stream at their own pace

def sink_program(pops, padding):
    lines = []
    for place in range(pops):
        lines.append(f"add v{place}, v{place}, in")
    lines += ["nop"] * padding
    registers = {place: _vector([0] * LANES) for place in range(pops)}
    return TileProgram(f"sink_{pops}_{padding}", _lines(*lines), 0, len(lines) - 1, 0, registers)


def check_hazards(program):
    """Refuse a read 1 to 4 cycles after a write, unless the program takes the older value on purpose."""
    if program.allow_near_reads:
        return
    found = near_reads(program.words, program.loop_start, program.loop_end, program.loop_count)
    if found:
        reader, writer, distance, names = found[0]
        raise HazardError(f"{program.name}: entry {reader} reads {', '.join(names)} written by entry "
                          f"{writer} {distance} cycles earlier, and {len(found) - 1} more such reads")
