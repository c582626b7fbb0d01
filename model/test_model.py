"""Reference model tests"""

import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import programs
import viterbi
from vcp_isa import (assemble, assemble_line, disassemble, disassemble_word, pack_word, unpack_word,
                     AssemblyError)
from vcp_tile import (Tile, HazardError, ProgramError, permute, round_accumulator, wrap32, near_reads,
                      CTRL, STATUS, VREG, LOOP_END, COMMIT, START_PENALTY)
from vcp_top import (Top, Decoder, tile_address, SAMPLE_SOURCE, RESULT_DESTINATION, FIFO_DEPTH, TOP_STATUS,
                     DEC_CTRL, FRAME_STEPS, FRAME_START, STAGE_POS)

MODEL_DIR = Path(__file__).resolve().parent


def run_alone(source, words=(), registers=None, loop=(0, 15, 0), lanes=8):
    tile = Tile(lanes)
    tile.load_program(assemble(source), *loop)
    for register, values in (registers or {}).items():
        tile.set_register(register, values)
    tile.release()
    return tile, tile.run(words)


def sent(issues):
    return [issue.word for issue in issues if issue.word is not None]


def signed_lanes(word):
    return [value - 0x10000 if value & 0x8000 else value for value in unpack_word(word)]


# Code and reference decoder

def test_encoder_impulse_response_is_the_generators():
    pairs = viterbi.encode([1, 0, 0, 0, 0, 0, 0])
    stream_a = "".join(str(a) for a, _ in pairs)
    stream_b = "".join(str(b) for _, b in pairs)
    assert stream_a == format(0o133, "07b")
    assert stream_b == format(0o171, "07b")


def test_branch_labels_into_a_state_differ_by_three():
    predecessor, labels = viterbi.trellis()
    for state in range(viterbi.STATES):
        assert predecessor[state, 0] == state >> 1
        assert predecessor[state, 1] == (state >> 1) + 32
        assert labels[state, 1] == labels[state, 0] ^ 3


def test_free_distance_is_ten():
    best = None
    for length in range(1, 12):
        for pattern in range(1 << (length - 1)):
            bits = [1] + [(pattern >> k) & 1 for k in range(length - 1)]
            weight = sum(a + b for a, b in viterbi.encode(viterbi.add_tail(bits)))
            best = weight if best is None else min(best, weight)
    assert best == 10


@pytest.mark.parametrize("sigma", [0.0, 30.0])
def test_reference_decoder_round_trip(sigma):
    generator = np.random.default_rng(20)
    bits = viterbi.add_tail(generator.integers(0, 2, 500).tolist())
    soft = viterbi.soft_values(viterbi.encode(bits), 64, sigma, generator)
    metrics = [viterbi.branch_metrics(int(a), int(b)) for a, b in soft]
    assert viterbi.decode(metrics, viterbi.initial_metrics(START_PENALTY)) == bits


# Assembler

def test_assembler_round_trip_of_every_program():
    sources = [programs.acs_program(), programs.branch_metric_program(4),
               programs.fir_section(1024, -200, 10), programs.rotation_section(800, 300, 10),
               programs.isa_first_program(), programs.isa_second_program(), programs.mac_mix_program(),
               programs.sparse_program(), programs.sink_program(2, 3)]
    for program in sources:
        for word in program.words:
            text = disassemble_word(word)
            assert not text.startswith(".word"), text
            assert assemble(text) == [word]


def test_assembler_round_trip_of_random_words():
    generator = random.Random(21)
    words = [generator.getrandbits(44) for _ in range(3000)]
    assert assemble(disassemble(words)) == words


def test_assembler_fields():
    word = assemble_line("acs v8, v0.duplo, v4.duphi, index=1, labels=03120000, pop, send").encode()
    assert word >> 39 == 0x12
    assert (word >> 37) & 3 == 3
    assert (word >> 33) & 0xF == 8
    assert (word >> 29) & 0xF == 0
    assert (word >> 25) & 0xF == 4
    assert (word >> 22) & 7 == 1
    assert (word >> 19) & 7 == 2
    assert (word >> 16) & 7 == 1
    assert word & 0xFFFF == 0b10_01_11_00
    with pytest.raises(AssemblyError):
        assemble_line("add v1, in, v2")
    with pytest.raises(AssemblyError):
        assemble_line("add v1, v2, v3, pop")


# Lane operations

def test_permutes_eight_lanes():
    values = list(range(8))
    expected = {
        0: [0, 1, 2, 3, 4, 5, 6, 7],
        1: [0, 0, 1, 1, 2, 2, 3, 3],
        2: [4, 4, 5, 5, 6, 6, 7, 7],
        3: [0, 2, 4, 6, 1, 3, 5, 7],
        4: [0, 4, 1, 5, 2, 6, 3, 7],
        5: [7, 0, 1, 2, 3, 4, 5, 6],
        6: [5] * 8,
        7: [1, 2, 3, 4, 5, 6, 7, 0],
    }
    for code, result in expected.items():
        assert permute(values, code, 5, 8) == result


