# Model unit checks

import cmath
import filecmp
import json
import math
import os
import random
import subprocess
import sys
from decimal import Decimal, getcontext

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

from model import (SINE, AmbiguousTiming, Drive, End, Reset, SpecGap, bins_in_order, boundaries, fft,  # noqa: E402
                   mix, power, reference, run_case, sine, slice_map, twiddle)
from model.casefile import deadline_lines, decode, encode  # noqa: E402
from model.havre_esp import CaseResult, Pulse, Segment  # noqa: E402
from model.packets import (echo_packet, read_packet, reference_word, slice_words,  # noqa: E402
                           write_packet)
from model.timing import Counter  # noqa: E402
from gen_cases import CASES, REVIEW_RUNS  # noqa: E402

getcontext().prec = 50


def decimal_pi():
    def arctan_inverse(x):
        total = term = Decimal(1) / x
        square = x * x
        k = 1
        while abs(term) > Decimal(10) ** -48:
            term /= -square
            total += term / (2 * k + 1)
            k += 1
        return total
    return 16 * arctan_inverse(Decimal(5)) - 4 * arctan_inverse(Decimal(239))


def decimal_sin(x):
    total = term = x
    k = 1
    while abs(term) > Decimal(10) ** -48:
        term *= -x * x / ((2 * k) * (2 * k + 1))
        total += term
        k += 1
    return total


def round_half_up(value):
    return int((value + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))


# Sine table and reference

def test_sine_table_against_series():
    pi = decimal_pi()
    expected = [round_half_up(8191 * decimal_sin(2 * pi * (Decimal(i) + Decimal("0.5")) / 512)) for i in range(128)]
    assert SINE == expected
    assert SINE[0] == 50 and SINE[1] == 151 and SINE[127] == 8191


def test_sine_quadrants():
    for index in range(128):
        assert sine(index) == SINE[index]
        assert sine(index + 128) == SINE[127 - index]
        assert sine(index + 256) == -SINE[index]
        assert sine(index + 384) == -SINE[127 - index]


def test_reference_closed_form():
    start_frequency, start_phase, rate = 0x123456, 0x9C, 0x000731
    values = reference(reference_word(start_frequency, start_phase), rate, 256)
    for n in (0, 1, 2, 77, 255):
        phase = (start_phase * 65536 + n * start_frequency + rate * n * (n - 1) // 2) % (1 << 24)
        index = ((phase + 16384) >> 15) % 512
        assert values[n] == (sine(index + 128), sine(index))


def test_reference_quarter_turn():
    # P0 = 0x40 is a quarter turn, so the first index is 128
    assert reference(reference_word(0, 0x40), 0, 1)[0] == (-50, 8191)


def test_mixer_rounds_half_up():
    assert mix((1024, 0), (8191, 50)) == (8191, -50)
    assert mix((1, 0), (512, 0)) == (1, 0)
    assert mix((1, 0), (-512, 0)) == (0, 0)
    assert mix((0, 1), (0, 512)) == (1, 0)


# FFT

def fft_error_bound(amplitude, points):
    stages = int(math.log2(points))
    error = 0.0
    for stage in range(stages):
        error += 0.5
        block = points >> stage
        if stage % 2 == 1 and 2 * block > 4:
            error = math.sqrt(2) * error + 0.5 + 2 * (amplitude + stages) * 0.5 / 8192
    return error


def dft_error(samples, positions):
    points = len(samples)
    spectrum = bins_in_order(positions)
    worst = 0.0
    for k in range(points):
        exact = sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * n * k / points) for n in range(points)) / points
        worst = max(worst, abs(spectrum[k][0] - exact.real), abs(spectrum[k][1] - exact.imag))
    return worst


@pytest.mark.parametrize("points", [8, 16, 128, 256])
def test_fft_against_exact_dft(points):
    rng = random.Random(points)
    amplitude = 23000
    samples = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(points)]
    assert dft_error(samples, fft(samples)) <= fft_error_bound(amplitude, points)


def test_fft_check_rejects_a_wrong_transform():
    rng = random.Random(5)
    samples = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(64)]
    positions = fft(samples)
    swapped = positions[:]
    swapped[1], swapped[2] = swapped[2], swapped[1]
    assert dft_error(samples, swapped) > fft_error_bound(9000, 64)


def test_fft_of_a_constant():
    positions = fft([(8191, -50)] * 256)
    assert positions[0] == (8191, -50)
    assert all(word == (0, 0) for word in positions[1:])


def test_twiddle_coefficients():
    assert twiddle(0, 256) == (8192, 0)
    assert twiddle(64, 256) == (0, -8192)
    assert twiddle(128, 256) == (-8192, 0)
    for index in range(1, 192):
        c, d = twiddle(index, 256)
        assert -8192 <= c <= 8191 and -8192 <= d <= 8191


