# Packet formats

TYPE_NOOP = 0x0
TYPE_ECHO = 0x1
TYPE_WRITE = 0x2
TYPE_READ = 0x3

TARGET_REGISTERS = 0
TARGET_REFERENCE = 1
TARGET_SLICE = 2
TARGET_RING_HALF = 3
TARGET_RING_QUARTER = 4
TARGET_BANK0 = 5
TARGET_BANK3 = 8

REG_ID = 0
REG_CONTROL = 1
REG_STATUS = 2
REG_CHIRP_RATE = 3
REG_PACKET_DROPS = 4
REG_ECHO_ERRORS = 5
REG_ECHO_DROPS = 6
REG_OVERRUNS = 7
REG_REPLY_DROPS = 8

COUNTER_NAMES = {
    REG_PACKET_DROPS: "PACKET_DROPS",
    REG_ECHO_ERRORS: "ECHO_ERRORS",
    REG_ECHO_DROPS: "ECHO_DROPS",
    REG_OVERRUNS: "OVERRUNS",
    REG_REPLY_DROPS: "REPLY_DROPS",
}

STATUS_MEMTEST_ACTIVE = 1
STATUS_MEMTEST_WAIT = 2
STATUS_CLEARING = 4
STATUS_READOUT_BUSY = 8

OUT_NOOP = 0x00
OUT_READOUT = 0x01
OUT_REPLY = 0x02

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def sample_word(i_value, q_value, reserved=0):
    """Pack one I/Q sample; reserved carries bits 31:28 and 15:12."""
    word = (i_value & 0xFFF) | ((q_value & 0xFFF) << 16)
    return word | (reserved & 0xF000F000)


def echo_header(beam, discard=False, reserved=0):
    word = (TYPE_ECHO << 28) | (int(discard) << 25) | ((beam & 1) << 24)
    return word | (reserved & 0x0CFFFFFF)


def echo_packet(beam, azimuth, samples, discard=False, reserved=None):
    """Return the beats of an echo; samples is a list of (I, Q)."""
    reserved = reserved or {}
    words = [echo_header(beam, discard, reserved.get("header", 0)),
             (azimuth & 0xFFFF) | (reserved.get("azimuth", 0) & 0xFFFF0000)]
    sample_junk = reserved.get("samples", [])
    for index, (i_value, q_value) in enumerate(samples):
        junk = sample_junk[index % len(sample_junk)] if sample_junk else 0
        words.append(sample_word(i_value, q_value, junk))
    return words


def write_packet(target, address, data, reserved=0):
    first = (TYPE_WRITE << 28) | ((target & 0xF) << 24) | (address & 0xFF) | (reserved & 0x00FFFF00)
    return [first, data & MASK32, (data >> 32) & MASK32]


def read_packet(target, address, reserved=0):
    return [(TYPE_READ << 28) | ((target & 0xF) << 24) | (address & 0xFF) | (reserved & 0x00FFFF00)]


def reference_word(start_frequency, start_phase):
    return (start_frequency & 0xFFFFFF) | ((start_phase & 0xFF) << 24)


def slice_words(bounds):
    """Pack 16 boundary bytes into the two 64-bit words of a slice table entry."""
    words = [0, 0]
    for j, value in enumerate(bounds):
        words[j // 8] |= (value & 0xFF) << (8 * (j % 8))
    return words


def reference_address(beam, azimuth):
    return (beam << 7) | ((azimuth >> 9) & 0x7F)


def slice_address(beam, azimuth, word):
    return (beam << 7) | (((azimuth >> 10) & 0x3F) << 1) | word


def azimuth_cell(azimuth):
    return (azimuth >> 11) & 0x1F


def bank_address(beam, cell, slot):
    """Return (target, word address) of one accumulator sum."""
    return TARGET_BANK0 + (cell & 3), (beam << 7) | ((cell >> 2) << 4) | slot


def readout_packet(beam, cell, sums):
    beats = [(OUT_READOUT << 56) | ((beam & 1) << 48) | ((cell & 0x1F) << 32)]
    for i in range(8):
        beats.append((sums[2 * i] & MASK32) | ((sums[2 * i + 1] & MASK32) << 32))
    return beats


def reply_packet(refused, target, address, data):
    first = (OUT_REPLY << 56) | (int(refused) << 55) | ((target & 0xF) << 32) | (address & 0xFF)
    return [first, data & MASK64]
