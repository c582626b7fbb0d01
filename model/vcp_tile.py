"""Tile instruction-level model"""

from collections import deque
from dataclasses import dataclass

from vcp_isa import Instruction, OPCODES, ELEMENTS, signed16

LANES = 8
ENTRIES = 16
REGISTERS = 12
QUEUE_DEPTH = 8
HAZARD_DISTANCE = 5
FRAME_START_BIT = 64
START_PENALTY = 0x1000

NOP, MOV, ADD, SUB, AND, OR, XOR, SHL, SRA, MOVI = (OPCODES[name] for name in (
    "nop", "mov", "add", "sub", "and", "or", "xor", "shl", "sra", "movi"))
CMPLT, CMPEQ, CMOV, SETMASK = (OPCODES[name] for name in ("cmplt", "cmpeq", "cmov", "setmask"))
MUL, MAC, ACS, HALT = (OPCODES[name] for name in ("mul", "mac", "acs", "halt"))

WRITES_REGISTER = {MOV, ADD, SUB, AND, OR, XOR, SHL, SRA, MOVI, CMOV, MUL, MAC, ACS}
READS_A = {MOV, ADD, SUB, AND, OR, XOR, SHL, SRA, CMPLT, CMPEQ, CMOV, MUL, MAC, ACS}
READS_B = {ADD, SUB, AND, OR, XOR, CMPLT, CMPEQ, MUL, MAC, ACS}
READS_MASK = {CMOV, ACS}
WRITES_MASK = {CMPLT, CMPEQ, SETMASK}
DEFINED = set(OPCODES.values())

# Tile register addresses
CTRL = 0x000
STATUS = 0x001
LOOP_START = 0x002
LOOP_END = 0x003
LOOP_COUNT = 0x004
MASK = 0x005
STAGE = 0x008
COMMIT = 0x010
VREG = 0x100


class ProgramError(Exception):
    """A program or configuration that the interface does not define."""


class HazardError(ProgramError):
    """A read whose value depends on how far it issues after a write."""


@dataclass
class WriteBack:
    entry: int
    elements: list
    mask: list = None
    uncertain: bool = False

    def names(self):
        names = {f"v{register}" for register, _, _ in self.elements}
        return names | ({"mask"} if self.mask is not None else set())


@dataclass
class Issue:
    entry: int
    instruction: Instruction
    popped: bool = False
    word: int = None
    decision: tuple = None


def permute(values, code, index, lanes):
    half = (lanes + 1) >> 1
    if code == 0:
        return list(values)
    if code == 1:
        return [values[i >> 1] for i in range(lanes)]
    if code == 2:
        return [values[(lanes >> 1) + (i >> 1)] for i in range(lanes)]
    if code == 3:
        return [values[2 * i] if i < half else values[2 * (i - half) + 1] for i in range(lanes)]
    if code == 4:
        return [values[i >> 1] if i % 2 == 0 else values[half + (i >> 1)] for i in range(lanes)]
    if code == 5:
        return [values[(i - 1) % lanes] for i in range(lanes)]
    if code == 6:
        return [values[index % lanes]] * lanes
    return [values[(i + 1) % lanes] for i in range(lanes)]


def round_accumulator(accumulator, shift):
    """Round half up by shift bits and saturate to 16 bits."""
    # Refuse a rounding add that carries past bit 31, because the interface does not
    # say whether that add wraps
    if shift and accumulator + (1 << (shift - 1)) > 0x7FFFFFFF:
        raise ProgramError("rounding carries past bit 31 of the accumulator")
    value = accumulator + ((1 << (shift - 1)) if shift else 0)
    value >>= shift
    return max(-32768, min(32767, value)) & 0xFFFF


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def _lanewise(function, *operands):
    return [None if None in values else function(*values) for values in zip(*operands)]


def operation(ins):
    return ins.op if ins.op in DEFINED else NOP


def pops(ins):
    """A HALT takes no word, whatever its pop bit says."""
    return bool(ins.pop) and operation(ins) != HALT


def sends(ins):
    return bool(ins.send) and operation(ins) != HALT


def reads_of(ins):
    op = operation(ins)
    reads = set()
    if op in READS_A or (op in (NOP, SETMASK) and ins.send):
        if ins.ra < REGISTERS:
            reads.add(f"v{ins.ra}")
    if op in READS_B and not (ins.pop and op != ACS) and ins.rb < REGISTERS:
        reads.add(f"v{ins.rb}")
    if op in READS_MASK:
        reads.add("mask")
    return reads


