# Havre-ESP transaction model

import random
from collections import namedtuple

from .fft import fft
from .fixed import bit_reverse, log2_exact, sign_extend
from .packets import (COUNTER_NAMES, MASK32, MASK64, REG_CHIRP_RATE, REG_CONTROL, REG_ID, REG_OVERRUNS,
                      REG_PACKET_DROPS, REG_ECHO_DROPS, REG_ECHO_ERRORS, REG_REPLY_DROPS, REG_STATUS,
                      STATUS_CLEARING, STATUS_MEMTEST_ACTIVE, STATUS_MEMTEST_WAIT, STATUS_READOUT_BUSY,
                      TARGET_BANK0, TARGET_BANK3, TARGET_REFERENCE, TARGET_REGISTERS, TARGET_RING_HALF,
                      TARGET_RING_QUARTER, TARGET_SLICE, TYPE_ECHO, TYPE_NOOP, TYPE_READ, TYPE_WRITE,
                      azimuth_cell, readout_packet, reply_packet)
from .reference import mix_pulse
from .spectrum import LOOK_SLOT, boundaries, power, slice_map
from .timing import SAMPLE_SPAN, AmbiguousTiming, Counter, ReadyTrack, Signal, SpecGap

Reset = namedtuple("Reset", "hold")
Drive = namedtuple("Drive", "ready valid last data")
End = namedtuple("End", "")

# Latest arrival of a pulse at the accumulator after its last sample
PIPELINE_SPAN = 100

# Readout bounds for a cell on a free bank and on a bank busy with accumulation
READOUT_READ_CYCLES = 32
READOUT_BEATS = 9
READOUT_SEND_CYCLES = 15

# Reply bounds with the data back after the access and at most one readout packet ahead
REPLY_BEATS = 2
REPLY_LATENCY = 11
REPLY_SEND_CYCLES = 15
REPLY_PLACES = 4

NOOP_BEATS = 10
MEMTEST_GRANT_CYCLES = 200
MEMTEST_MARGIN = 64
CLEAR_MIN = 256
CLEAR_MAX = 264
SUM_MAX = (1 << 32) - 1
RING_UNDEFINED_MASK = MASK64 ^ MASK32


class Pulse:
    def __init__(self, header_cycle, beam, discard):
        self.header_cycle = header_cycle
        self.beam = beam
        self.discard = discard
        self.cell = None
        self.samples = []
        self.error = False
        self.last_cycle = None
        self.start_word = 0
        self.chirp_rate = 0
        self.slice_words = (0, 0)


class Readout:
    def __init__(self, beam, cell, sums, close_first, close_last):
        self.beam = beam
        self.cell = cell
        self.sums = sums
        self.close_first = close_first
        self.close_last = close_last
        self.done_first = self.done_last = None
        self.sent_first = self.sent_last = None


class Reply:
    def __init__(self, cycle, target, address):
        self.cycle = cycle
        self.target = target
        self.address = address
        self.refused = False
        self.data = 0
        self.mask = MASK64
        self.deferred = None
        self.sent_first = self.sent_last = None


class Packet:
    def __init__(self, first, mode):
        self.first = first
        self.mode = mode
        self.beats = []
        self.count = 0
        self.pulse = None
        self.event = None


class CaseResult:
    def __init__(self):
        self.replies = []
        self.reply_masks = []
        self.reply_deadlines = []
        self.readouts = []
        self.noops = 0
        self.segment_cycles = []
        self.warnings = []
        self.stats = {"echoes": 0, "accumulated": 0, "overruns": 0, "readouts": 0, "replies": 0,
                      "reply_drops": 0, "echo_drops": 0, "packet_drops": 0, "echo_errors": 0}