def test_permutes_nine_lanes():
    values = list(range(9))
    assert permute(values, 2, 0, 9) == [4, 4, 5, 5, 6, 6, 7, 7, 8]
    assert permute(values, 3, 0, 9) == [0, 2, 4, 6, 8, 1, 3, 5, 7]
    assert permute(values, 4, 0, 9) == [0, 5, 1, 6, 2, 7, 3, 8, 4]
    assert permute(values, 6, 11, 9) == [2] * 9


def test_permute_of_a_queue_word():
    word = pack_word([10, 11, 12, 13, 14, 15, 16, 17])
    tile, issues = run_alone("or v0, zero, in.even, send\nhalt\n", [word], loop=(0, 1, 1))
    assert unpack_word(sent(issues)[0]) == [10, 12, 14, 16, 11, 13, 15, 17]


def test_rounding_half_up_and_saturation():
    assert signed_value(round_accumulator(3, 1)) == 2
    assert signed_value(round_accumulator(-3, 1)) == -1
    assert signed_value(round_accumulator(5, 2)) == 1
    assert signed_value(round_accumulator(6, 2)) == 2
    assert signed_value(round_accumulator(-6, 2)) == -1
    assert signed_value(round_accumulator(-7, 2)) == -2
    assert signed_value(round_accumulator(40000, 0)) == 32767
    assert signed_value(round_accumulator(-40000, 0)) == -32768
    assert signed_value(round_accumulator(-(1 << 31), 15)) == -32768
    assert signed_value(round_accumulator((1 << 26), 11)) == 32767
    assert wrap32((1 << 31)) == -(1 << 31)
    with pytest.raises(ProgramError):
        round_accumulator(0x7FFFFFFF, 1)


def signed_value(value):
    return value - 0x10000 if value & 0x8000 else value


def test_multiply_takes_twelve_bits_of_b_and_saturates():
    registers = {
        0: [0x7FFF, -0x8000, -0x8000, 3, -3, 100, 0x1234, 1],
        1: [0x7FF, 0x7FF, 0x800, 0x1801, 1, 0xF064, 0xFFF, 0x800],
    }
    source = "mul -, v0, v1, shift=0, send\nmul -, v0, v1, shift=11, send\nhalt\n"
    tile, issues = run_alone(source, registers=registers, loop=(0, 2, 1))
    first, second = (signed_lanes(word) for word in sent(issues))
    assert first == [32767, -32768, 32767, -6141, -3, 10000, -4660, -2048]
    assert second == [32751, -32752, 32767, -3, 0, 5, -2, -1]


def test_mac_accumulates_back_to_back_and_wraps_at_32_bits():
    registers = {0: [-0x8000] * 8, 1: [0x800] * 8}
    source = "mul -, v0, v1, shift=0\nmac -, v0, v1, shift=15, send\nhalt\n"
    tile, issues = run_alone(source, registers=registers, loop=(1, 1, 64))
    results = [signed_lanes(word)[0] for word in sent(issues)]

    # Each product is 2^26. The sum saturates on write-back from 2^30 on, wraps
    # past 2^31 after 32 products and comes back through 0 after 64.
    assert len(results) == 64
    assert results[0] == 4096
    assert results[13] == 15 * 2048
    assert results[14] == results[29] == 32767
    assert results[30] == results[31] == -32768
    assert results[62] == 0
    assert results[63] == 2048
    assert tile.accumulator[0] == 1 << 26


def test_acs_modulo_compare_ties_and_mask():
    bm = pack_word([10, 20, 30, 40, 0, 0, 0, 0])
    registers = {0: [0, 100, 0x7FF0, 5, 0, 0, 7, 7], 1: [0, 50, 0x8010, 35, 0, 0, 7, 9]}
    # Lane labels 0, 1, 2, 3, 0, 0, 0, 0 and mask of lanes 0 to 3 and 6
    tile = Tile()
    tile.mask = [1, 1, 1, 1, 0, 0, 1, 0]
    for register, values in registers.items():
        tile.set_register(register, values)
    tile.set_register(2, [0x1111] * 8)
    tile.load_program(assemble("acs v2, v0, v1, index=3, labels=01230000, pop, send\nhalt\n"), 0, 1, 1)
    tile.release()
    issues = tile.run([bm])
    index, bits = issues[0].decision
    result = unpack_word(issues[0].word)
    # Lane 0: 0+10 against 0+40. Lane 1: 100+20 against 50+30. Lane 2: 0x7FF0+30 against
    # 0x8010+20, which is larger only modulo 2^16. Lane 3: 5+40 ties 35+10 and keeps s0.
    # Lane 6: 7+10 against 7+40.
    assert index == 3
    assert bits == 0b0000_0010
    assert result[:4] == [10, 80, 0x800E, 45]
    assert result[4:] == [0, 0, 17, 0]
    assert tile.registers[2] == [10, 80, 0x800E, 45, 0x1111, 0x1111, 17, 0x1111]