def writes_of(ins):
    op = operation(ins)
    writes = set()
    if op in WRITES_REGISTER and ins.rd < REGISTERS:
        writes.add(f"v{ins.rd}")
    if op in WRITES_MASK:
        writes.add("mask")
    return writes


def near_reads(words, loop_start=0, loop_end=ENTRIES - 1, loop_count=0, limit=4096):
    """Reads that issue 1 to 4 cycles after a write of the same register or mask.

    The program is walked in issue order, with no input waits, which only lengthen
    distances. Returns (reader entry, writer entry, distance, names) once each.
    """
    found = {}
    recent = deque(maxlen=HAZARD_DISTANCE - 1)
    pc, passes, done = 0, 0, False
    for _ in range(limit):
        if pc >= len(words) or words[pc] is None:
            break
        ins = Instruction.decode(words[pc])
        reads = reads_of(ins)
        for distance, (writer, writes) in enumerate(reversed(recent), 1):
            if reads & writes:
                found.setdefault((pc, writer, distance), sorted(reads & writes))
        recent.append((pc, writes_of(ins)))
        if operation(ins) == HALT:
            break

        # Follow the sequencer
        entry = pc
        pc = (entry + 1) % ENTRIES
        if entry == loop_end and not done:
            passes += 1
            if loop_count == 0 or passes < loop_count:
                pc = loop_start
            else:
                done = True
    return [(reader, writer, distance, names) for (reader, writer, distance), names in found.items()]


