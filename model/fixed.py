# Fixed-point arithmetic


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2_exact(value):
    bits = value.bit_length() - 1
    if value <= 0 or 1 << bits != value:
        raise ValueError(f"{value} is not a power of two")
    return bits