def test_cmov_and_compare():
    registers = {0: [1, -2, 3, -4, 5, 6, 7, 8], 1: [1, 1, 1, 1, 5, 5, 5, 5], 2: [0] * 8}
    source = ("cmplt v0, v1\nnop\nnop\nnop\nnop\ncmov v2, v0, send\n"
              "cmpeq v0, v1\nnop\nnop\nnop\nnop\ncmov v2, v1, send\nhalt\n")
    tile, issues = run_alone(source, registers=registers, loop=(0, 12, 1))
    first, second = (signed_lanes(word) for word in sent(issues))
    assert first == [0, -2, 0, -4, 0, 0, 0, 0]
    assert second == [1, 0, 0, 0, 5, 0, 0, 0]
    assert [signed_value(value) for value in tile.registers[2]] == [1, -2, 0, -4, 5, 0, 0, 0]


# Hazards and sequencer

def test_reads_one_to_four_cycles_after_a_write_take_the_older_value():
    registers = {0: [1] * 8, 1: [100] * 8}
    source = "add v1, v0, v0\n" + "add -, v1, v0, send\n" * 5 + "halt\n"
    _, issues = run_alone(source, registers=registers, loop=(0, 6, 1))
    assert [signed_lanes(word)[0] for word in sent(issues)] == [101, 101, 101, 101, 3]


def test_mask_reads_one_to_four_cycles_after_a_write_take_the_older_mask():
    registers = {0: [7] * 8, 1: [0] * 8}
    source = "setmask 0x0f\n" + "cmov v1, v0, send\n" * 5 + "halt\n"
    tile, issues = run_alone(source, registers=registers, loop=(0, 6, 1))
    assert [unpack_word(word) for word in sent(issues)] == [[7] * 8] * 4 + [[7] * 4 + [0] * 4]
    assert tile.mask == [1] * 4 + [0] * 4


def test_loop_wrap_reads_take_the_older_value():
    registers = {0: [1] * 8, 1: [0] * 8}
    source = "add v1, v1, v0, send\nnop\nnop\nhalt\n"
    _, issues = run_alone(source, registers=registers, loop=(0, 2, 4))

    # Passes 1 and 2 read the reset value, passes 3 and 4 the results of passes 1 and 2
    assert [unpack_word(word)[0] for word in sent(issues)] == [1, 1, 2, 2]


def test_hold_completes_the_writes_in_flight():
    tile = Tile()
    tile.load_program(assemble("movi v3, 0x55\nor v4, zero, in\n"), 0, 1, 0)
    tile.release()
    tile.run()
    assert tile.registers[3] == [None] * 8 and tile.waiting()
    tile.access(True, CTRL, 1)
    assert tile.access(False, VREG + 16 * 3 + 7) == (True, 0x55)


def test_read_across_a_pop_is_refused():
    registers = {0: [1] * 8}
    tile = Tile()
    tile.set_register(0, registers[0])
    tile.load_program(assemble("add v1, v0, v0\nor v2, zero, in\nadd v3, v1, v0\n"), 0, 2, 1)
    tile.release()
    assert tile.run() and tile.pc == 1
    tile.queue.append(0)
    with pytest.raises(HazardError, match="across a pop"):
        tile.run()


def test_reads_of_the_popped_word_and_past_a_pop_are_defined():
    registers = {0: [1] * 8, 1: [5] * 8}
    source = ("add v2, v0, v0\nor v1, zero, in\nadd -, v1, v0, send\n"
              "nop\nnop\nnop\nadd -, v1, v2, send\nhalt\n")
    _, issues = run_alone(source, [pack_word([9] * 8)], registers, loop=(0, 7, 1))
    assert [unpack_word(word)[0] for word in sent(issues)] == [6, 11]


def test_status_reports_drained_while_waiting_and_not_while_stalled():
    top = Top()
    programs.sink_program(1, 4).install(top.tiles[2])
    top.tiles[0].load_program(assemble("nop v0, send\n"), 0, 0, 0)
    top.tiles[0].set_register(0, [7] * 8)
    for tile in (0, 2):
        assert top.access(True, tile_address(tile, CTRL), 0) == ("DONE", 0)
    top.run()

    # Tile 2 waits at entry 0 on an empty queue, tile 0 is stalled behind its full FIFO
    assert top.access(False, tile_address(2, STATUS)) == ("DONE", 0x000A)
    assert top.stalled(0)
    assert top.access(False, tile_address(0, STATUS))[1] & 0xF == 0


def test_loop_count_then_fall_through_to_halt():
    tile, issues = run_alone("movi v0, 1, send\nmovi v1, 2, send\nmovi v2, 3, send\nhalt\n", loop=(1, 2, 3))
    assert [issue.entry for issue in issues] == [0, 1, 2, 1, 2, 1, 2, 3]
    assert tile.halted
    tile.access(True, CTRL, 1)
    tile.release()
    assert [issue.entry for issue in tile.run()] == [0, 1, 2, 1, 2, 1, 2, 3]


