import os
import random
import struct
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qai_arith as arith  # noqa: E402
import recip_check  # noqa: E402

NAN = arith.CANONICAL_NAN
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MINUS_ZERO = 0x80000000


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def exact(value):
    """Exact rational value of a finite fp32 word, denormals read as zero."""
    sign, exponent, fraction = arith.split(value)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def rne(value, zero_sign=0):
    """fp32 of a rational by RNE at 24 bits, then flush or overflow."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1
    biased = exponent + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | PLUS_INF
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


def ulp(result):
    exponent = (result >> 23) & 0xFF
    return Fraction(2) ** (max(exponent, 1) - 150)


# PLANE EVALUATION

def terms(a, b, c, x, y, p):
    """(field, field exponent, exact value) of each nonzero term."""
    centre_x, centre_y = arith.pixel_centre(x, y, p)
    found = []
    for value, centre in ((a, centre_x), (b, centre_y)):
        if not arith.is_zero(value):
            normalized, length = arith.normalize_centre(centre)
            field = ((1 << 23) | (value & 0x7FFFFF)) * normalized
            found.append((field, ((value >> 23) & 0xFF) + length, exact(value) * Fraction(centre, 2)))
    if not arith.is_zero(c):
        found.append((((1 << 23) | (c & 0x7FFFFF)) << 15, ((c >> 23) & 0xFF) + 1, exact(c)))
    return found


def check_plane(a, b, c, x, y, p):
    """Compare one evaluation with the exact sum; return the accuracy case."""
    result = arith.plane_eval(a, b, c, x, y, p)
    found = terms(a, b, c, x, y, p)
    total = sum((value for _, _, value in found), Fraction(0))
    reference = rne(total)
    largest = max(exponent for _, exponent, _ in found)

    lossy = 0
    jammed = 0
    for field, exponent, _ in found:
        distance = largest - exponent
        window = field << 22
        lossy += 1 if window & ((1 << distance) - 1) else 0
        jammed += 1 if window & ((1 << (distance + 1)) - 1) else 0
    deep = abs(total) < Fraction(2) ** (largest - 163)

    if lossy == 0:
        assert result == reference, (hex(a), hex(b), hex(c), x, y, p)
        return "exact"
    if jammed == 1 and not deep:
        assert result == reference, (hex(a), hex(b), hex(c), x, y, p)
        return "one jam"
    largest_term = max(abs(value) for _, _, value in found)
    if (result & 0x7F800000) not in (0, PLUS_INF) and (reference & 0x7F800000) not in (0, PLUS_INF):
        assert abs(exact(result) - total) < ulp(result) / 2 + largest_term * Fraction(2) ** -58
    return "bounded"


def test_plane_specials():
    one = word(1.0)
    assert arith.plane_eval(0x7FC12345, one, one, 0, 0, 0) == NAN
    assert arith.plane_eval(one, 0xFF800001, one, 0, 0, 0) == NAN
    assert arith.plane_eval(PLUS_INF, one, MINUS_INF, 3, 3, 3) == NAN
    assert arith.plane_eval(PLUS_INF, PLUS_INF, one, 3, 3, 3) == PLUS_INF
    assert arith.plane_eval(one, MINUS_INF, one, 3, 3, 3) == MINUS_INF
    assert arith.plane_eval(MINUS_ZERO, MINUS_ZERO, MINUS_ZERO, 5, 5, 0) == MINUS_ZERO
    assert arith.plane_eval(MINUS_ZERO, 0, MINUS_ZERO, 5, 5, 0) == 0
    assert arith.plane_eval(0x80000001, 0x80000005, 0x80400000, 5, 5, 0) == MINUS_ZERO
    assert arith.plane_eval(0, 0, 0x00000001, 5, 5, 0) == 0


def test_plane_directed():
    # pixel 2 of quad (0, 1) has its centre at (0.5, 3.5)
    assert arith.plane_eval(word(1.0), word(2.0), word(3.0), 0, 1, 2) == word(0.5 + 7.0 + 3.0)

    # exact cancellation gives +0
    assert arith.plane_eval(word(2.0), 0, word(-1.0), 0, 0, 0) == 0
    assert arith.plane_eval(word(-2.0), 0, word(1.0), 0, 0, 0) == 0

    # C alone, of any magnitude
    for value in (1.5e-38, -3.0e38, 7.0):
        assert arith.plane_eval(0, MINUS_ZERO, word(value), 100, 200, 1) == word(value)

    # overflow and flush
    assert arith.plane_eval(word(3.0e38), 0, word(3.0e38), 8000, 0, 0) == PLUS_INF
    assert arith.plane_eval(word(2.4e-38), 0, word(-1.1754944e-38), 0, 0, 0) == 0
    assert arith.plane_eval(word(1.2e-38), 0, word(-1.1754944e-38), 0, 0, 0) == MINUS_ZERO


def test_plane_cancellation_with_jam():
    # A*x cancels C to 1 ulp and a far smaller B*y decides the rounding
    cases = []
    for x, scale in ((1, 1.0), (4095, 3.0), (8191, 1.0e-3)):
        a = word(scale)
        centre_x, _ = arith.pixel_centre(x, 0, 0)
        c = arith.mul(a, word(centre_x / 2)) ^ 0x80000000
        for b_exponent in (60, 90, 100, 110):
            for low in (1, 3):
                b = (b_exponent << 23) | low
                cases.append(check_plane(a, b, c ^ 1, x, 0, 0))
                cases.append(check_plane(a, b | 0x80000000, c, x, 3, 2))
    assert "bounded" in cases or "one jam" in cases


def test_plane_jam_breaks_ties():
    # C + A*x lies exactly on a midpoint, and only a far smaller B*y decides it
    half_lsb = word(2.0 ** -23)
    assert arith.plane_eval(half_lsb, word(2.0 ** -100), word(1.0), 0, 0, 0) == word(1.0) + 1
    assert arith.plane_eval(half_lsb, word(-2.0 ** -100), word(1.0), 0, 0, 0) == word(1.0)
    assert arith.plane_eval(half_lsb, word(-2.0 ** -100), word(1.0) + 1, 0, 0, 0) == word(1.0) + 1
    assert arith.plane_eval(half_lsb, word(2.0 ** -100), word(1.0) + 1, 0, 0, 0) == word(1.0) + 2
    assert arith.plane_eval(half_lsb, 0, word(1.0) + 1, 0, 0, 0) == word(1.0) + 2
    assert arith.plane_eval(half_lsb, 0, word(1.0), 0, 0, 0) == word(1.0)

    # B*y = 2^-38 + 2^-61 keeps one bit in the window and jams the rest, and
    # A*x = 2^-24 - 2^-38 fills the gap to the midpoint of 1 and 1 + 2^-23
    a = (103 << 23) | ((2 ** 14 - 1) * 2 ** 10 - 2 ** 23)
    b = (90 << 23) | 1
    assert arith.plane_eval(a, b, word(1.0), 0, 0, 0) == word(1.0) + 1
    assert arith.plane_eval(a | MINUS_ZERO, b | MINUS_ZERO, word(-1.0), 0, 0, 0) == word(-1.0) + 1
    assert check_plane(a, b, word(1.0), 0, 0, 0) == "one jam"


def random_plane(generator):
    x = generator.getrandbits(13)
    y = generator.getrandbits(13)
    p = generator.getrandbits(2)
    centre = generator.randint(90, 150)
    words = []
    for _ in range(3):
        spread = generator.choice([2, 10, 40, 80])
        exponent = min(254, max(1, centre + generator.randint(-spread, spread)))
        words.append((generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23))
    a, b, c = words
    if generator.random() < 0.3:
        centre_x, _ = arith.pixel_centre(x, y, p)
        c = (arith.mul(a, word(centre_x / 2)) ^ 0x80000000) ^ generator.getrandbits(4)
    return a, b, c, x, y, p


def test_plane_random_against_exact():
    generator = random.Random(7)
    seen = {"exact": 0, "one jam": 0, "bounded": 0}
    for _ in range(20000):
        a, b, c, x, y, p = random_plane(generator)
        if arith.is_zero(c) or arith.is_infinite(c) or arith.is_nan(c):
            continue
        seen[check_plane(a, b, c, x, y, p)] += 1
    assert seen["exact"] > 1000 and seen["one jam"] > 1000


# RECIPROCAL

def test_recip_specials():
    assert arith.recip(0x7FC00001) == NAN
    assert arith.recip(0) == PLUS_INF
    assert arith.recip(MINUS_ZERO) == MINUS_INF
    assert arith.recip(0x00000123) == PLUS_INF
    assert arith.recip(PLUS_INF) == 0
    assert arith.recip(MINUS_INF) == MINUS_ZERO
    assert arith.recip(word(1.0)) == word(1.0)
    assert arith.recip(word(-4.0)) == word(-0.25)
    assert arith.recip((253 << 23) | 1) == 0
    assert arith.recip(0x7F000000) == 0
    assert arith.recip(0xFE800000) == 0x80800000
    assert arith.recip(0xFF000001) == MINUS_ZERO
    assert arith.recip(0x7E800000) == 0x00800000
    assert arith.recip(0x00800000) == 0x7E800000


def test_recip_random_within_one_ulp():
    generator = random.Random(3)
    for _ in range(20000):
        value = (generator.getrandbits(1) << 31) | (generator.randint(1, 252) << 23) | generator.getrandbits(23)
        result = arith.recip(value)
        assert (result >> 31) == (value >> 31)
        assert abs(exact(result) - 1 / exact(value)) < ulp(result)


def test_recip_scalar_matches_vector():
    table = arith.recip_table()
    vector = recip_check.evaluate(table)
    generator = random.Random(5)
    for fraction in [1, 0xFFFF, 0x10000, 0x7FFFFF] + [generator.getrandbits(23) for _ in range(5000)]:
        assert arith.recip_fraction(fraction) == int(vector[fraction])


# MULTIPLY AND SUBTRACT

def random_normal(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


def test_mul_specials():
    assert arith.mul(PLUS_INF, 0) == NAN
    assert arith.mul(MINUS_ZERO, MINUS_INF) == NAN
    assert arith.mul(MINUS_INF, word(-2.0)) == PLUS_INF
    assert arith.mul(MINUS_ZERO, word(3.0)) == MINUS_ZERO
    assert arith.mul(0x00000010, word(3.0)) == 0
    assert arith.mul(word(1.0e-20), word(-1.0e-20)) == MINUS_ZERO
    assert arith.mul(word(1.0e20), word(1.0e20)) == PLUS_INF
    assert arith.mul(0x7FC00000, 0) == NAN


def test_mul_random():
    generator = random.Random(11)
    for _ in range(20000):
        a = random_normal(generator, 60, 190)
        b = random_normal(generator, 60, 190)
        result = arith.mul(a, b)
        assert result == rne(exact(a) * exact(b), ((a ^ b) >> 31) & 1)
        product = np.float32(struct.unpack("<f", struct.pack("<I", a))[0]) * np.float32(
            struct.unpack("<f", struct.pack("<I", b))[0])
        if (result & 0x7F800000) not in (0, PLUS_INF) and abs(float(product)) >= 2.0 ** -126:
            assert result == word(float(product))


def test_mul_range_edges():
    generator = random.Random(12)
    for _ in range(5000):
        a = random_normal(generator)
        target = generator.choice([generator.randint(-2, 3), generator.randint(251, 256)])
        exponent = min(254, max(1, target + 127 - ((a >> 23) & 0xFF)))
        b = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        assert arith.mul(a, b) == rne(exact(a) * exact(b), ((a ^ b) >> 31) & 1)


def test_sub_specials():
    one = word(1.0)
    assert arith.sub(PLUS_INF, PLUS_INF) == NAN
    assert arith.sub(PLUS_INF, MINUS_INF) == PLUS_INF
    assert arith.sub(one, MINUS_INF) == PLUS_INF
    assert arith.sub(one, PLUS_INF) == MINUS_INF
    assert arith.sub(MINUS_ZERO, 0) == MINUS_ZERO
    assert arith.sub(0, 0) == 0
    assert arith.sub(MINUS_ZERO, MINUS_ZERO) == 0
    assert arith.sub(one, one) == 0
    assert arith.sub(0x80000001, one) == word(-1.0)
    assert arith.sub(0x00800001, 0x00800000) == 0
    assert arith.sub(0x80800001, 0x80800000) == MINUS_ZERO
    assert arith.sub(0x7F7FFFFF, 0xFF7FFFFF) == PLUS_INF


def test_sub_random():
    generator = random.Random(13)
    for _ in range(20000):
        a = random_normal(generator)
        if generator.random() < 0.5:
            b = (a & 0xFF800000) | generator.getrandbits(23)
            b = (b + (generator.randint(-2, 2) << 23)) & 0xFFFFFFFF
            if arith.is_zero(b) or (b & 0x7F800000) == 0x7F800000:
                continue
        else:
            b = random_normal(generator)
        assert arith.sub(a, b) == rne(exact(a) - exact(b))


# VECTOR FILE

def test_vectors_replay(tmp_path):
    path = tmp_path / "units.hex"
    arith.write_vectors(str(path), 200, seed=2)
    lines = path.read_text().split()
    assert len(lines) == 1000
    for line in lines:
        assert len(line) == 40
        value = int(line, 16)
        op = value >> 156
        position = (value >> 128) & 0xFFFFFFF
        a = (value >> 96) & 0xFFFFFFFF
        b = (value >> 64) & 0xFFFFFFFF
        c = (value >> 32) & 0xFFFFFFFF
        expected = value & 0xFFFFFFFF
        x, y, p = position >> 15, (position >> 2) & 0x1FFF, position & 3
        computed = {
            arith.OP_PLANE: lambda: arith.plane_eval(a, b, c, x, y, p),
            arith.OP_RECIP: lambda: arith.recip(a),
            arith.OP_MUL: lambda: arith.mul(a, b),
            arith.OP_SUB: lambda: arith.sub(a, b),
            arith.OP_FLAT: lambda: arith.flat(c),
        }[op]()
        assert computed == expected


@pytest.mark.parametrize("value", [word(1.5), word(-0.75), 0x00400000, 0x7FC00000, 0x7F800001])
def test_flat(value):
    result = arith.flat(value)
    if arith.is_nan(value):
        assert result == NAN
    elif arith.is_zero(value):
        assert result == value & 0x80000000
    else:
        assert result == value