# Power and slices

def test_power():
    assert power((45, 0)) == 0
    assert power((46, 0)) == 1
    assert power((32, 32)) == 1
    assert power((8191, -50)) == 16381
    assert power((-32768, -32768)) == 1 << 19


def test_slice_map():
    assert slice_map([0] + [255] * 15, 256) == [0] * 256
    halves = slice_map([0, 128] + [255] * 14, 256)
    assert halves[127] == 0 and halves[128] == 1 and halves[255] == 1
    middle = slice_map([64, 192] + [255] * 14, 256)
    assert middle[63] is None and middle[64] == 0 and middle[191] == 0 and middle[192] == 1
    assert slice_map([0] * 16, 256) == [None] * 256
    assert slice_map([255] * 16, 256) == [None] * 256
    assert slice_map([128] + [255] * 15, 128) == [None] * 64 + [0] * 64
    assert boundaries(slice_words(list(range(16)))) == list(range(16))


# Packets through the whole model

def drive_packets(packets, ready=True, gap=20):
    ops = [Reset(2), Drive(True, True, True, 0)]
    for words in packets:
        for index, word in enumerate(words):
            ops.append(Drive(ready, True, index == len(words) - 1, word))
        ops.extend(Drive(ready, False, False, 0) for _ in range(gap))
    return ops


def test_configuration_replies():
    ops = drive_packets([read_packet(0, 0), write_packet(1, 5, 0xCAFEF00D), read_packet(1, 5),
                         read_packet(9, 7), [0x5 << 28], read_packet(0, 4)]) + [End()]
    result = run_case(ops)
    assert result.noops == 1
    assert result.replies == [
        [0x0200000000000000, 0x45530108],
        [0x0200000100000005, 0xCAFEF00D],
        [0x0280000900000007, 0],
        [0x0200000000000004, 2],
    ]
    assert result.readouts == []


def test_dc_echo_readout():
    # A constant sample mixed with the phase-zero reference puts 16381 in bin 0
    packets = [write_packet(1, 0, reference_word(0, 0)), write_packet(2, 0, slice_words([0] + [255] * 15)[0]),
               write_packet(2, 1, slice_words([0] + [255] * 15)[1]),
               echo_packet(0, 0x0000, [(1024, 0)] * 256), echo_packet(0, 0, [(0, 0)] * 256, discard=True)]
    result = run_case(drive_packets(packets) + [End()])
    assert result.readouts == [[0x0100000000000000, 16381] + [0] * 6 + [1 << 32]]


def test_zero_fill_drops_an_echo():
    short = echo_packet(0, 0, [(1, 1)] * 4)
    whole = echo_packet(0, 0x0800, [(0, 0)] * 256)
    ops = drive_packets([short], gap=0) + drive_packets([whole, read_packet(0, 6), read_packet(0, 5)])[2:]
    result = run_case(ops + [End()])
    assert [reply[1] for reply in result.replies] == [1, 1]


def test_reply_queue_drops_under_a_stall():
    ops = drive_packets([read_packet(0, 0)] * 6, ready=False, gap=2) + [Drive(False, False, False, 0)] * 100
    ops += [Drive(True, False, False, 0)] * 200
    ops += drive_packets([read_packet(0, 8)])[2:] + [End()]
    result = run_case(ops)
    assert len(result.replies) == 5
    assert result.replies[-1][1] == 2


def test_reply_bound_counts_ready_cycles_from_the_eleventh():
    # Read at cycle 1, so the 15th ready cycle from cycle 12 is cycle 26
    free = run_case(drive_packets([read_packet(0, 0)]) + [End()])
    assert free.reply_deadlines == [(0, 26)]

    # Ready stays low to the end at cycle 22, so the no-op packet ends by 30 and the reply by 45
    stalled = run_case(drive_packets([read_packet(0, 0)], ready=False) + [End()])
    assert stalled.reply_deadlines == [(0, 45)]


def test_reply_deadlines_count_the_reset_lines():
    first = drive_packets([read_packet(0, 0)], gap=40)
    second = drive_packets([read_packet(0, 1)])
    ops = first + second + [End()]
    result = run_case(ops)
    assert result.reply_deadlines == [(0, 26), (1, 26)]
    lines = deadline_lines(result)
    assert lines == [2, 27, 70]
    assert isinstance(ops[lines[2] - 26 - 1], Reset)


def test_ambiguous_reads_are_refused():
    ops = drive_packets([read_packet(0, 0)] * 4, ready=False, gap=2)
    ops += [Drive(True, False, False, 0)] * 3 + drive_packets([read_packet(0, 0)])[2:] + [End()]
    with pytest.raises(AmbiguousTiming):
        run_case(ops)