@pytest.mark.parametrize("flags", ["pop, send", "pop", "send"])
def test_halt_takes_no_word_and_sends_nothing(flags):
    top = Top()
    tile = top.tiles[3]
    tile.load_program(assemble(f"movi v12, 0x1234, send\nhalt {flags}\n" + "nop\n" * 14), 15, 15, 1)
    top.xbar_sel[3] = SAMPLE_SOURCE
    top.xbar_sel[RESULT_DESTINATION] = 3
    top.feed([5, 6])
    top.run()
    assert top.access(False, tile_address(3, STATUS)) == ("DONE", 0x0203)

    # Every pass sends the MOVI's word alone and stops halted, not waiting, with both words queued
    for _ in range(3):
        top.access(True, tile_address(3, CTRL), 0)
        top.run()
        assert top.access(False, tile_address(3, STATUS)) == ("DONE", 0x0226)
        top.access(True, tile_address(3, CTRL), 1)
        assert top.access(False, tile_address(3, STATUS)) == ("DONE", 0x0203)
    assert top.results == [pack_word([0x1234] * 8)] * 3
    assert list(tile.queue) == [5, 6]


def test_queue_holds_eight_words():
    top = Top()
    top.xbar_sel[6] = SAMPLE_SOURCE
    top.feed(list(range(10)))
    top.run()
    assert list(top.tiles[6].queue) == list(range(8)) and list(top.samples) == [8, 9]
    assert top.access(False, tile_address(6, STATUS)) == ("DONE", 0x0803)


def test_loop_end_after_the_loop_is_an_error():
    with pytest.raises(ProgramError, match="LOOP_END"):
        run_alone("movi v0, 1\nmovi v1, 2\n" + "nop\n" * 14, loop=(1, 1, 2))


def test_undefined_register_is_never_sent():
    with pytest.raises(ProgramError):
        run_alone("add -, v3, v4, send\n", loop=(0, 0, 1))


# Add-compare-select program

def test_acs_schedule_is_legal():
    order, first, second = programs.acs_schedule()
    assert sorted(order) == list(range(8))
    assert len(set(first.values()) | set(second.values())) <= 10
    program = programs.acs_program(viterbi.initial_metrics(START_PENALTY))
    words = program.words
    assert len(words) == 16
    pops = [entry for entry, word in enumerate(words) if (word >> 38) & 1]
    assert pops == [0, 8]
    for step in range(2):
        indices = [(word >> 16) & 7 for word in words[8 * step:8 * step + 8]]
        assert indices == order


def test_acs_program_equals_reference_viterbi():
    generator = np.random.default_rng(22)
    bits = viterbi.add_tail(generator.integers(0, 2, 394).tolist())
    soft = viterbi.soft_values(viterbi.encode(bits), 64, 45.0, generator)
    metrics = [viterbi.branch_metrics(int(a), int(b)) for a, b in soft]
    initial = viterbi.initial_metrics(START_PENALTY)

    tile = Tile()
    programs.acs_program(initial).install(tile)
    tile.release()
    issues = tile.run([pack_word(step) for step in metrics])
    assert len(issues) == 8 * len(metrics)
    decisions = []
    for step in range(len(metrics)):
        word = 0
        for issue in issues[8 * step:8 * step + 8]:
            index, bits_of_block = issue.decision
            word |= bits_of_block << (8 * index)
        decisions.append(word)

    reference, final, spread = viterbi.acs_steps(metrics, initial)
    assert decisions == reference
    assert spread < 1 << 14
    _, first, _ = programs.acs_schedule()
    tile.access(True, CTRL, 1)
    held = programs.metrics_from_tile(tile, first)
    assert held == [int(value) & 0xFFFF for value in final]


def test_frame_start_word_replaces_the_metric_operands():
    start = pack_word([10, 20, 30, 40, 1, 0, 0, 0])
    plain = pack_word([10, 20, 30, 40, 0xFFFE, 0, 0, 0])
    source = ("acs v2, v0, v1, index=0, labels=01230123, pop, send\n"
              "acs v3, v0, v1, index=5, labels=01230123, send\n"
              "acs v4, v0, v1, index=0, labels=01230123, pop, send\n"
              "halt\n")
    tile, issues = run_alone(source, [start, plain], {0: [7] * 8, 1: [0x2000] * 8}, loop=(0, 3, 1))
    words = [unpack_word(word) for word in sent(issues)]
    decisions = [issue.decision for issue in issues[:3]]

    # States 0 and 1 come from state 0 at metric 0, all others from the penalty
    assert words[0] == [10, 20, 0x1014, 0x100A, 0x100A, 0x1014, 0x1014, 0x100A]
    assert words[1] == [0x100A, 0x1014, 0x1014, 0x100A] * 2
    assert decisions[:2] == [(0, 0b11001100), (5, 0b11001100)]

    # The next word has bit 64 clear, so the registers count again
    assert words[2] == [17, 27, 37, 47] * 2
    assert decisions[2] == (0, 0)