def scan_feeds(cycles, points):
    """List the cycles in which each bank may be busy with accumulation, from the stream alone."""
    drop_first = True
    packet = None
    fill_end = -1
    echoes = []
    for cycle, drive in enumerate(cycles):
        if not drive.valid:
            continue
        if packet is None:
            packet = {"index": 0, "echo": None, "first": drop_first}
            if not drop_first and (drive.data >> 28) & 0xF == TYPE_ECHO:
                packet["echo"] = {"discard": (drive.data >> 25) & 1, "dropped": cycle <= fill_end,
                                  "samples": 0, "feed": None, "last": None, "cell": 0}
        echo = packet["echo"]
        index = packet["index"]
        packet["index"] += 1
        if echo is not None:
            if index == 1:
                echo["cell"] = azimuth_cell(drive.data)
            elif index >= 2:
                echo["samples"] += 1
                if echo["feed"] is None:
                    echo["feed"] = cycle
                if echo["samples"] == points:
                    echo["last"] = cycle
            if drive.last and index >= 2:
                if echo["last"] is None:
                    echo["last"] = cycle + points - echo["samples"]
                    if not echo["dropped"]:
                        fill_end = echo["last"]
                echoes.append(echo)
        if drive.last:
            if packet["first"]:
                drop_first = False
            packet = None

    feeds = [echo for echo in echoes if not echo["dropped"]]
    busy = {bank: [] for bank in range(4)}
    for index, echo in enumerate(feeds):
        if echo["discard"]:
            continue
        bank = echo["cell"] & 3
        busy[bank].append((echo["last"], echo["last"] + PIPELINE_SPAN))
        if index + 1 < len(feeds):
            following = feeds[index + 1]
            busy[bank].append((following["feed"], following["last"] + PIPELINE_SPAN))
    return busy