def test_reads_after_the_ending_write_are_refused():
    ops = drive_packets([write_packet(0, 1, 1)], gap=400)
    ops += drive_packets([write_packet(3, 7, 0x1234), read_packet(3, 7)], gap=30)[2:]
    ops += drive_packets([write_packet(0, 1, 0), read_packet(3, 7), read_packet(5, 7)], gap=0)[2:]
    ops += [Drive(True, False, False, 0)] * 60 + [End()]
    assert run_case(ops).replies == [
        [0x0200000300000007, 0x1234],
        [0x0280000300000007, 0],
        [0x0280000500000007, 0],
    ]


def test_chirp_rate_keeps_24_bits():
    ops = drive_packets([write_packet(0, 3, 0xFFAAAAAA), read_packet(0, 3),
                         write_packet(0, 3, 0x00555555), read_packet(0, 3)]) + [End()]
    assert [reply[1] for reply in run_case(ops).replies] == [0xAAAAAA, 0x555555]


def test_released_cell_queues_again():
    # Cell 0 stops waiting once the packer has read it, although its packet is held
    bounds = slice_words([0] + [255] * 15)
    tables = [write_packet(1, 0, reference_word(0, 0)), write_packet(1, 4, reference_word(0, 0)),
              write_packet(2, 0, bounds[0]), write_packet(2, 1, bounds[1]),
              write_packet(2, 4, bounds[0]), write_packet(2, 5, bounds[1])]
    echoes = [echo_packet(0, 0x0000, [(1024, 0)] * 256), echo_packet(0, 0x0800, [(512, 0)] * 256),
              echo_packet(0, 0x0000, [(256, 0)] * 256), echo_packet(0, 0, [(0, 0)] * 256, discard=True)]
    ops = drive_packets(tables) + drive_packets(echoes, ready=False)[2:] + [End()]
    result = run_case(ops)
    assert [(packet[0] >> 32) & 0x1F for packet in result.readouts] == [0, 1, 0]
    assert [packet[8] >> 32 for packet in result.readouts] == [1, 1, 1]
    assert result.readouts[0][1] != result.readouts[2][1]


def test_sums_and_counters_saturate():
    segment = Segment(0, [], False, 256, 1, CaseResult())
    segment.open_cells[0] = 3
    segment.sums[3 << 4] = (1 << 32) - 100
    pulse = Pulse(0, 0, False)
    pulse.cell, pulse.last_cycle = 3, 0
    pulse.samples = [(1024, 0)] * 256
    pulse.slice_words = tuple(slice_words([0] + [255] * 15))
    segment.accumulate(pulse)
    assert segment.sums[3 << 4] == (1 << 32) - 1
    assert segment.sums[(3 << 4) + 15] == 1
    counter = Counter("PACKET_DROPS")
    for cycle in range(70000):
        counter.add(cycle, cycle)
    assert counter.value(80000, 0) == 0xFFFF


def test_echo_on_unwritten_tables_is_reported():
    result = run_case(drive_packets([echo_packet(1, 0x4400, [(5, 5)] * 256)]) + [End()])
    assert len(result.warnings) == 2


def test_open_question_is_raised():
    ops = drive_packets([echo_packet(0, 0, [(0, 0)] * 4), write_packet(0, 1, 1), write_packet(0, 1, 0)])
    with pytest.raises(SpecGap):
        run_case(ops + [End()])


def test_reset_below_minimum_is_rejected():
    with pytest.raises(ValueError):
        run_case([Reset(1), End()])


def test_stimulus_encoding():
    ops = [Reset(37), Drive(True, True, False, 0x1234ABCD), Drive(False, False, True, 0), End()]
    words = [encode(op) for op in ops]
    assert words == [0x1000000000000025, 0x000001041234ABCD, 0x0000000200000000, 0x2000000000000000]
    assert [decode(word) for word in words] == ops


# Committed cases

def test_every_case_is_a_bench_run():
    with open(os.path.join(ROOT, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    bench_runs = [entry.split("=", 1)[1] for entry in plusargs if entry.startswith("+test=")]
    assert sorted(bench_runs) == sorted(set(CASES) - set(REVIEW_RUNS))


@pytest.mark.parametrize("run", CASES)
def test_committed_case_matches_the_model(run, tmp_path):
    command = [sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), run, "--output", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    names = sorted(os.listdir(tmp_path / run))
    committed = os.path.join(ROOT, "tests", "cases", run)
    _, differ, missing = filecmp.cmpfiles(committed, tmp_path / run, names, shallow=False)
    assert not differ and not missing, f"tests/cases/{run} differs from tests/gen_cases.py in {differ + missing}"