def test_frame_starts_restart_the_acs_program_from_state_zero():
    generator = np.random.default_rng(29)
    metrics = [viterbi.branch_metrics(int(a), int(b)) for a, b in generator.integers(-300, 300, (160, 2))]
    words = [pack_word(step) for step in metrics]
    words[0] |= FRAME_START
    words[70] |= FRAME_START

    # Start with no metrics loaded, since the first word replaces them
    tile = Tile()
    programs.acs_program().install(tile)
    tile.release()
    issues = tile.run(words)
    decisions = []
    for step in range(len(metrics)):
        word = 0
        for issue in issues[8 * step:8 * step + 8]:
            index, bits_of_block = issue.decision
            word |= bits_of_block << (8 * index)
        decisions.append(word)
    initial = viterbi.initial_metrics(START_PENALTY)
    assert decisions == viterbi.acs_steps(metrics[:70], initial)[0] + viterbi.acs_steps(metrics[70:], initial)[0]


# Stream programs

def saturate(value):
    return max(-32768, min(32767, value))


def scaled(total, shift):
    return saturate((total + (1 << (shift - 1))) >> shift)


def run_words(program, words):
    tile = Tile()
    program.install(tile)
    tile.release()
    return [signed_lanes(word) for word in sent(tile.run(words))]


def test_fir_section_filters_complex_samples():
    generator = np.random.default_rng(25)
    samples = generator.integers(-20000, 20000, (40, 2))
    words = [pack_word(samples[4 * k:4 * k + 4].flatten().tolist()) for k in range(10)]
    outputs = run_words(programs.fir_section(1000, -300, 10), words)
    assert len(outputs) == 10
    flat = [value for word in outputs for value in word]
    previous = np.zeros(2, dtype=int)
    for index, sample in enumerate(samples):
        for part in range(2):
            expected = scaled(1000 * int(sample[part]) - 300 * int(previous[part]), 10)
            assert flat[2 * index + part] == expected
        previous = sample


def test_rotation_section_multiplies_by_a_complex_tap():
    generator = np.random.default_rng(26)
    samples = generator.integers(-30000, 30000, (16, 2))
    words = [pack_word(samples[4 * k:4 * k + 4].flatten().tolist()) for k in range(4)]
    outputs = run_words(programs.rotation_section(700, -900, 10), words)
    flat = [value for word in outputs for value in word]
    for index, (real, imaginary) in enumerate(samples.tolist()):
        assert flat[2 * index] == scaled(700 * real + 900 * imaginary, 10)
        assert flat[2 * index + 1] == scaled(700 * imaginary - 900 * real, 10)


def test_branch_metric_program_matches_the_reference_metrics():
    generator = np.random.default_rng(27)
    soft = generator.integers(-9000, 9000, (32, 2))
    words = [pack_word(soft[4 * k:4 * k + 4].flatten().tolist()) for k in range(8)]
    outputs = run_words(programs.branch_metric_program(4), words)
    assert [word[:4] for word in outputs] == [viterbi.branch_metrics(int(a), int(b), 4) for a, b in soft]
    assert all(word[4:] == [0, 0, 0, 0] for word in outputs)


def test_programs_keep_the_hazard_distance():
    for program in (programs.sparse_program(), programs.sink_program(1, 4), programs.sink_program(3, 2),
                    programs.isa_first_program(), programs.isa_second_program(), programs.acs_program(),
                    programs.branch_metric_program(4), programs.fir_section(1, 2, 3),
                    programs.rotation_section(1, 2, 3), programs.passthrough_program()):
        programs.check_hazards(program)

    # The MAC mix reads its input register 1 to 4 cycles after the pop on purpose
    program = programs.mac_mix_program()
    found = near_reads(program.words, program.loop_start, program.loop_end, program.loop_count)
    assert sorted(found) == [(9 + distance, 9, distance, ["v6"]) for distance in range(1, 5)]
    programs.check_hazards(program)
    program.allow_near_reads = False
    with pytest.raises(HazardError, match="mac_mix: entry 10 reads v6"):
        programs.check_hazards(program)


def test_hazard_lint_follows_the_loop():
    words = assemble("movi v0, 1\nsetmask 3\nadd v1, v1, v0\ncmov v2, v1\nhalt\n")
    assert sorted(near_reads(words, 2, 3, 3)) == [
        (2, 0, 2, ["v0"]), (2, 0, 4, ["v0"]), (2, 2, 2, ["v1"]), (2, 2, 4, ["v1"]), (3, 1, 2, ["mask"]),
        (3, 1, 4, ["mask"]), (3, 2, 1, ["v1"]), (3, 2, 3, ["v1"])]


def test_result_distance_check_needs_near_reads():
    case, results = gen_cases.case_mac_mix()
    gen_cases.check_result_distance("mac_mix", programs.mac_mix_program(), case.inputs, results)

    # The passthrough program reads nothing that it writes
    generator = random.Random(31)
    words = [generator.getrandbits(128) for _ in range(24)]
    passthrough = programs.passthrough_program()
    tile = Tile()
    passthrough.install(tile)
    tile.release()
    with pytest.raises(gen_cases.CaseError, match="distance 1"):
        gen_cases.check_result_distance("passthrough", passthrough, words, sent(tile.run(words)))


