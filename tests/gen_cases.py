#!/usr/bin/env python3
# Havre-ESP bench cases

import argparse
import cmath
import math
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.casefile import write_case  # noqa: E402
from model.havre_esp import CaseResult, Drive, End, Reset, Segment, run_case, split_segments  # noqa: E402
from model.packets import (REG_CHIRP_RATE, REG_CONTROL, REG_ECHO_DROPS, REG_ECHO_ERRORS,  # noqa: E402
                           REG_ID, REG_OVERRUNS, REG_PACKET_DROPS, REG_REPLY_DROPS, REG_STATUS,
                           TARGET_BANK0, TARGET_REFERENCE, TARGET_REGISTERS, TARGET_RING_HALF,
                           TARGET_RING_QUARTER, TARGET_SLICE, echo_packet, read_packet,
                           reference_address, reference_word, slice_address, slice_words,
                           write_packet)
from model.timing import AmbiguousTiming  # noqa: E402

GENERATOR = "tests/gen_cases.py"
POINTS = 128
PERIOD = POINTS + 8
PHASE_MASK = (1 << 24) - 1
RUNS = ["workload", "hazard", "reset", "backpressure", "errors", "memtest", "flush", "queue", "memtest_end"]

# Review cases stay out of the sign-off bench while the RTL fails them (make review-cases runs them)
REVIEW_RUNS = []
CASES = RUNS + REVIEW_RUNS


def azimuth_of(cell, step_in_cell=0, offset=0):
    """Azimuth of a cell; step_in_cell picks the first or second slice step of the cell."""
    return (cell << 11) | (step_in_cell << 10) | offset


def doppler_word(beam, step):
    frequency = (beam << 22) + round(300000 * math.sin(2 * math.pi * step / 128)) + 0x20000
    return reference_word(frequency, (step * 37 + beam * 91) & 0xFF)


def ramp_bounds(beam, step):
    start = 2 + (step * 3 + beam * 5) % 20
    width = 9 + (step + 2 * beam) % 8
    bounds = [min(start + j * width, 255) for j in range(16)]
    if step % 5 == 0:
        bounds[-1] = 255
    return bounds


