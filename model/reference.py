# Reference generator and dechirp mixer

import math

from .fixed import round_shift, saturate

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1


def round_half_up(value):
    return math.floor(value + 0.5)


def sine_table():
    return [round_half_up(8191 * math.sin(2 * math.pi * (i + 0.5) / 512)) for i in range(128)]


SINE = sine_table()


def sine(index):
    quarter, offset = divmod(index & 511, 128)
    if quarter == 0:
        return SINE[offset]
    if quarter == 1:
        return SINE[127 - offset]
    if quarter == 2:
        return -SINE[offset]
    return -SINE[127 - offset]


def phase_index(phase):
    return ((phase + (1 << 14)) >> 15) & 511


def reference(start_word, chirp_rate, points):
    """Return (cos, sin) for samples 0 to points-1 of one pulse."""
    frequency = start_word & PHASE_MASK
    phase = ((start_word >> 24) & 0xFF) << 16
    rate = chirp_rate & PHASE_MASK
    values = []
    for _ in range(points):
        index = phase_index(phase)
        values.append((sine(index + 128), sine(index)))
        phase = (phase + frequency) & PHASE_MASK
        frequency = (frequency + rate) & PHASE_MASK
    return values


def mix(sample, ref):
    i_value, q_value = sample
    cos_value, sin_value = ref
    re = saturate(round_shift(i_value * cos_value + q_value * sin_value, 10), 16)
    im = saturate(round_shift(q_value * cos_value - i_value * sin_value, 10), 16)
    return re, im


def mix_pulse(samples, start_word, chirp_rate):
    refs = reference(start_word, chirp_rate, len(samples))
    return [mix(sample, ref) for sample, ref in zip(samples, refs)]
