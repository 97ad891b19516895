"""Bit-exact model of one Arundo-PKX lane: log2 code, moments, reciprocal,
offset, amplitude, width and the candidate test."""

from math import isqrt


def log2_code(pixel):
    if pixel == 0:
        return 0
    exponent = pixel.bit_length() - 1
    if exponent >= 4:
        fraction = (pixel >> (exponent - 4)) & 15
    else:
        fraction = (pixel << (4 - exponent)) & 15
    return 16 * exponent + fraction


class LaneConstants:
    def __init__(self, window_rows=7):
        assert window_rows in (5, 7, 9)
        self.window_rows = window_rows
        self.half = (window_rows - 1) // 2
        offsets = range(-self.half, self.half + 1)
        self.k2 = sum(k * k for k in offsets)
        self.k4 = sum(k ** 4 for k in offsets)
        self.det = window_rows * self.k4 - self.k2 * self.k2
        self.c1q = (32 * self.det + 2 * self.k2) // (4 * self.k2)
        self.ku = (2 * 2 ** 24 + self.det) // (2 * self.det)
        self.kv = (2 * 2 ** 16 + 2 * self.k2) // (4 * self.k2)
        self.width_table = [[isqrt((128 * self.det * (2 * j + 1)) >> p) for j in range(64)] for p in range(2)]


def seed(index):
    divisor = 129 + 2 * index
    return (2 ** 18 + divisor) // (2 * divisor)


def reciprocal(d):
    """Return (RM, E) with 1/d close to RM * 2**-(15+E), for 1 <= d < 2**16."""
    assert 1 <= d < 2 ** 16
    exponent = d.bit_length() - 1
    normal = d << (15 - exponent)
    table = seed((normal >> 9) & 63)
    error = 2 ** 26 - normal * table
    return (table * error) >> 20, exponent


def candidate(codes, limits, center_row, constants):
    """Return the result word of a window, or None when it is no candidate.

    codes holds the W codes oldest row first (k = -h .. h), and limits is the
    32-bit LIMITS value."""
    c = constants
    h = c.half
    assert len(codes) == c.window_rows
    threshold = limits & 0xFF
    width_min = (limits >> 8) & 0xFF
    width_max = (limits >> 16) & 0xFF
    asym_max = (limits >> 24) & 0xFF

    y = {k: codes[k + h] for k in range(-h, h + 1)}
    if not (y[0] > threshold and y[0] >= y[-1] and y[0] >= y[1]):
        return None

    s0 = sum(y.values())
    s1 = sum(k * v for k, v in y.items())
    s2 = sum(k * k * v for k, v in y.items())
    left = sum(v for k, v in y.items() if k < 0)
    right = sum(v for k, v in y.items() if k > 0)
    d = c.k2 * s0 - c.window_rows * s2
    u = c.k4 * s0 - c.k2 * s2
    if d <= 0:
        return None

    rm, exponent = reciprocal(d)
    delta8 = (c.c1q * s1 * rm) >> (11 + exponent)
    if delta8 < -256 or delta8 > 256:
        return None

    afx = (u * c.ku + s1 * delta8 * c.kv) >> 16
    amplitude = min(255, max(1, (afx + 128) >> 8))

    width16 = c.width_table[exponent & 1][rm >> 9] >> (exponent >> 1)
    width = min(255, width16)
    if width < width_min or width > width_max:
        return None
    if abs(left - right) > asym_max:
        return None

    position = 64 * center_row + ((delta8 + 2) >> 2)
    assert 0 < position < 2 ** 16
    return (position << 16) | (amplitude << 8) | width
