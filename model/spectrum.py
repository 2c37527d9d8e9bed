# Power detector and slice mapper

from .fixed import round_shift, saturate_unsigned

SLICE_SLOTS = 15
LOOK_SLOT = 15


def power(word):
    re, im = word
    return saturate_unsigned(round_shift(re * re + im * im, 12), 20)


def boundaries(words):
    """Split the two 64-bit words of a slice table entry into 16 boundary bytes."""
    return [(words[j // 8] >> (8 * (j % 8))) & 0xFF for j in range(16)]


def boundary_bin(value, points):
    if value == 255:
        return points
    return value * points // 256


def slice_map(bounds, points):
    """Return the slot of every bin (None where the bin is dropped)."""
    edges = [boundary_bin(value, points) for value in bounds]
    slots = []
    for k in range(points):
        count = sum(1 for edge in edges if edge <= k)
        slots.append(count - 1 if 1 <= count <= SLICE_SLOTS else None)
    return slots