# Top

def acs_top(tile_index, frame_steps):
    top = Top()
    programs.acs_program(viterbi.initial_metrics(START_PENALTY)).install(top.tiles[tile_index])
    top.xbar_sel[tile_index] = SAMPLE_SOURCE
    assert top.access(True, 0x0011, frame_steps)[0] == "DONE"
    assert top.access(True, 0x0010, 0x18 | tile_index)[0] == "DONE"
    top.tiles[tile_index].release()
    return top


@pytest.mark.parametrize("frame_steps, frames, sigma", [(24, 2, 0.0), (64, 1, 40.0), (65, 2, 40.0),
                                                        (128, 2, 40.0), (200, 2, 40.0), (840, 1, 45.0)])
def test_top_traceback_equals_reference(frame_steps, frames, sigma):
    generator = np.random.default_rng(frame_steps)
    bit_frames = [viterbi.add_tail(generator.integers(0, 2, frame_steps - 6).tolist()) for _ in range(frames)]
    bits = [bit for frame in bit_frames for bit in frame]
    soft = viterbi.soft_values(viterbi.encode(bits), 64, sigma, generator)
    metrics = [viterbi.branch_metrics(int(a), int(b)) for a, b in soft]
    top = acs_top(2, frame_steps)
    top.feed([pack_word(step) for step in metrics])
    top.run()

    per_frame = (frame_steps + 63) // 64
    assert len(top.results) == per_frame * frames
    decoded = gen_cases.decoded_bits(top.results)
    counts = [(word >> 64) for word in top.results[:per_frame]]
    assert counts == [64] * (per_frame - 1) + [frame_steps - 64 * (per_frame - 1)]

    # Full-length reference per frame, each from state 0
    initial = viterbi.initial_metrics(START_PENALTY)
    reference = []
    for number in range(frames):
        steps = metrics[number * frame_steps:(number + 1) * frame_steps]
        reference += viterbi.decode(steps, initial)
    assert decoded == reference == bits


def test_endless_frame_decodes_regular_blocks_only():
    generator = np.random.default_rng(23)
    bits = generator.integers(0, 2, 320).tolist()
    metrics = [viterbi.branch_metrics(64 * (1 - 2 * a), 64 * (1 - 2 * b)) for a, b in viterbi.encode(bits)]
    top = acs_top(0, 0)
    top.feed([pack_word(step) for step in metrics])
    top.run()
    # Block 4 has started, so blocks 0 to 2 are out and blocks 3 and 4 wait
    assert gen_cases.decoded_bits(top.results) == bits[:192]


def test_decoder_rejects_a_repeated_index():
    decoder = Decoder()
    decoder.take(0, 0, 0)
    with pytest.raises(ProgramError):
        decoder.take(0, 0, 0)


def test_short_frames_after_a_longer_frame_decode_alone():
    generator = np.random.default_rng(31)
    top = acs_top(5, 160)
    for steps in (160, 24, 64, 65, 128, 24, 1):
        top.access(True, FRAME_STEPS, steps)
        bits = gen_cases.frame_bits(generator, steps) if steps > 6 else [0] * steps
        soft = viterbi.soft_values(viterbi.encode(bits), 64, 30.0, generator)
        first = len(top.results)
        top.feed([pack_word(viterbi.branch_metrics(int(a), int(b))) for a, b in soft])
        top.run()
        words = top.results[first:]
        assert [word >> 64 for word in words] == [min(64, steps - start) for start in range(0, steps, 64)]
        assert gen_cases.decoded_bits(words) == bits


def test_top_marks_the_first_word_of_every_frame():
    top = Top()
    for index in (3, 4):
        top.tiles[index].load_program(assemble("or -, zero, in, send\n"), 0, 0, 0)
        top.xbar_sel[index] = SAMPLE_SOURCE
        top.tiles[index].release()
    top.xbar_sel[RESULT_DESTINATION] = 3
    top.access(True, FRAME_STEPS, 3)
    top.access(True, DEC_CTRL, 0x08 | 3)
    generator = random.Random(30)
    words = [generator.getrandbits(128) for _ in range(8)]
    top.feed(words)
    top.run()

    # Only the words into the add-compare-select tile are marked, and only bit 64
    assert [int(bool(word & FRAME_START)) for word in top.results] == [1, 0, 0, 1, 0, 0, 1, 0]
    assert [word & ~FRAME_START for word in top.results] == [word & ~FRAME_START for word in words]
    assert list(top.fifos[4]) == words

    # Pass bit 64 with the decoder off
    top.results.clear()
    top.access(True, DEC_CTRL, 3)
    top.feed(words)
    top.run()
    assert top.results == words

    # Setting bit 3 again starts a frame that never ends
    top.results.clear()
    top.access(True, FRAME_STEPS, 0)
    top.access(True, DEC_CTRL, 0x08 | 3)
    top.feed(words)
    top.run()
    assert [int(bool(word & FRAME_START)) for word in top.results] == [1] + [0] * 7