class Tile:
    def __init__(self, lanes=LANES, name="tile"):
        self.lanes = lanes
        self.name = name
        self.result_distance = HAZARD_DISTANCE
        self.stuck = False
        self.reset()

    # Reset and loader

    def reset(self):
        self.program = [None] * ENTRIES
        self.registers = [[None] * self.lanes for _ in range(REGISTERS)]
        self.accumulator = [None] * self.lanes
        self.branch_metrics = [None] * 4
        self.frame_start = 0
        self.queue = deque()
        self.hold = 1
        self.loop_start = 0
        self.loop_end = 0
        self.loop_count = 0
        self.mask = [1] * self.lanes
        self.staging = [0, 0, 0]
        self.stuck = False
        self.in_flight = deque()
        self._restart()

    def _restart(self):
        self.pc = 0
        self.passes = 0
        self.loop_done = False
        self.halted = False
        self.drain()

    def drain(self):
        """Complete every write-back in flight, as a pipeline that stops issuing does."""
        while self.in_flight:
            self._write_back(self.in_flight.popleft())

    def drained(self):
        """No instruction in flight, as seen once the streams have settled.

        A tile that has stopped on a stall with work left, or was held behind one,
        still has instructions in the pipeline.
        """
        if self.stuck:
            return False
        return bool(self.hold) or self.halted or self.waiting()

    def waiting(self):
        if self.hold or self.halted or self.queue:
            return False
        word = self.program[self.pc]
        return word is not None and pops(Instruction.decode(word))

    def status(self):
        # The hold clears the halted bit and reads the program counter as entry 0
        running = not self.hold
        return (self.hold | int(self.drained()) << 1 | int(self.halted and running) << 2
                | int(self.waiting()) << 3 | (self.pc if running else 0) << 4 | len(self.queue) << 8)

    def access(self, write, address, data=0):
        """Loader request at tile address a. Returns (ok, read data)."""
        data &= 0xFFFF
        if address == CTRL:
            if write:
                release = self.hold and not data & 1
                self.hold = data & 1
                if self.hold:
                    self.drain()
                if release:
                    self._restart()
                return True, 0
            return True, self.hold
        if address == STATUS:
            return (False, 0) if write else (True, self.status())

        # Refuse other registers unless held and drained
        if not self._mapped(address) or not self.hold or not self.drained():
            return False, 0
        if STAGE <= address < STAGE + 3:
            part = address - STAGE
            width = 12 if part == 2 else 16
            if write:
                self.staging[part] = data & ((1 << width) - 1)
            return True, 0 if write else self.staging[part]
        if COMMIT <= address < COMMIT + ENTRIES:
            if not write:
                return False, 0
            self.program[address - COMMIT] = (self.staging[0] | self.staging[1] << 16
                                              | self.staging[2] << 32)
            return True, 0
        if address >= VREG:
            register, lane = divmod(address - VREG, 16)
            if write:
                self.registers[register][lane] = data
                return True, 0
            value = self.registers[register][lane]
            if value is None:
                raise ProgramError(f"{self.name}: read of unwritten v{register}[{lane}]")
            return True, value
        if address == MASK:
            if write:
                self.mask = [(data >> lane) & 1 for lane in range(self.lanes)]
                return True, 0
            return True, sum(bit << lane for lane, bit in enumerate(self.mask))
        limits = {LOOP_START: 0xF, LOOP_END: 0xF, LOOP_COUNT: 0xFFFF}
        attribute = {LOOP_START: "loop_start", LOOP_END: "loop_end", LOOP_COUNT: "loop_count"}[address]
        if write:
            setattr(self, attribute, data & limits[address])
            return True, 0
        return True, getattr(self, attribute)

    def _mapped(self, address):
        if address in (LOOP_START, LOOP_END, LOOP_COUNT, MASK):
            return True
        if STAGE <= address < STAGE + 3 or COMMIT <= address < COMMIT + ENTRIES:
            return True
        if VREG <= address < VREG + 16 * REGISTERS:
            return (address - VREG) % 16 < self.lanes
        return False

    # Direct loading, used by tests that skip the loader

    def load_program(self, words, loop_start=0, loop_end=ENTRIES - 1, loop_count=0):
        if len(words) > ENTRIES:
            raise ProgramError(f"{self.name}: program of {len(words)} entries")
        for entry, word in enumerate(words):
            self.program[entry] = word
        self.loop_start, self.loop_end, self.loop_count = loop_start, loop_end, loop_count

    def set_register(self, register, values):
        self.registers[register] = [value & 0xFFFF for value in values]

    def release(self):
        self.access(True, CTRL, 0)

    # Issue

    def runnable(self):
        return not self.hold and not self.halted

    def next_pops(self):
        word = self.program[self.pc]
        if word is None:
            raise ProgramError(f"{self.name}: entry {self.pc} issued but never loaded")
        return pops(Instruction.decode(word))

    def _operand(self, register, code, index):
        values = [0] * self.lanes if register >= REGISTERS else self.registers[register]
        return permute(values, code, index, self.lanes)

    def _word_lanes(self, word):
        return [(word >> (16 * lane)) & 0xFFFF if lane < ELEMENTS else 0 for lane in range(self.lanes)]

    def _check_timing(self, entry, reads):
        for record in self.in_flight:
            clash = reads & record.names()
            if record.uncertain and clash:
                names = ", ".join(sorted(clash))
                raise HazardError(f"{self.name}: entry {entry} reads {names} written by entry "
                                  f"{record.entry} across a pop, so the value depends on the input timing")

    def _write_back(self, record):
        for register, lane, value in record.elements:
            self.registers[register][lane] = value
        if record.mask is not None:
            self.mask = record.mask

    def issue(self):
        """Issue the next instruction. The caller checks hold, halt and the queue."""
        entry = self.pc
        word = self.program[entry]
        if word is None:
            raise ProgramError(f"{self.name}: entry {entry} issued but never loaded")
        ins = Instruction.decode(word)
        op = operation(ins)
        pop = pops(ins)
        result = Issue(entry, ins)
        queue_for_b = pop and op != ACS

        # A pop may wait at issue while earlier writes complete, so any write still in
        # flight may or may not be seen by a later read
        if pop:
            for record in self.in_flight:
                record.uncertain = True
        self._check_timing(entry, reads_of(ins))

        # Pop the input queue
        head = None
        if pop:
            if not self.queue:
                raise ProgramError(f"{self.name}: pop issued on an empty queue")
            head = self.queue.popleft()
            result.popped = True

        a = self._operand(ins.ra, ins.pa, ins.index)
        if queue_for_b:
            b = permute(self._word_lanes(head), ins.pb, ins.index, self.lanes)
        else:
            b = self._operand(ins.rb, ins.pb, ins.index)

        # Execute
        lanes = self.lanes
        written = None
        new_mask = None
        outcome = a
        if op == MOV:
            outcome, written = a, [True] * lanes
        elif op == ADD:
            outcome = _lanewise(lambda x, y: (x + y) & 0xFFFF, a, b)
        elif op == SUB:
            outcome = _lanewise(lambda x, y: (x - y) & 0xFFFF, a, b)
        elif op == AND:
            outcome = _lanewise(lambda x, y: x & y, a, b)
        elif op == OR:
            outcome = _lanewise(lambda x, y: x | y, a, b)
        elif op == XOR:
            outcome = _lanewise(lambda x, y: x ^ y, a, b)
        elif op == SHL:
            amount = ins.imm & 0xF
            outcome = _lanewise(lambda x: (x << amount) & 0xFFFF, a)
        elif op == SRA:
            amount = ins.imm & 0xF
            outcome = _lanewise(lambda x: (signed16(x) >> amount) & 0xFFFF, a)
        elif op == MOVI:
            outcome = [ins.imm] * lanes
        elif op in (CMPLT, CMPEQ):
            if op == CMPLT:
                new_mask = _lanewise(lambda x, y: int(signed16(x) < signed16(y)), a, b)
            else:
                new_mask = _lanewise(lambda x, y: int(x == y), a, b)
        elif op == SETMASK:
            new_mask = [(ins.imm >> lane) & 1 for lane in range(lanes)]
        elif op == CMOV:
            if None in self.mask:
                raise ProgramError(f"{self.name}: entry {entry} CMOV under an undefined mask")
            written = [bool(bit) for bit in self.mask]
            outcome = [value if flag else 0 for value, flag in zip(a, written)]
        elif op in (MUL, MAC):
            shift = ins.imm & 0xF
            products = _lanewise(lambda x, y: signed16(x) * signed12(y), a, b)
            if op == MUL:
                self.accumulator = products
            else:
                self.accumulator = _lanewise(lambda x, y: wrap32(x + y), self.accumulator, products)
            outcome = _lanewise(lambda x: round_accumulator(x, shift), self.accumulator)
        elif op == ACS:
            outcome, written, bits = self._acs(ins, head, a, b, entry)
            result.decision = (ins.index, bits)

        if sends(ins):
            if None in outcome:
                raise ProgramError(f"{self.name}: entry {entry} sends an undefined lane")
            result.word = sum(value << (16 * lane) for lane, value in enumerate(outcome[:ELEMENTS]))

        # Queue the write-back, which instructions issued 1 to 4 cycles later do not see
        elements = []
        if op in WRITES_REGISTER and ins.rd < REGISTERS:
            elements = [(ins.rd, lane, outcome[lane]) for lane in range(lanes)
                        if written is None or written[lane]]
        self.in_flight.append(WriteBack(entry, elements, new_mask))
        while len(self.in_flight) >= self.result_distance:
            self._write_back(self.in_flight.popleft())

        # Advance the sequencer
        if op == HALT:
            self.halted = True
            self.drain()
        self._advance(entry)
        return result

    def _acs(self, ins, head, a, b, entry):
        if ins.pop:
            self.branch_metrics = self._word_lanes(head)[:4]
            self.frame_start = (head >> FRAME_START_BIT) & 1
        if None in self.mask:
            raise ProgramError(f"{self.name}: entry {entry} ACS under an undefined mask")

        # Start a frame from state 0 whatever the registers hold
        if self.frame_start:
            a = [0 if 8 * ins.index + lane < 2 else START_PENALTY for lane in range(self.lanes)]
            b = [START_PENALTY] * self.lanes
        outcome = [0] * self.lanes
        written = [False] * self.lanes
        bits = 0
        for lane in range(self.lanes):
            if not self.mask[lane]:
                continue
            label = (ins.imm >> (2 * lane)) & 3 if lane < 8 else 0
            metric0 = self.branch_metrics[label]
            metric1 = self.branch_metrics[label ^ 3]
            if None in (a[lane], b[lane], metric0, metric1):
                raise ProgramError(f"{self.name}: entry {entry} ACS on an undefined value")
            sum0 = (a[lane] + metric0) & 0xFFFF
            sum1 = (b[lane] + metric1) & 0xFFFF
            decision = ((sum1 - sum0) & 0xFFFF) >= 0x8000
            outcome[lane] = sum1 if decision else sum0
            written[lane] = True
            bits |= int(decision) << lane
        return outcome, written, bits

    def _advance(self, entry):
        if entry == self.loop_end:
            # Refuse a second pass through an ended loop, because the interface does not
            # say whether the count stays ended
            if self.loop_done:
                raise ProgramError(f"{self.name}: LOOP_END entry {entry} issued after the loop ended")
            self.passes += 1
            if self.loop_count == 0 or self.passes < self.loop_count:
                self.pc = self.loop_start
                return
            self.loop_done = True
        self.pc = (entry + 1) % ENTRIES

    # Stand-alone run

    def run(self, words=(), limit=100000):
        """Run alone on a list of input words until it halts or waits. Returns the issues."""
        pending = deque(words)
        issues = []
        while self.runnable() and len(issues) < limit:
            while pending and len(self.queue) < QUEUE_DEPTH:
                self.queue.append(pending.popleft())
            if self.next_pops() and not self.queue:
                break
            issues.append(self.issue())
        return issues
