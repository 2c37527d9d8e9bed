# Radix-2^2 decimation-in-frequency FFT

import math

from .fixed import bit_reverse, log2_exact, round_shift, saturate


def twiddle(index, points):
    angle = 2 * math.pi * index / points
    cos_value = math.floor(8192 * math.cos(angle) + 0.5)
    sin_value = math.floor(-8192 * math.sin(angle) + 0.5)
    return cos_value, sin_value


def halve(value):
    return saturate(round_shift(value, 1), 16)


def butterfly(a, b):
    return ((halve(a[0] + b[0]), halve(a[1] + b[1])),
            (halve(a[0] - b[0]), halve(a[1] - b[1])))


def rotate(word, index, points):
    c, d = twiddle(index, points)
    re, im = word
    return (saturate(round_shift(re * c - im * d, 13), 16),
            saturate(round_shift(re * d + im * c, 13), 16))


def fft(samples):
    """Transform a frame in natural order and return the words in position order."""
    points = len(samples)
    stages = log2_exact(points)
    data = [tuple(word) for word in samples]

    for stage in range(stages):
        block = points >> stage
        span = block // 2
        odd = stage % 2 == 1
        result = [None] * points
        for base in range(0, points, block):
            second_half = odd and (base // block) % 2 == 1
            for i in range(span):
                a = data[base + i]
                b = data[base + i + span]
                # Multiply by -j exactly, before the butterfly rounds
                if second_half:
                    b = (b[1], -b[0])
                result[base + i], result[base + i + span] = butterfly(a, b)
        data = result

        # Apply the twiddles of the stage pair
        if odd and 2 * block > 4:
            pair = 2 * block
            for base in range(0, points, pair):
                for p in range(pair):
                    k1, rest = divmod(p, pair // 2)
                    k2, n3 = divmod(rest, pair // 4)
                    index = n3 * (k1 + 2 * k2) * points // pair
                    if index:
                        data[base + p] = rotate(data[base + p], index, points)
    return data


def bins_in_order(positions):
    """Reorder position-order words into bin order."""
    bits = log2_exact(len(positions))
    spectrum = [None] * len(positions)
    for position, word in enumerate(positions):
        spectrum[bit_reverse(position, bits)] = word
    return spectrum