def test_new_frame_length_inside_a_frame_is_refused():
    top = acs_top(2, 100)
    top.feed([pack_word([0, 1, 2, 3])] * 10)
    top.run()
    with pytest.raises(ProgramError):
        top.access(True, FRAME_STEPS, 50)


def test_decoded_words_are_dropped_with_bit_4_clear():
    top = acs_top(1, 24)
    top.access(True, DEC_CTRL, 0x08 | 1)
    top.feed([pack_word([0, 1, 2, 3])] * 48)
    top.run()
    assert top.results == [] and top.settled()


def test_clearing_bit_3_drops_the_frame_but_not_the_word_at_the_output():
    generator = np.random.default_rng(32)
    top = acs_top(4, 160)
    frames = [gen_cases.frame_bits(generator, 160) for _ in range(2)]
    metrics = [[pack_word(viterbi.branch_metrics(64 * (1 - 2 * a), 64 * (1 - 2 * b)))
                for a, b in viterbi.encode(bits)] for bits in frames]

    # Block 0 of the first frame waits at the output when bit 3 is cleared, and leaves when released
    top.hold_results(True)
    top.feed(metrics[0][:150])
    top.run()
    assert top.results == [] and len(top.decoded) == 1
    waiting = list(top.decoded)
    top.access(True, DEC_CTRL, 0x10 | 4)
    assert top.decoded == waiting and top.decoder.steps == []
    top.access(True, DEC_CTRL, 0x18 | 4)
    top.hold_results(False)
    assert top.results == waiting
    top.results.clear()

    top.feed(metrics[1])
    top.run()
    assert gen_cases.decoded_bits(top.results) == frames[1]


@pytest.mark.parametrize("dec_ctrl", [4, 0x08 | 4])
def test_switching_away_drops_every_decoded_word_but_the_one_at_the_output(dec_ctrl):
    generator = np.random.default_rng(33)
    top = acs_top(4, 200)
    top.access(True, DEC_CTRL, 0x18 | 4)
    bits = gen_cases.frame_bits(generator, 200)
    top.hold_results(True)
    top.feed([pack_word(viterbi.branch_metrics(64 * (1 - 2 * a), 64 * (1 - 2 * b))) for a, b in viterbi.encode(bits)])
    top.run()
    assert len(top.decoded) == 4
    waiting = top.decoded[:1]

    # Only the word at the output leaves, then the samples that the result stream now takes
    top.access(True, DEC_CTRL, dec_ctrl)
    top.xbar_sel[4] = 0xF
    top.xbar_sel[RESULT_DESTINATION] = SAMPLE_SOURCE
    top.feed([7, 8])
    top.hold_results(False)
    assert top.results == waiting + [7, 8]


def test_held_words_leave_in_order_on_release():
    top = acs_top(6, 64)
    top.hold_results(True)
    top.feed([pack_word(viterbi.branch_metrics(64, 64))] * 128)
    top.run()
    assert top.results == [] and len(top.decoded) == 2
    waiting = list(top.decoded)
    top.hold_results(False)
    assert top.results == waiting and top.decoded == []


def test_multicast_delivers_every_word_to_every_destination():
    top = Top()
    senders = {0: "or v0, zero, in, send\nnop\nnop\nnop\nnop\n",
               2: "xor v0, v1, in, send\nnop\nnop\nnop\nnop\nnop\nnop\nnop\nnop\n",
               5: "add -, v1, in.rotup, send\nadd -, v1, in, send\nnop\nnop\nnop\n"}
    for index, source in senders.items():
        tile = top.tiles[index]
        tile.load_program(assemble(source), 0, len(assemble(source)) - 1, 0)
        tile.set_register(1, [0x00FF] * 8)
        top.xbar_sel[index] = SAMPLE_SOURCE
        tile.release()
    top.xbar_sel[RESULT_DESTINATION] = 0
    generator = random.Random(24)
    words = [generator.getrandbits(128) for _ in range(40)]
    top.feed(words)
    top.run()
    assert top.results == words
    assert list(top.fifos[2]) == [word ^ pack_word([0x00FF] * 8) for word in words]
    assert len(top.fifos[5]) == 40
    assert top.settled() is False


def test_source_without_destination_keeps_its_words():
    top = Top()
    top.feed([1, 2, 3])
    top.run()
    assert list(top.samples) == [1, 2, 3]
    top.xbar_sel[RESULT_DESTINATION] = SAMPLE_SOURCE
    top.run()
    assert top.results == [1, 2, 3]