class Segment:
    def __init__(self, index, cycles, ends_with_reset, points, seed, result):
        self.index = index
        self.cycles = cycles
        self.ends_with_reset = ends_with_reset
        self.points = points
        self.bits = log2_exact(points)
        self.result = result
        self.ready = ReadyTrack([drive.ready for drive in cycles])
        self.bank_busy_windows = scan_feeds(cycles, points)
        self.bank_wait = 3 * (points + 8) + 64

        # Tables are undefined after reset
        rng = random.Random((seed << 20) + index)
        self.reference_table = [rng.getrandbits(32) for _ in range(256)]
        self.slice_table = [rng.getrandbits(64) for _ in range(256)]
        self.reference_defined = [False] * 256
        self.slice_defined = [False] * 256
        self.rings = [[0] * 256, [0] * 256]
        self.ring_defined = [[False] * 256, [False] * 256]
        self.sums = [0] * 1024

        self.control = 0
        self.chirp_rate = 0
        self.counters = {address: Counter(name) for address, name in COUNTER_NAMES.items()}
        self.active = Signal("MEMTEST_ACTIVE")
        self.waiting_bit = Signal("MEMTEST_WAIT")
        self.clearing = Signal("CLEARING")
        self.memtest = "off"
        self.request_cycle = None
        self.grant_window = None
        self.grant_changes = None
        self.exit_cycle = None
        self.idle_since = 0
        self.grant_dependent = []

        self.open_cells = [None, None]
        self.entries = []
        self.last_entry = {}
        self.replies = []
        self.reply_first = -1
        self.reply_last = self.ready.nth_high(0, NOOP_BEATS)

        self.pending = []
        self.last_pipeline = None
        self.fill_end = -1
        self.packet = None
        self.drop_first = True

    def ambiguous(self, cycle, rule):
        raise AmbiguousTiming(self.index, cycle, rule)

    def gap(self, cycle, rule):
        raise SpecGap(self.index, cycle, rule)

    def warn(self, cycle, text):
        self.result.warnings.append(f"segment {self.index}, cycle {cycle}: {text}")

    def count(self, register, first, last):
        return self.counters[register].add(first, last)

    def run(self):
        for cycle, drive in enumerate(self.cycles):
            self.advance_memtest(cycle)
            if drive.valid:
                self.beat(cycle, drive.data, drive.last)
            while self.pending and self.pending[0].last_cycle <= cycle:
                self.accumulate(self.pending.pop(0))

        # The bench idles with m_axis_tready high after the last line
        if not self.ends_with_reset:
            while self.pending:
                self.accumulate(self.pending.pop(0))
        self.collect()

    # Memory test

    def advance_memtest(self, cycle):
        if self.memtest == "wait" and self.grant_window and cycle > self.grant_window[1]:
            self.memtest = "active"
            if any(self.sums):
                raise AssertionError(f"segment {self.index}: sums not zero at memory-test entry")
            self.ring_defined = [[False] * 256, [False] * 256]
        elif self.memtest == "clearing" and cycle >= self.exit_cycle + CLEAR_MAX:
            self.memtest = "off"

    def note_grant_dependent(self, cycle):
        if self.memtest == "wait":
            if self.grant_window and cycle + SAMPLE_SPAN >= self.grant_window[0]:
                self.ambiguous(cycle, f"depends on the memory-test grant, which falls in {self.grant_window}")
            self.grant_dependent.append(cycle)

    def try_grant(self):
        if self.memtest != "wait" or self.grant_window or self.idle_since is None:
            return
        start = max(self.request_cycle, self.idle_since)
        first = start + 1
        last = self.ready.quiet_after(start, MEMTEST_GRANT_CYCLES)
        for entry in self.entries:
            first = max(first, entry.sent_first + 1)
            last = max(last, entry.sent_last + MEMTEST_MARGIN)
        for reply in self.replies:
            last = max(last, reply.sent_last + MEMTEST_MARGIN)
        last = max(last, first)
        for cycle in self.grant_dependent:
            if cycle + SAMPLE_SPAN >= first:
                self.ambiguous(cycle, f"depends on the memory-test grant, which falls in [{first}, {last}]")
        self.grant_window = [first, last]
        self.grant_changes = (self.waiting_bit.change(first, last, 0), self.active.change(first, last, 1))

    def cancel_grant(self):
        if self.grant_window:
            self.waiting_bit.changes.remove(self.grant_changes[0])
            self.active.changes.remove(self.grant_changes[1])
            self.grant_window = None
            self.grant_changes = None

    def stretch_grant(self, last):
        if self.grant_window and last > self.grant_window[1]:
            self.grant_window[1] = last
            for change in self.grant_changes:
                change[1] = last

    def memtest_access(self, cycle):
        # The ending write takes effect before the next packet is decoded, so an access in the next cycle is refused
        self.note_grant_dependent(cycle)
        return self.memtest == "active"

    def write_control(self, cycle, bit):
        if self.memtest == "off" and bit:
            self.memtest = "wait"
            self.request_cycle = cycle
            self.grant_dependent = []
            self.waiting_bit.change(cycle, cycle + 4, 1)
            self.try_grant()
        elif self.memtest == "wait" and not bit:
            self.gap(cycle, "MEMTEST cleared while the request waits")
        elif self.memtest == "active" and not bit:
            self.memtest = "clearing"
            self.exit_cycle = cycle
            self.grant_window = None
            self.active.change(cycle, cycle + SAMPLE_SPAN, 0)
            self.clearing.change(cycle, cycle + SAMPLE_SPAN, 1)
            self.clearing.change(cycle + CLEAR_MIN, cycle + CLEAR_MAX, 0)
            self.sums = [0] * 1024
            self.idle_since = cycle + CLEAR_MAX
        elif self.memtest == "clearing" and bit:
            self.gap(cycle, "MEMTEST set again while the accumulator clear runs")
        self.control = bit

    # Input parser

    def beat(self, cycle, data, last):
        if self.packet is None:
            kind = (data >> 28) & 0xF
            if self.drop_first:
                mode = "first"
            elif kind == TYPE_ECHO:
                mode = "echo"
            elif kind == TYPE_WRITE:
                mode = "write"
            elif kind == TYPE_READ:
                mode = "read"
            elif kind == TYPE_NOOP:
                mode = "noop"
            else:
                mode = "unknown"
            self.packet = Packet(cycle, mode)
        packet = self.packet
        index = packet.count
        packet.count += 1

        if packet.mode == "echo":
            self.echo_beat(cycle, index, data, last)
        elif packet.mode in ("write", "read") and index < 4:
            packet.beats.append(data)

        if last:
            self.finish(cycle)
            self.packet = None

    def echo_beat(self, cycle, index, data, last):
        packet = self.packet
        if index == 0:
            self.echo_header(cycle, data)
        if packet.mode != "echo":
            return
        pulse = packet.pulse
        if index == 1 and not last:
            self.decode_header(cycle, pulse, data)
        elif index >= 2 and pulse.last_cycle is None:
            pulse.samples.append((sign_extend(data, 12), sign_extend(data >> 16, 12)))
            if len(pulse.samples) == self.points:
                pulse.last_cycle = cycle
                if not last:
                    pulse.error = True
                    packet.event = self.count(REG_ECHO_ERRORS, cycle, cycle + 4)
                self.pending.append(pulse)

    def echo_header(self, cycle, data):
        packet = self.packet
        dropped = False
        if cycle <= self.fill_end:
            dropped = True
            if self.memtest == "wait":
                self.gap(cycle, "echo dropped by a zero fill while a memory-test request waits; is it accepted?")
        elif self.memtest == "active":
            dropped = True
        elif self.memtest == "clearing":
            if cycle < self.exit_cycle + CLEAR_MIN:
                dropped = True
            else:
                self.ambiguous(cycle, "echo header while the memory-test clear may be ending")
        else:
            self.note_grant_dependent(cycle)
        if dropped:
            packet.mode = "echo_dropped"
            packet.event = self.count(REG_ECHO_DROPS, cycle, cycle + 4)
            return
        packet.pulse = Pulse(cycle, (data >> 24) & 1, bool((data >> 25) & 1))

    def decode_header(self, cycle, pulse, data):
        azimuth = data & 0xFFFF
        pulse.cell = azimuth_cell(azimuth)
        reference_address = (pulse.beam << 7) | (azimuth >> 9)
        slice_address = (pulse.beam << 7) | ((azimuth >> 10) << 1)
        pulse.start_word = self.reference_table[reference_address]
        pulse.chirp_rate = self.chirp_rate
        pulse.slice_words = (self.slice_table[slice_address], self.slice_table[slice_address + 1])
        if not pulse.discard:
            if not self.reference_defined[reference_address]:
                self.warn(cycle, f"echo uses reference word {reference_address}, not written since reset")
            if not (self.slice_defined[slice_address] and self.slice_defined[slice_address + 1]):
                self.warn(cycle, f"echo uses slice words {slice_address}, not written since reset")

        # An accepted echo keeps the memory-test request waiting for the next discard echo
        self.last_pipeline = pulse
        self.idle_since = None
        if self.memtest == "wait":
            self.cancel_grant()
        self.result.stats["echoes"] += 1

    def finish(self, cycle):
        packet = self.packet
        if packet.event is not None:
            packet.event[1] = cycle + 4
        mode = packet.mode
        if mode == "first":
            self.drop_first = False
            self.count(REG_PACKET_DROPS, packet.first, cycle + 4)
        elif mode == "unknown":
            self.count(REG_PACKET_DROPS, packet.first, cycle + 4)
        elif mode == "echo":
            pulse = packet.pulse
            if packet.count <= 2:
                if self.memtest == "wait":
                    self.gap(cycle, "header-only echo while a memory-test request waits; is it accepted?")
                self.count(REG_PACKET_DROPS, packet.first, cycle + 4)
            elif pulse.last_cycle is None:
                pulse.error = True
                pulse.last_cycle = cycle + self.points - len(pulse.samples)
                self.fill_end = pulse.last_cycle
                self.count(REG_ECHO_ERRORS, cycle, cycle + 4)
                self.pending.append(pulse)
        elif mode == "write":
            if packet.count == 3:
                first, low, high = packet.beats
                self.write(cycle, (first >> 24) & 0xF, first & 0xFF, low | (high << 32))
            else:
                self.count(REG_PACKET_DROPS, packet.first, cycle + 4)
        elif mode == "read":
            if packet.count == 1:
                first = packet.beats[0]
                self.read(cycle, (first >> 24) & 0xF, first & 0xFF)
            else:
                self.count(REG_PACKET_DROPS, packet.first, cycle + 4)

    # Configuration

    def write(self, cycle, target, address, data):
        if target == TARGET_REGISTERS:
            if address == REG_CONTROL:
                self.write_control(cycle, data & 1)
            elif address == REG_CHIRP_RATE:
                self.chirp_rate = data & 0xFFFFFF
        elif target == TARGET_REFERENCE:
            self.reference_table[address] = data & MASK32
            self.reference_defined[address] = True
        elif target == TARGET_SLICE:
            self.slice_table[address] = data & MASK64
            self.slice_defined[address] = True
        elif TARGET_RING_HALF <= target <= TARGET_BANK3 and self.memtest_access(cycle):
            if target <= TARGET_RING_QUARTER:
                ring = target - TARGET_RING_HALF
                self.rings[ring][address] = data & MASK32
                self.ring_defined[ring][address] = True
            else:
                self.sums[self.bank_index(target, address)] = data & MASK32
        else:
            self.count(REG_PACKET_DROPS, cycle, cycle + 4)

    @staticmethod
    def bank_index(target, address):
        bank = target - TARGET_BANK0
        beam = address >> 7
        cell = (((address >> 4) & 7) << 2) | bank
        return (beam << 9) | (cell << 4) | (address & 15)

    def read(self, cycle, target, address):
        # Claim a reply place
        certain = sum(1 for reply in self.replies if reply.sent_first > cycle + 4)
        possible = sum(1 for reply in self.replies if reply.sent_last >= cycle)
        if possible >= REPLY_PLACES:
            if certain < REPLY_PLACES:
                self.ambiguous(cycle, f"read while the reply queue may be full ({certain} to {possible} taken)")
            self.count(REG_REPLY_DROPS, cycle, cycle + 4)
            return

        reply = Reply(cycle, target, address)
        self.reply_first = self.ready.nth_high(max(cycle + 1, self.reply_first + 1), REPLY_BEATS)
        self.reply_last = self.ready.nth_high(max(cycle + REPLY_LATENCY, self.reply_last + 1), REPLY_SEND_CYCLES)
        reply.sent_first = self.reply_first
        reply.sent_last = self.reply_last

        if target == TARGET_REGISTERS:
            if address == REG_ID:
                reply.data = 0x45530100 | self.bits
            elif address == REG_CONTROL:
                reply.data = self.control
            elif address == REG_STATUS:
                reply.deferred = self.status
            elif address == REG_CHIRP_RATE:
                reply.data = self.chirp_rate
            elif address in self.counters:
                reply.deferred = self.counters[address].value
        elif target == TARGET_REFERENCE:
            reply.data = self.reference_table[address]
            if not self.reference_defined[address]:
                reply.mask = RING_UNDEFINED_MASK
        elif target == TARGET_SLICE:
            reply.data = self.slice_table[address]
            if not self.slice_defined[address]:
                reply.mask = 0
        elif TARGET_RING_HALF <= target <= TARGET_BANK3 and self.memtest_access(cycle):
            if target <= TARGET_RING_QUARTER:
                ring = target - TARGET_RING_HALF
                reply.data = self.rings[ring][address]
                if not self.ring_defined[ring][address]:
                    reply.mask = RING_UNDEFINED_MASK
            else:
                reply.data = self.sums[self.bank_index(target, address)]
        else:
            reply.refused = True
        self.replies.append(reply)
        if self.memtest == "wait":
            self.stretch_grant(reply.sent_last + MEMTEST_MARGIN)

    def status(self, cycle, segment):
        value = 0
        if self.active.value(cycle, segment):
            value |= STATUS_MEMTEST_ACTIVE
        if self.waiting_bit.value(cycle, segment):
            value |= STATUS_MEMTEST_WAIT
        if self.clearing.value(cycle, segment):
            value |= STATUS_CLEARING
        if self.readout_busy(cycle):
            value |= STATUS_READOUT_BUSY
        return value

    def readout_busy(self, cycle):
        span = cycle + SAMPLE_SPAN
        if any(entry.close_last < cycle and entry.sent_first > span for entry in self.entries):
            return 1
        for entry in self.entries:
            if entry.sent_last >= cycle and entry.close_first <= span:
                self.ambiguous(cycle, f"STATUS read while the readout of beam {entry.beam} cell {entry.cell} "
                                      "may be ending")
        for reply in self.replies:
            if reply.cycle < cycle and reply.sent_last >= cycle:
                self.ambiguous(cycle, "STATUS read while an earlier reply may still be in the output")
        return 0

    # Accumulator and readout

    def accumulate(self, pulse):
        first = pulse.last_cycle
        last = first + PIPELINE_SPAN
        if pulse.discard:
            for beam in (0, 1):
                if self.open_cells[beam] is not None:
                    self.close(beam, self.open_cells[beam], first, last)
                    self.open_cells[beam] = None
            if self.last_pipeline is pulse:
                self.idle_since = first
                self.try_grant()
            return

        beam = pulse.beam
        if self.open_cells[beam] is not None and self.open_cells[beam] != pulse.cell:
            self.close(beam, self.open_cells[beam], first, last)
        self.open_cells[beam] = pulse.cell
        if pulse.error:
            return
        if self.cell_waiting(beam, pulse.cell, first, last):
            self.count(REG_OVERRUNS, first, last)
            self.result.stats["overruns"] += 1
            return

        mixed = mix_pulse(pulse.samples, pulse.start_word, pulse.chirp_rate)
        positions = fft(mixed)
        slots = slice_map(boundaries(pulse.slice_words), self.points)
        base = (beam << 9) | (pulse.cell << 4)
        for position, word in enumerate(positions):
            slot = slots[bit_reverse(position, self.bits)]
            if slot is not None:
                self.sums[base + slot] = min(self.sums[base + slot] + power(word), SUM_MAX)
        self.sums[base + LOOK_SLOT] = min(self.sums[base + LOOK_SLOT] + 1, SUM_MAX)
        self.result.stats["accumulated"] += 1

    def cell_waiting(self, beam, cell, first, last):
        entry = self.last_entry.get((beam, cell))
        if entry is None or entry.done_last < first:
            return False
        if entry.done_first > last:
            return True
        self.ambiguous(first, f"beam {beam} cell {cell} reaches the accumulator ({first}..{last}) while its "
                              f"readout may be ending ({entry.done_first}..{entry.done_last})")

    def bank_busy(self, bank, first, last):
        return any(start <= last and end > first for start, end in self.bank_busy_windows[bank])

    def close(self, beam, cell, first, last):
        if self.cell_waiting(beam, cell, first, last):
            return
        base = (beam << 9) | (cell << 4)
        entry = Readout(beam, cell, self.sums[base:base + 16], first, last)
        self.sums[base:base + 16] = [0] * 16

        # Bound when the cell stops waiting and when its packet has left
        previous = self.entries[-1] if self.entries else None
        entry.done_first = max(first, previous.sent_first + 1) if previous else first
        entry.sent_first = self.ready.nth_high(entry.done_first, READOUT_BEATS)
        start = max(last, previous.sent_last + 1) if previous else last
        busy = self.bank_busy(cell & 3, start, start + READOUT_READ_CYCLES)
        entry.done_last = start + (self.bank_wait if busy else READOUT_READ_CYCLES)
        entry.sent_last = self.ready.nth_high(entry.done_last, READOUT_SEND_CYCLES)
        self.entries.append(entry)
        self.last_entry[(beam, cell)] = entry

    # Expected output

    def collect(self):
        final = len(self.cycles) - 1
        for reply in self.replies:
            if self.ends_with_reset:
                if reply.sent_first > final:
                    continue
                if reply.sent_last > final:
                    self.ambiguous(final, f"reset while the reply to the read at cycle {reply.cycle} may be leaving")
            if reply.deferred:
                reply.data = reply.deferred(reply.cycle, self.index)
            data = 0 if reply.refused else reply.data
            self.result.replies.append(reply_packet(reply.refused, reply.target, reply.address, data))
            self.result.reply_masks.append([MASK64, reply.mask])
            self.result.reply_deadlines.append((self.index, reply.sent_last))
        for entry in self.entries:
            if self.ends_with_reset:
                if entry.sent_first > final:
                    continue
                if entry.sent_last > final:
                    self.ambiguous(final, f"reset while the readout of beam {entry.beam} cell {entry.cell} "
                                          "may be leaving")
            self.result.readouts.append(readout_packet(entry.beam, entry.cell, entry.sums))

        stats = self.result.stats
        stats["readouts"] = len(self.result.readouts)
        stats["replies"] = len(self.result.replies)
        for register, key in ((REG_REPLY_DROPS, "reply_drops"), (REG_ECHO_DROPS, "echo_drops"),
                              (REG_PACKET_DROPS, "packet_drops"), (REG_ECHO_ERRORS, "echo_errors")):
            stats[key] += len(self.counters[register].events)


def split_segments(ops):
    if not ops or not isinstance(ops[0], Reset):
        raise ValueError("a case must begin with a reset")
    segments = []
    for op in ops:
        if isinstance(op, Reset):
            if op.hold < 2:
                raise ValueError(f"reset held for {op.hold} cycles, below the minimum of 2")
            segments.append([])
        elif isinstance(op, End):
            break
        else:
            segments[-1].append(op)
    else:
        raise ValueError("a case must finish with an end line")
    return segments


def run_case(ops, points=256, seed=1):
    """Return the expected output of a case, or raise AmbiguousTiming or SpecGap."""
    result = CaseResult()
    segments = split_segments(ops)
    for index, cycles in enumerate(segments):
        segment = Segment(index, cycles, index + 1 < len(segments), points, seed, result)
        segment.run()
        result.segment_cycles.append(len(cycles))
    result.noops = len(segments)
    return result