class Builder:
    """Collects stimulus lines and keeps what the stream has written since the last reset."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.cycle = 0
        self.ready_plan = {}
        self.reference = {}
        self.slices = {}
        self.chirp_rate = 0

    # Lines

    def reset(self, hold=2):
        self.ops.append(Reset(hold))
        self.cycle = 0
        self.ready_plan = {}
        self.reference = {}
        self.slices = {}
        self.chirp_rate = 0

    def drive(self, valid=False, last=False, data=0):
        ready = self.ready_plan.pop(self.cycle, 1)
        self.ops.append(Drive(ready, valid, last, data))
        self.cycle += 1

    def idle(self, count):
        for _ in range(count):
            self.drive()

    def idle_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"{self.name}: cycle {cycle} already passed ({self.cycle})")
        self.idle(cycle - self.cycle)

    def send(self, words, bubbles=None):
        first = self.cycle
        for index, word in enumerate(words):
            if bubbles:
                self.idle(bubbles(index))
            self.drive(True, index == len(words) - 1, word)
        return first, self.cycle - 1

    def end(self):
        self.ops.append(End())

    # Output ready

    def stall(self, start, length):
        for cycle in range(start, start + length):
            self.ready_plan[cycle] = 0

    def release(self, start, length):
        for cycle in range(start, start + length):
            self.ready_plan.pop(cycle, None)

    def random_ready(self, start, length, low_probability):
        for cycle in range(start, start + length):
            if self.rng.random() < low_probability:
                self.ready_plan[cycle] = 0

    # Packets

    def noop(self, beats=1):
        return self.send([0] * beats)

    def write(self, target, address, data, reserved=0, bubbles=None):
        if target == TARGET_REFERENCE:
            self.reference[address] = data & 0xFFFFFFFF
        elif target == TARGET_SLICE:
            self.slices[address] = data
        elif target == TARGET_REGISTERS and address == REG_CHIRP_RATE:
            self.chirp_rate = data & 0xFFFFFF
        return self.send(write_packet(target, address, data, reserved), bubbles)

    def read(self, target, address, reserved=0):
        return self.send(read_packet(target, address, reserved))

    def write_register(self, address, value):
        return self.write(TARGET_REGISTERS, address, value)

    def read_register(self, address):
        return self.read(TARGET_REGISTERS, address)

    def write_reference(self, beam, azimuth, word):
        return self.write(TARGET_REFERENCE, reference_address(beam, azimuth), word)

    def write_slices(self, beam, azimuth, bounds):
        words = slice_words(bounds)
        self.write(TARGET_SLICE, slice_address(beam, azimuth, 0), words[0])
        return self.write(TARGET_SLICE, slice_address(beam, azimuth, 1), words[1])

    def write_entries(self, beam, azimuth, bounds=None):
        """Write the reference and slice entries that an echo at this azimuth reads."""
        step = azimuth >> 10
        self.write_reference(beam, azimuth, doppler_word(beam, azimuth >> 9))
        self.write_slices(beam, azimuth, bounds if bounds is not None else ramp_bounds(beam, step))

    def fill_tables(self):
        for address in range(256):
            self.write(TARGET_REFERENCE, address, doppler_word(address >> 7, address & 0x7F))
        for entry in range(128):
            words = slice_words(ramp_bounds(entry >> 6, entry & 0x3F))
            self.write(TARGET_SLICE, 2 * entry, words[0])
            self.write(TARGET_SLICE, 2 * entry + 1, words[1])

    # Echoes

    def samples(self, beam, azimuth, tones=(), noise=0.0, full_scale=0, white=0):
        """Chirped tones at given bins plus noise, as the receiver would deliver them."""
        word = self.reference.get(reference_address(beam, azimuth))
        if word is None:
            raise ValueError(f"{self.name}: reference entry of beam {beam} azimuth {azimuth:#06x} not written")
        frequency = word & PHASE_MASK
        phase = ((word >> 24) & 0xFF) << 16
        values = []
        for n in range(POINTS):
            turn = phase / (1 << 24)
            value = complex(0, 0)
            for bin_index, amplitude, offset in tones:
                value += amplitude * cmath.exp(2j * math.pi * (turn + bin_index * n / POINTS + offset))
            if noise:
                value += complex(self.rng.gauss(0, noise), self.rng.gauss(0, noise))
            if white:
                value += complex(self.rng.uniform(-white, white), self.rng.uniform(-white, white))
            values.append((clip(round(value.real)), clip(round(value.imag))))
            phase = (phase + frequency) & PHASE_MASK
            frequency = (frequency + self.chirp_rate) & PHASE_MASK
        for _ in range(full_scale):
            index = self.rng.randrange(POINTS)
            values[index] = (self.rng.choice((-2048, 2047)), self.rng.choice((-2048, 2047)))
        return values

    def echo(self, beam, azimuth, samples=None, discard=False, reserved=None, bubbles=None, **signal):
        if samples is None:
            if discard:
                samples = [(self.rng.randrange(-64, 64), self.rng.randrange(-64, 64)) for _ in range(POINTS)]
            else:
                samples = self.samples(beam, azimuth, **signal)
        if not discard and slice_address(beam, azimuth, 0) not in self.slices:
            raise ValueError(f"{self.name}: slice entry of beam {beam} azimuth {azimuth:#06x} not written")
        return self.send(echo_packet(beam, azimuth, samples, discard, reserved), bubbles)

    def echo_at(self, cycle, beam, azimuth, **arguments):
        self.idle_until(cycle)
        return self.echo(beam, azimuth, **arguments)

    def final_reads(self, gap=1500, spacing=32):
        """Read every counter, STATUS and the plain registers after the output has drained."""
        self.idle(gap)
        for address in (REG_ID, REG_CONTROL, REG_CHIRP_RATE, REG_PACKET_DROPS, REG_ECHO_ERRORS,
                        REG_ECHO_DROPS, REG_OVERRUNS, REG_REPLY_DROPS, REG_STATUS):
            self.read_register(address)
            self.idle(spacing - 1)


def clip(value):
    return max(-2048, min(2047, value))


def tone(bin_index, amplitude, offset=0.0):
    return (bin_index, amplitude, offset)


def opening(builder, hold=4):
    builder.reset(hold)
    builder.noop()


# Runs

def build_workload(builder):
    opening(builder)
    builder.write_register(REG_CHIRP_RATE, 0x000240)
    builder.fill_tables()

    # Send echoes back to back, one every N + 8 cycles
    start = builder.cycle + 8
    azimuths = [0x2100, 0x9A40]
    echoes = 48
    for index in range(echoes):
        beam = index % 2
        cycle = start + index * PERIOD
        azimuth = azimuths[beam]
        if index == 20:
            builder.idle_until(cycle - 4)
            builder.write_register(REG_CHIRP_RATE, 0x0003A0)
        if index == 31:
            builder.idle_until(cycle - 6)
            bounds = [0, 6, 12, 20, 30, 44, 60, 80, 104, 130, 150, 170, 190, 210, 232, 255]
            builder.write_slices(beam, azimuth, bounds)
        tones = [tone(12 + (index * 37) % 230, 700 + 25 * (index % 12), index / 7.0)]
        if index % 3 == 0:
            tones.append(tone((index * 53 + 90) % 256, 260, 0.3))
        builder.echo_at(cycle, beam, azimuth, tones=tones, noise=45.0,
                        full_scale=6 if index in (5, 17, 33) else 0)
        azimuths[beam] = (azimuth + 700) & 0xFFFF

    # Flush the pipeline so every cell is read out
    builder.echo_at(start + echoes * PERIOD, 0, 0, discard=True)
    builder.final_reads()
    builder.end()


def build_hazard(builder):
    opening(builder)
    builder.write_register(REG_CHIRP_RATE, 0x000100)
    full = [0] + [255] * 15
    halves = [0, 128] + [255] * 14
    middle = [0, 64, 192] + [255] * 13
    top = [0, 16, 32, 48, 64, 80, 96, 112, 128, 144, 160, 176, 192, 208, 240, 255]
    rng = builder.rng
    unordered = [rng.randrange(256) for _ in range(16)]
    repeated = [10, 10, 10, 40, 40, 90, 90, 90, 91, 200, 200, 255, 255, 255, 255, 255]
    blocks = [
        # beam, cell, slice step within the cell, boundaries, echoes, signal
        (0, 1, 0, full, 5, "white"),
        (0, 2, 0, halves, 5, "white"),
        (0, 3, 0, middle, 5, "white"),
        (0, 4, 1, top, 4, "tones"),
        (0, 8, 0, ramp_bounds(0, 16), 4, "white"),
        (1, 9, 0, full, 3, "tone"),
        (1, 13, 1, unordered, 3, "white"),
        (1, 14, 0, [0] * 16, 2, "white"),
        (1, 15, 0, [255] * 16, 2, "white"),
        (1, 17, 0, repeated, 3, "white"),
    ]
    for beam, cell, step, bounds, _, _ in blocks:
        builder.write_entries(beam, azimuth_of(cell, step), bounds)
    shared = 12
    for beam in (0, 1):
        builder.write_entries(beam, azimuth_of(shared), full)
        builder.write_entries(beam, azimuth_of(shared, 1), halves)
    builder.write_entries(0, azimuth_of(20, 0), full)
    builder.write_entries(0, azimuth_of(20, 1), middle)

    def signal(kind):
        if kind == "white":
            return {"white": 2047.0}
        if kind == "tone":
            return {"tones": [tone(rng.randrange(256), 1440.0, rng.random()), tone(rng.randrange(256), 1440.0)]}
        return {"tones": [tone(255, 1000.0), tone(0, 900.0), tone(rng.randrange(256), 600.0)], "noise": 20.0}

    # Hammer one sum group per block, echoes back to back
    cycle = builder.cycle + 8
    for beam, cell, step, bounds, count, kind in blocks:
        for _ in range(count):
            builder.echo_at(cycle, beam, azimuth_of(cell, step), full_scale=8, **signal(kind))
            cycle += PERIOD

    # Alternate the beams on one bank word pair, then switch the slice step inside the cell
    for index in range(6):
        beam = index % 2
        builder.echo_at(cycle, beam, azimuth_of(shared, int(index >= 4)), white=2047.0)
        cycle += PERIOD

    # Rewrite the slice entry in the gap right before the header that reads it
    for index in range(4):
        step = index % 2
        if index == 2:
            builder.idle_until(cycle - 6)
            builder.write_slices(0, azimuth_of(20, 0), halves)
        builder.echo_at(cycle, 0, azimuth_of(20, step), white=2047.0, full_scale=20)
        cycle += PERIOD

    builder.echo_at(cycle, 0, 0, discard=True)
    builder.final_reads()
    builder.end()


def reset_tables(builder, cells):
    for beam, cell in cells:
        builder.write_entries(beam, azimuth_of(cell))


def cut_at_random_point(builder, first, last):
    """Drop the lines after a random cycle at which a reset leaves every packet sent or unsent."""
    candidates = list(range(first, last))
    builder.rng.shuffle(candidates)
    segment_start = len(builder.ops) - builder.cycle
    for cycle in candidates[:60]:
        ops = builder.ops[:segment_start + cycle]
        try:
            run_case(ops + [Reset(2), Drive(1, 1, 1, 0), End()], POINTS)
        except AmbiguousTiming:
            continue
        print(f"  {builder.name}: reset placed at cycle {cycle} of the segment")
        builder.ops = ops
        builder.cycle = cycle
        builder.ready_plan = {}
        return
    raise SystemExit(f"{builder.name}: no cycle in [{first}, {last}) gives an unambiguous reset")


def build_reset(builder):
    rng = builder.rng

    # Reset alone in mid-traffic, inside an echo
    opening(builder, 2)
    builder.read_register(REG_CHIRP_RATE)
    cells = [(0, 2), (0, 3), (1, 6)]
    reset_tables(builder, cells)
    builder.write_register(REG_CHIRP_RATE, 0x000155)
    cycle = builder.cycle + 10
    for beam, cell in [(0, 2), (1, 6), (0, 2), (1, 6), (0, 3), (1, 6), (0, 3), (1, 6)]:
        builder.echo_at(cycle, beam, azimuth_of(cell), tones=[tone(rng.randrange(256), 900.0)], noise=30.0)
        cycle += PERIOD
    builder.idle_until(cycle)
    cut = builder.samples(0, azimuth_of(3), tones=[tone(40, 800.0)])
    words = echo_packet(0, azimuth_of(3), cut)
    builder.send(words[:120])
    remainder = words[120:]

    # Let the receiver finish the cut echo after the reset, which the parser drops
    builder.reset(2)
    builder.send(remainder)
    builder.read_register(REG_CHIRP_RATE)
    cells = [(1, 5), (1, 6), (0, 9)]
    reset_tables(builder, cells)
    cycle = builder.cycle + 10
    builder.echo_at(cycle, 1, azimuth_of(5), tones=[tone(77, 1200.0)])
    builder.echo_at(cycle + PERIOD, 0, azimuth_of(9), tones=[tone(15, 600.0)])

    # Hold the output so the readout of cell 5 is cut by the next reset
    stall_start = builder.cycle
    builder.stall(stall_start, 10 * PERIOD)
    builder.echo_at(cycle + 2 * PERIOD, 1, azimuth_of(6), tones=[tone(9, 600.0)])
    builder.echo_at(cycle + 3 * PERIOD, 0, 0, discard=True)
    builder.idle(190)
    for offset in (0, 7, 30):
        builder.release(builder.cycle + offset, 1)
    builder.idle(60)

    # Cut an echo on the input together with the readout, which takes one more beat in the last cycle
    cut = builder.samples(0, azimuth_of(9), tones=[tone(60, 700.0)])
    words = echo_packet(0, azimuth_of(9), cut)
    builder.release(builder.cycle + 69, 1)
    builder.send(words[:70])
    remainder = words[70:]

    # Reset during the memory test, held longer
    builder.reset(40)
    builder.send(remainder)
    builder.read_register(REG_CONTROL)
    reset_tables(builder, [(0, 1)])
    builder.write_register(REG_CONTROL, 1)
    builder.idle(400)
    builder.read_register(REG_STATUS)
    builder.idle(40)
    for address in (0, 17, 255):
        builder.write(TARGET_RING_HALF, address, 0x5A5A0000 | address)
        builder.write(TARGET_BANK0 + 2, address, 0xC3C30000 | address)
    builder.read(TARGET_RING_HALF, 17)
    builder.idle(37)
    builder.write(TARGET_RING_QUARTER, 3, 0x12345678)

    # Reset during the accumulator clear after the memory test
    builder.reset(2)
    builder.noop()
    builder.read_register(REG_STATUS)
    builder.idle(40)
    builder.write_register(REG_CONTROL, 1)
    builder.idle(300)
    builder.write(TARGET_BANK0 + 1, 9, 0xFFFFFFFF)
    builder.idle(20)
    builder.write_register(REG_CONTROL, 0)
    builder.idle(100)

    # Reset during the zero fill of a short echo
    builder.reset(3)
    builder.noop()
    builder.read_register(REG_ID)
    cells = [(0, 4), (1, 4)]
    reset_tables(builder, cells)
    cycle = builder.cycle + 10
    builder.echo_at(cycle, 0, azimuth_of(4), tones=[tone(100, 1000.0)])
    builder.echo_at(cycle + PERIOD, 1, azimuth_of(4), tones=[tone(100, 1000.0)])
    short = builder.samples(0, azimuth_of(4), tones=[tone(3, 500.0)])[:30]
    builder.echo_at(cycle + 2 * PERIOD, 0, azimuth_of(4), samples=short)
    builder.idle(90)

    # Reset while replies wait in the queue and reads are being dropped
    builder.reset(2)
    builder.noop()
    builder.read_register(REG_CHIRP_RATE)
    builder.write_register(REG_CHIRP_RATE, 0x00ABCD)
    builder.idle(60)
    builder.stall(builder.cycle, 500)
    for address in (REG_ID, REG_CHIRP_RATE, REG_CONTROL, REG_ID, REG_ID, REG_CHIRP_RATE):
        builder.read_register(address)
        builder.idle(5)
    builder.idle(100)

    # Reset from a random point of busy traffic
    builder.reset(17)
    builder.noop()
    builder.read_register(REG_CONTROL)
    cells = [(0, 20), (0, 21), (1, 22), (1, 24)]
    reset_tables(builder, cells)
    builder.write_register(REG_CHIRP_RATE, 0x000077)
    builder.random_ready(builder.cycle, 3000, 0.3)
    traffic_start = builder.cycle
    cycle = builder.cycle + 10
    for beam, cell in [(0, 20), (1, 22), (0, 20), (1, 22), (0, 21), (1, 24), (0, 21), (1, 24)]:
        builder.echo_at(cycle, beam, azimuth_of(cell), white=1500.0)
        builder.read_register(REG_ID)
        cycle += PERIOD
    builder.idle(200)
    cut_at_random_point(builder, traffic_start + 3 * PERIOD, builder.cycle)

    # Finish with clean traffic after a minimum reset
    builder.reset(2)
    builder.noop()
    builder.read_register(REG_CONTROL)
    cells = [(0, 30), (0, 31), (1, 30)]
    reset_tables(builder, cells)
    builder.write_register(REG_CHIRP_RATE, 0x000300)
    cycle = builder.cycle + 10
    for beam, cell in [(0, 30), (1, 30), (0, 31), (1, 30)]:
        builder.echo_at(cycle, beam, azimuth_of(cell), tones=[tone(rng.randrange(256), 1100.0)], noise=25.0)
        cycle += PERIOD
    builder.echo_at(cycle, 1, 0, discard=True)
    builder.final_reads()
    builder.end()


def build_backpressure(builder):
    rng = builder.rng
    opening(builder)
    builder.write_register(REG_CHIRP_RATE, 0x000180)
    builder.fill_tables()

    # Random output ready with single-cycle stalls and a few longer ones
    first = builder.cycle
    traffic = 30 * PERIOD
    builder.random_ready(first, traffic, 0.3)
    cursor = first + 400
    while cursor < first + traffic - 300:
        builder.stall(cursor, rng.randrange(20, 160))
        cursor += rng.randrange(600, 900)

    # Send echoes with cells changing every second echo of a beam, reads in some gaps
    cycle = first + 8
    azimuths = [0x0400, 0x8800]
    for index in range(30):
        beam = index % 2
        builder.echo_at(cycle, beam, azimuths[beam], tones=[tone(rng.randrange(256), 1000.0)], noise=40.0)
        if index % 3 == 1:
            builder.read(TARGET_REFERENCE, rng.randrange(256))
        azimuths[beam] = (azimuths[beam] + 1024) & 0xFFFF
        cycle += PERIOD

    # Hold the output for a long stall with more reads than the queue holds
    builder.idle_until(cycle + 400)
    stall_start = builder.cycle
    stall_length = 2000
    builder.stall(stall_start, stall_length)
    cycle = stall_start + 20
    for index in range(7):
        beam = index % 2
        builder.echo_at(cycle, beam, azimuths[beam], tones=[tone(rng.randrange(256), 900.0)])
        azimuths[beam] = (azimuths[beam] + 1024) & 0xFFFF
        for _ in range(2):
            builder.read_register(REG_CHIRP_RATE if index % 2 else REG_ID)
        cycle += PERIOD
    builder.idle_until(stall_start + stall_length + 600)

    # Send echoes with bubbles on the input under random ready
    builder.random_ready(builder.cycle, 4 * 400, 0.5)
    for index in range(4):
        beam = index % 2
        start = builder.cycle
        builder.echo(beam, azimuths[beam], tones=[tone(rng.randrange(256), 1000.0)],
                     bubbles=lambda _: 1 if rng.random() < 0.2 else 0)
        builder.read_register(REG_CHIRP_RATE)
        builder.write(TARGET_REFERENCE, 5, 0x00F00F00, bubbles=lambda _: rng.randrange(3))
        builder.read(TARGET_REFERENCE, 5)
        azimuths[beam] = (azimuths[beam] + 1024) & 0xFFFF
        builder.idle_until(start + 400)
    builder.echo(1, 0, discard=True)
    builder.final_reads(gap=2000)
    builder.end()


def build_errors(builder):
    rng = builder.rng
    builder.reset(5)
    builder.noop(3)
    builder.noop(1)
    builder.noop(5)
    builder.write_register(REG_CHIRP_RATE, 0xFF000321)
    cells = [(0, 20), (0, 21), (1, 6), (1, 7), (0, 10), (0, 11), (0, 12), (1, 2), (1, 3), (0, 3),
             (0, 5), (0, 6), (1, 26), (1, 27)]
    reset_tables(builder, cells)

    # Drop unknown types and wrong lengths
    builder.send([0x4 << 28])
    builder.send([(0xF << 28) | 0x123] + [rng.getrandbits(32) for _ in range(4)])
    builder.send([0x7 << 28] + [rng.getrandbits(32) for _ in range(299)])
    builder.send(write_packet(TARGET_REFERENCE, 0, 0x11111111)[:2])
    builder.send(write_packet(TARGET_REFERENCE, 0, 0x22222222) + [0x33333333])
    builder.send(write_packet(TARGET_REFERENCE, 0, 0x44444444)[:1])
    builder.send(read_packet(TARGET_REGISTERS, REG_ID) + [0])
    builder.send(read_packet(TARGET_REGISTERS, REG_ID) * 3)
    builder.idle(20)
    builder.read_register(REG_PACKET_DROPS)
    builder.idle(20)

    # Refuse memory-test targets and unused targets
    for target in (3, 5, 8, 9, 15):
        builder.write(target, 1, 0xDEADBEEF)
    for target in (3, 4, 5, 8, 9, 12, 15):
        builder.read(target, 0x40 + target)
        builder.idle(15)

    # Ignore writes to read-only and unlisted registers
    for address in (REG_ID, REG_STATUS, REG_PACKET_DROPS, REG_REPLY_DROPS, 9, 15, 200):
        builder.write_register(address, 0xFFFFFFFF)
    builder.write_register(REG_CONTROL, 0xFFFFFFFE)
    for address in (REG_ID, REG_CONTROL, REG_STATUS, REG_CHIRP_RATE, REG_PACKET_DROPS, REG_REPLY_DROPS, 9, 15, 200):
        builder.idle(31)
        builder.read_register(address)

    # Read back a table word written in the packet before, reserved bits set
    builder.idle(15)
    builder.write(TARGET_SLICE, 250, 0x0123456789ABCDEF, reserved=0x00ABCD00)
    builder.read(TARGET_SLICE, 250, reserved=0x00FFFF00)
    builder.idle(15)
    builder.write(TARGET_REFERENCE, 251, 0x89ABCDEF)
    builder.read(TARGET_REFERENCE, 251)
    builder.idle(30)

    junk = {"header": 0x0CABCDEF, "azimuth": 0x5A5A0000, "samples": [0xF000F000, 0x50003000, 0xA0009000]}
    cycle = builder.cycle + 10

    # Keep the open cell across a header-only echo
    builder.echo_at(cycle, 0, azimuth_of(20), tones=[tone(30, 900.0)], reserved=junk)
    cycle += PERIOD
    builder.idle_until(cycle)
    builder.send(echo_packet(0, azimuth_of(21), [])[:1])
    builder.idle(4)
    builder.send(echo_packet(0, azimuth_of(21), []))
    cycle += 10
    builder.echo_at(cycle, 0, azimuth_of(20), tones=[tone(31, 900.0)])
    cycle += PERIOD

    # Close cell 6 of beam 1 with a long echo, which is not accumulated
    builder.echo_at(cycle, 1, azimuth_of(6), tones=[tone(200, 700.0)], noise=10.0)
    cycle += PERIOD
    long_samples = builder.samples(1, azimuth_of(7), tones=[tone(5, 500.0)]) + [(1, 1)] * 5
    builder.echo_at(cycle, 1, azimuth_of(7), samples=long_samples)
    cycle += PERIOD + 5

    # Drop C, which arrives in the zero fill after the short echo B
    builder.echo_at(cycle, 0, azimuth_of(10), tones=[tone(64, 1200.0)], noise=30.0)
    cycle += PERIOD
    short_b = builder.samples(0, azimuth_of(10), tones=[tone(64, 1200.0)])[:4]
    builder.idle_until(cycle)
    builder.echo(0, azimuth_of(10), samples=short_b)
    builder.echo(0, azimuth_of(11), tones=[tone(64, 1200.0)])
    cycle = builder.cycle + 300
    builder.echo_at(cycle, 0, azimuth_of(12), tones=[tone(128, 1000.0)], noise=30.0)
    cycle += PERIOD

    # Drop an echo in the last fill cycle, accept one in the first cycle after a fill
    short_e = builder.samples(1, azimuth_of(2), tones=[tone(9, 300.0)])[:10]
    _, fill_start = builder.echo_at(cycle, 1, azimuth_of(2), samples=short_e)
    builder.echo_at(fill_start + POINTS - 10, 1, azimuth_of(3), tones=[tone(1, 300.0)])
    cycle = builder.cycle + 40
    short_g = builder.samples(1, azimuth_of(2), tones=[tone(9, 300.0)])[:20]
    _, fill_start = builder.echo_at(cycle, 1, azimuth_of(2), samples=short_g)
    builder.echo_at(fill_start + POINTS - 20 + 1, 1, azimuth_of(3), tones=[tone(77, 1300.0)], noise=20.0)
    cycle = builder.cycle + 6

    # Flush with a short discard echo and a one-sample echo
    builder.echo_at(cycle, 0, 0, discard=True, samples=[(3, 3)] * 10)
    cycle = builder.cycle + POINTS + 20
    one = builder.samples(0, azimuth_of(3), tones=[tone(2, 100.0)])[:1]
    builder.echo_at(cycle, 0, azimuth_of(3), samples=one)
    cycle = builder.cycle + POINTS + 20
    builder.echo_at(cycle, 0, azimuth_of(3), tones=[tone(200, 1500.0)], noise=30.0)
    cycle += PERIOD
    builder.echo_at(cycle, 1, 0, discard=True)
    cycle += 6 * PERIOD

    # Bounce beam 0 between cells 5 and 6 while the formatter holds the output
    builder.echo_at(cycle, 1, azimuth_of(26), tones=[tone(50, 800.0)])
    cycle += PERIOD
    builder.stall(cycle - 150, 8 * PERIOD)
    for cell in (5, 6, 5, 6, 5):
        builder.echo_at(cycle, 0, azimuth_of(cell), tones=[tone(10 * cell, 1000.0)], noise=20.0)
        cycle += PERIOD
    builder.echo_at(cycle, 0, 0, discard=True)
    cycle += 6 * PERIOD

    # Check that cell 5 accumulates again once the output drains
    builder.echo_at(cycle, 0, azimuth_of(5), tones=[tone(99, 1000.0)], noise=20.0)
    cycle += PERIOD
    builder.echo_at(cycle, 1, azimuth_of(27), tones=[tone(98, 1000.0)], noise=20.0)
    cycle += PERIOD
    builder.echo_at(cycle, 0, 0, discard=True)
    builder.final_reads()
    builder.end()


def build_memtest(builder):
    rng = builder.rng
    opening(builder)
    builder.write_register(REG_CHIRP_RATE, 0x000200)
    cells = [(0, 1), (1, 1), (0, 2), (1, 2), (0, 3), (1, 3), (0, 4), (0, 8), (1, 9), (0, 9)]
    reset_tables(builder, cells)

    # Enter and leave the test with no echo since reset
    builder.idle(20)
    builder.write_register(REG_CONTROL, 1)
    builder.idle(400)
    builder.read_register(REG_STATUS)
    builder.idle(30)
    builder.write(TARGET_BANK0 + 3, 0x10, 0x0BADF00D)
    builder.read(TARGET_BANK0 + 3, 0x10)
    builder.idle(30)
    builder.write_register(REG_CONTROL, 0)
    builder.idle(400)

    # Request the test while echoes flow, so it waits for a discard echo
    cycle = builder.cycle + 10
    sequence = [(0, 1), (1, 1), (0, 1), (1, 1), (0, 2), (1, 2)]
    for index, (beam, cell) in enumerate(sequence):
        builder.echo_at(cycle, beam, azimuth_of(cell), tones=[tone(rng.randrange(256), 1000.0)], noise=30.0)
        if index == 2:
            builder.write_register(REG_CONTROL, 1)
        if index == 3:
            builder.read_register(REG_STATUS)
        if index == 4:
            builder.read(TARGET_BANK0, 0)
        cycle += PERIOD

    # Hold the output so a readout is pending when the discard echo arrives
    stall_end = cycle + 3 * PERIOD + 1000
    builder.stall(cycle - 100, stall_end - (cycle - 100))
    for beam, cell in [(0, 3), (1, 3), (0, 4)]:
        builder.echo_at(cycle, beam, azimuth_of(cell), tones=[tone(rng.randrange(256), 1000.0)], noise=30.0)
        cycle += PERIOD
    builder.echo_at(cycle, 0, 0, discard=True)
    builder.idle(300)
    builder.read_register(REG_STATUS)
    builder.idle(20)
    builder.read(TARGET_BANK0 + 1, 0x21)

    # Write and read every store through configuration
    builder.idle_until(stall_end + 800)
    builder.read_register(REG_STATUS)
    builder.idle(31)
    patterns = [0x00000000, 0xFFFFFFFF, 0xAAAAAAAA, 0x55555555, 0x0000FFFF, 0xFFFF0000]
    checks = []
    for target in range(1, 9):
        addresses = sorted(set([0, 1, 127, 128, 254, 255] + [rng.randrange(256) for _ in range(12)]))
        for position, address in enumerate(addresses):
            if position < len(patterns):
                data = patterns[position]
            elif position < len(patterns) + 4:
                data = 1 << (7 * (position - len(patterns)) + target)
            else:
                data = (address * 0x01010101) ^ (target << 28)
            if target == TARGET_SLICE:
                data |= ((~data) & 0xFFFFFFFF) << 32
            builder.write(target, address, data)
            checks.append((target, address))
    builder.echo(1, azimuth_of(9), white=500.0)
    for target in (TARGET_RING_HALF, TARGET_RING_QUARTER, TARGET_BANK0, TARGET_BANK0 + 3):
        checks.append((target, rng.choice([a for a in range(256) if (target, a) not in checks])))
    rng.shuffle(checks)
    builder.idle(20)
    for target, address in checks:
        builder.read(target, address)
        builder.idle(15)

    # Restore the table entries that the next echoes read
    reset_tables(builder, [(0, 8), (1, 9), (0, 9)])

    # Leave the test in mid-traffic and drop the echo sent during the clear
    exit_cycle = builder.write_register(REG_CONTROL, 0)[1]
    builder.idle_until(exit_cycle + 12)
    builder.read(TARGET_BANK0 + 2, 3)
    builder.idle_until(exit_cycle + 44)
    builder.read_register(REG_STATUS)
    builder.idle_until(exit_cycle + 100)
    builder.echo(0, azimuth_of(8), tones=[tone(20, 900.0)])
    cycle = exit_cycle + 420
    for beam, cell in [(0, 8), (1, 9), (0, 8), (1, 9), (0, 9)]:
        builder.echo_at(cycle, beam, azimuth_of(cell), tones=[tone(rng.randrange(256), 1000.0)], noise=30.0)
        cycle += PERIOD
    builder.echo_at(cycle, 1, 0, discard=True)
    builder.final_reads()
    builder.end()


def build_flush(builder):
    rng = builder.rng
    opening(builder)
    builder.write_register(REG_CHIRP_RATE, 0x0000C0)
    builder.fill_tables()

    # Run a burst and flush it with one discard echo
    cycle = builder.cycle + 8
    azimuths = [0x1000, 0x6000]
    for index in range(20):
        beam = index % 2
        builder.echo_at(cycle, beam, azimuths[beam], tones=[tone(rng.randrange(256), 1100.0)], noise=35.0)
        azimuths[beam] = (azimuths[beam] + 900) & 0xFFFF
        cycle += PERIOD
    builder.echo_at(cycle, 0, 0, discard=True)
    cycle += PERIOD

    # Start the second burst in the next echo slot, in new cells
    azimuths = [(azimuth + 0x1000) & 0xFFFF for azimuth in azimuths]
    for index in range(15):
        beam = index % 2
        builder.echo_at(cycle, beam, azimuths[beam], tones=[tone(rng.randrange(256), 1100.0)], noise=35.0)
        azimuths[beam] = (azimuths[beam] + 1300) & 0xFFFF
        cycle += PERIOD
    builder.echo_at(cycle, 1, 0, discard=True)
    builder.final_reads()
    builder.end()


def readouts_settled(builder):
    """Cycle by which every readout closed so far has certainly left, with the output free from here on."""
    segments = split_segments(builder.ops + [End()])
    segment = Segment(len(segments) - 1, segments[-1], False, POINTS, 1, CaseResult())
    segment.run()
    return max((entry.sent_last for entry in segment.entries), default=builder.cycle)


def build_queue(builder):
    rng = builder.rng
    opening(builder)

    # Read back every CHIRP_RATE bit
    for value in (0xFFAAAAAA, 0x00555555, 0x5A000000):
        builder.write_register(REG_CHIRP_RATE, value)
        builder.read_register(REG_CHIRP_RATE)
        builder.idle(20)
    builder.fill_tables()

    def echo(cycle, beam, cell):
        azimuth = azimuth_of(cell, rng.randrange(2), rng.randrange(1024))
        builder.echo_at(cycle, beam, azimuth, tones=[tone(rng.randrange(POINTS), 600.0 + 40 * cell)], noise=30.0)

    def fill(order, rate, reads=0):
        """Hold the output while every echo closes a cell, then release it."""
        builder.write_register(REG_CHIRP_RATE, rate)
        builder.idle(20)
        cycle = builder.cycle + 8
        length = (len(order) + 1) * PERIOD + 400
        builder.stall(builder.cycle, length)
        release = builder.cycle + length
        for index, (beam, cell) in enumerate(order):
            echo(cycle, beam, cell)
            if index == 12:
                builder.read_register(REG_STATUS)
            elif index > 12:
                for _ in range(reads):
                    builder.read_register(REG_ID)
            cycle += PERIOD
        builder.echo_at(cycle, 0, 0, discard=True)
        builder.idle_until(release)

    # Fill the readout queue to all 64 places
    # Both beams sweep every cell, so the first close goes to the packer and the next 63 wait. Cell 0 of
    # beam 0 leaves the waiting set once the packer has read it, so it can close again and take a place too.
    # The reads in the gaps overflow the reply queue well past 128 drops.
    first_order = [(index % 2, index // 2) for index in range(64)] + [(0, 0)]
    fill(first_order, 0xD5A3C7, reads=3)

    # Close cells while the queue drains, reopening cells that have left the queue
    # These extra gaps put most of the closes in the cycle in which the packer takes the next cell, as
    # simulated on the present RTL. Other gaps still give a valid case, with fewer such meetings.
    delays = [0, 0, 65, 77, 13, 112, 166, 33, 81, 112, 6]
    cycle = builder.cycle + 300
    for index, (beam, cell) in enumerate(first_order[1:11]):
        cycle += delays[index]
        echo(cycle, beam, cell)
        cycle += PERIOD
    builder.echo_at(cycle + delays[-1], 1, 0, discard=True)
    builder.idle_until(readouts_settled(builder) + 40)

    # Refill so that every place takes the complement of its first cell
    # Cell 31 of beam 1 goes to the packer first and closes again later. An echo that overruns the
    # waiting cell 5 of beam 1 makes that close, so that the discard echo adds only cell 0 of beam 0.
    beam0 = [(0, cell) for cell in range(31, -1, -1)]
    beam1 = [(1, cell) for cell in range(31, -1, -1)] + [(1, 31), (1, 5)]
    second_order = [pair for both in zip(beam1, beam0) for pair in both] + beam1[32:]
    fill(second_order, 0x2A5C38)
    builder.idle_until(readouts_settled(builder) + 40)
    builder.final_reads(gap=100)
    builder.end()


def end_memtest_and_read(builder, stores, gap=0, reference=True):
    """Enter the memory test, then end it and read the stores gap idle cycles after the ending write."""
    builder.write_register(REG_CONTROL, 1)
    builder.idle(400)
    builder.read_register(REG_STATUS)
    builder.idle(30)

    # Check the words inside the test
    for target, address, data in stores:
        builder.write(target, address, data)
    for target, address, _ in stores:
        builder.read(target, address)
    builder.idle(40)

    # Read right behind the ending write, or after gap idle cycles
    exit_cycle = builder.write_register(REG_CONTROL, 0)[1]
    builder.idle(gap)
    for target, address, _ in stores:
        builder.read(target, address)

    # Read again during and after the clear
    builder.idle_until(exit_cycle + 20)
    for target, address, _ in stores:
        builder.read(target, address)
        builder.idle(15)
    if reference:
        builder.read(TARGET_REFERENCE, 0x33)
    builder.idle_until(exit_cycle + 90)
    builder.read_register(REG_STATUS)
    builder.idle_until(exit_cycle + 300)
    builder.read_register(REG_STATUS)
    builder.idle(30)
    for target, address, _ in stores:
        builder.read(target, address)
        builder.idle(15)


def build_memtest_end(builder):
    opening(builder)

    # End the test with one FFT read right behind the write, straight after the first-packet drop
    end_memtest_and_read(builder, [(TARGET_RING_HALF, 0x07, 0x1234_5678)], reference=False)
    builder.write(TARGET_REFERENCE, 0x33, 0x5EC0_0D33)
    builder.idle(20)

    # End the test twice with two reads back to back, the FFT word and then the bank word first
    end_memtest_and_read(builder, [(TARGET_RING_HALF, 0x21, 0x1357_9BDF), (TARGET_BANK0 + 1, 0x42, 0x2468_ACE0)])
    end_memtest_and_read(builder, [(TARGET_BANK0 + 3, 0xFF, 0xFFFF_0001), (TARGET_RING_QUARTER, 0x80, 0x8000_7FFF)])

    # Read each test-only store alone 0, 1 and 2 idle cycles after the ending write
    for gap in (0, 1, 2):
        for target in range(TARGET_RING_HALF, TARGET_BANK0 + 4):
            address = (0x07 + 0x29 * target + 0x51 * gap) & 0xFF
            data = (0x1234_5678 ^ (target << 28) ^ (gap << 24) ^ (address << 8)) & 0xFFFF_FFFF
            end_memtest_and_read(builder, [(target, address, data)], gap)

    # Write a test-only word right behind the ending write, which is refused and counted in PACKET_DROPS
    builder.write_register(REG_CONTROL, 1)
    builder.idle(400)
    builder.read_register(REG_STATUS)
    builder.idle(30)
    builder.write(TARGET_BANK0 + 2, 0x5C, 0x0F0F_F0F0)
    builder.read(TARGET_BANK0 + 2, 0x5C)
    builder.idle(40)
    exit_cycle = builder.write_register(REG_CONTROL, 0)[1]
    builder.write(TARGET_BANK0 + 2, 0x5C, 0xDEAD_BEEF)
    builder.read(TARGET_BANK0 + 2, 0x5C)
    builder.idle_until(exit_cycle + 300)
    builder.final_reads(gap=100)
    builder.end()


BUILDERS = {
    "workload": build_workload,
    "hazard": build_hazard,
    "reset": build_reset,
    "backpressure": build_backpressure,
    "errors": build_errors,
    "memtest": build_memtest,
    "flush": build_flush,
    "queue": build_queue,
    "memtest_end": build_memtest_end,
}


def generate(name, output, seed):
    started = time.time()
    builder = Builder(name, seed * 1000 + CASES.index(name))
    BUILDERS[name](builder)
    result = run_case(builder.ops, POINTS, seed)
    if result.warnings:
        for warning in result.warnings:
            print(f"  {name}: {warning}")
        raise SystemExit(f"{name}: the case reads table words that it never wrote")
    write_case(os.path.join(output, name), builder.ops, result, GENERATOR)
    cycles = sum(result.segment_cycles)
    stats = result.stats
    print(f"{name}: {cycles} cycles in {len(result.segment_cycles)} segments, {stats['echoes']} echoes, "
          f"{stats['accumulated']} accumulated, {len(result.readouts)} readouts, {len(result.replies)} replies, "
          f"{stats['overruns']} overruns, {stats['reply_drops']} reply drops ({time.time() - started:.1f} s)")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Generate the Havre-ESP bench cases from the model.")
    parser.add_argument("runs", nargs="*", default=CASES, help="runs to generate (default: all)")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for name in arguments.runs:
        if name not in BUILDERS:
            parser.error(f"unknown run {name}")
    total = 0
    for name in arguments.runs:
        print(f"{name}: building")
        total += generate(name, arguments.output, arguments.seed)
    print(f"all runs: {total} cycles")


if __name__ == "__main__":
    main()