def test_loader_refusals():
    top = Top()
    flood = top.tiles[0]
    flood.load_program(assemble("nop v0, send\n"), 0, 0, 0)
    flood.set_register(0, [7] * 8)
    assert top.access(True, tile_address(0, VREG + 1), 5) == ("DONE", 0)
    assert top.access(True, tile_address(0, CTRL), 0) == ("DONE", 0)
    top.run()
    assert len(top.fifos[0]) == FIFO_DEPTH

    # Running, then held behind a stall
    assert top.access(True, tile_address(0, VREG + 1), 5) == ("ERROR", 0)
    assert top.access(False, tile_address(0, LOOP_END)) == ("ERROR", 0)
    assert top.access(False, TOP_STATUS) == ("DONE", 0x0201)
    assert top.access(True, tile_address(0, CTRL), 1) == ("DONE", 0)
    assert top.access(False, tile_address(0, STATUS))[1] & 3 == 1
    assert top.access(True, tile_address(0, VREG + 1), 5) == ("ERROR", 0)

    # Draining FIFO 0 releases the stall and the tile drains
    top.xbar_sel[RESULT_DESTINATION] = 0
    top.run()
    assert top.access(False, tile_address(0, STATUS))[1] & 3 == 3
    assert top.access(True, tile_address(0, VREG + 1), 5) == ("DONE", 0)

    # Unmapped, read-only and write-only
    for address in (0x0009, 0x0013, 0x0FFF, tile_address(1, 0x006), tile_address(1, VREG + 8),
                    tile_address(1, VREG + 16 * 12), 0x2000):
        assert top.access(True, address, 1) == ("ERROR", 0)
        assert top.access(False, address) == ("ERROR", 0)
    assert top.access(True, TOP_STATUS, 0) == ("ERROR", 0)
    assert top.access(True, tile_address(1, STATUS), 0) == ("ERROR", 0)
    assert top.access(False, tile_address(1, COMMIT)) == ("ERROR", 0)


def test_stage_positions_read_back_and_reset():
    top = Top()
    assert [top.access(False, STAGE_POS + tile)[1] for tile in range(8)] == list(range(8))
    assert top.access(True, STAGE_POS + 5, 0xFFF9) == ("DONE", 0)
    assert top.access(False, STAGE_POS + 5) == ("DONE", 1)
    top.reset_core()
    assert top.access(False, STAGE_POS + 5) == ("DONE", 5)


def reverse_route(positions, late_release):
    """Sample stream to tile 3, FIFO 3 to tile 0, with no route for FIFO 0 yet."""
    top = Top()
    for tile, position in positions.items():
        assert top.access(True, STAGE_POS + tile, position)[0] == "DONE"
    for tile in (3, 0):
        programs.passthrough_program().install(top.tiles[tile])
    top.xbar_sel[3] = SAMPLE_SOURCE
    top.xbar_sel[0] = 3
    generator = random.Random(29)
    words = [generator.getrandbits(128) for _ in range(300)]
    top.feed(words)
    top.tiles[3].release()
    if late_release:
        top.run()
        assert top.full(3) and not top.fifos[0]
    top.tiles[0].release()
    top.run()
    return top, words


@pytest.mark.parametrize("late_release", [False, True])
def test_reverse_route_deadlocks_with_reset_positions(late_release):
    top, _ = reverse_route({}, late_release)

    # FIFO 3 full stalls tile 0, its only reader, at any level of FIFO 0
    assert top.full(3) and top.stalled(0)
    assert top.full(0) != late_release
    top.xbar_sel[RESULT_DESTINATION] = 0
    top.run()
    assert top.full(3) and top.stalled(0) and not top.settled()
    assert len(top.results) == (0 if late_release else FIFO_DEPTH)


@pytest.mark.parametrize("late_release", [False, True])
def test_reverse_route_drains_with_positions_in_route_order(late_release):
    top, words = reverse_route({3: 0, 0: 1, 1: 2, 2: 3}, late_release)
    assert top.full(0) and top.stalled(3) and top.stalled(0)
    top.xbar_sel[RESULT_DESTINATION] = 0
    top.run()
    assert top.settled() and len(top.results) == len(words)


def test_core_reset_restores_register_defaults():
    top = Top()
    top.access(True, 0x0003, 8)
    top.access(True, tile_address(4, 0x005), 0x0F)
    top.reset_core()
    assert top.access(False, 0x0003) == ("DONE", 0xF)
    assert top.access(False, tile_address(4, 0x005)) == ("DONE", 0xFF)
    assert top.access(False, tile_address(4, CTRL)) == ("DONE", 1)


# Generated cases

def test_generated_cases_are_current():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_fails_on_an_edited_case(tmp_path):
    command = [sys.executable, str(MODEL_DIR / "gen_cases.py"), "--output", str(tmp_path), "sparse"]
    subprocess.run(command, check=True, capture_output=True)
    assert subprocess.run(command + ["--check"], capture_output=True).returncode == 0
    expect = tmp_path / "sparse" / "expect.hex"
    lines = expect.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    expect.write_text("\n".join(lines) + "\n")
    assert subprocess.run(command + ["--check"], capture_output=True).returncode == 1
