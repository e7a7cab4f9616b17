#!/usr/bin/env python3
import argparse
import os
import random
import re

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

ROM_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "qai_recip_table.sv")

OP_PLANE = 0
OP_RECIP = 1
OP_MUL = 2
OP_SUB = 3
OP_FLAT = 4


# FIELDS AND CLASSES

def split(word):
    """Return (sign, biased exponent, fraction) of an fp32 word."""
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    return (word & 0x7F800000) == 0x7F800000 and (word & 0x7FFFFF) != 0


def is_infinite(word):
    return (word & 0x7FFFFFFF) == POSITIVE_INFINITY


def is_zero(word):
    """True for a zero or a denormal, which reads as zero."""
    return (word & 0x7F800000) == 0


def signed_zero(sign):
    return sign << 31


def signed_infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def flush(word):
    """Denormal to zero of its sign, NaN to the canonical NaN, else unchanged."""
    if is_nan(word):
        return CANONICAL_NAN
    if is_zero(word):
        return word & SIGN_BIT
    return word


def round_pack(sign, magnitude, scale):
    """RNE of sign * magnitude * 2^scale to fp32, then flush or overflow.

    magnitude is a positive integer. Rounding is to 24 bits with an unbounded
    exponent, so tininess is judged after rounding.
    """
    top = magnitude.bit_length() - 1
    if top > 23:
        drop = top - 23
        significand = magnitude >> drop
        remainder = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
    else:
        significand = magnitude << (23 - top)
    if significand == 1 << 24:
        significand >>= 1
        top += 1
    exponent = top + scale + 127
    if exponent <= 0:
        return signed_zero(sign)
    if exponent >= 255:
        return signed_infinity(sign)
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# PIXEL CENTRE

def pixel_centre(x, y, p):
    """Odd 15-bit integers X and Y, with the centre at (X/2, Y/2)."""
    return 4 * x + 2 * (p & 1) + 1, 4 * y + 2 * ((p >> 1) & 1) + 1


def normalize_centre(value):
    """Return (Xn, k): Xn = value << (15 - k) with bit 14 set, k the bit length."""
    length = value.bit_length()
    return value << (15 - length), length


# PLANE EVALUATION

def plane_eval_centre(a, b, c, centre_x, centre_y):
    """A*X/2 + B*Y/2 + C with one RNE rounding in the 64-bit jam window."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    infinite_signs = {split(word)[0] for word in (a, b, c) if is_infinite(word)}
    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return signed_infinity(infinite_signs.pop())

    if is_zero(a) and is_zero(b) and is_zero(c):
        return signed_zero((a >> 31) & (b >> 31) & (c >> 31))

    # terms
    terms = []
    for word, centre in ((a, centre_x), (b, centre_y), (c, None)):
        if is_zero(word):
            continue
        sign, exponent, fraction = split(word)
        significand = (1 << 23) | fraction
        if centre is None:
            terms.append((sign, significand << 15, exponent + 1))
        else:
            normalized, length = normalize_centre(centre)
            terms.append((sign, significand * normalized, exponent + length))

    # alignment and sum
    largest = max(exponent for _, _, exponent in terms)
    total = 0
    for sign, field, exponent in terms:
        window = field << 22
        distance = largest - exponent
        if distance >= 61:
            aligned = 1
        else:
            jam = 1 if window & ((1 << (distance + 1)) - 1) else 0
            aligned = ((window >> distance) & ~1) | jam
        total += -aligned if sign else aligned
    assert -(1 << 63) <= total < (1 << 63)

    # normalize, round, pack
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    lead = magnitude.bit_length() - 1
    normalized = magnitude << (62 - lead)
    significand = normalized >> 39
    guard = (normalized >> 38) & 1
    sticky = 1 if normalized & ((1 << 38) - 1) else 0
    exponent = largest + lead - 61
    if guard and (sticky or significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    if exponent <= 0:
        return signed_zero(sign)
    if exponent >= 255:
        return signed_infinity(sign)
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def plane_eval(a, b, c, x, y, p):
    """Plane value of pixel p of quad (x, y)."""
    centre_x, centre_y = pixel_centre(x, y, p)
    return plane_eval_centre(a, b, c, centre_x, centre_y)


def flat(c):
    return flush(c)


# RECIPROCAL

_rom = None


def load_recip_table(path=ROM_PATH):
    """Read the 128 (c0, c1, c2) entries from the generated ROM."""
    entries = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*7'd(\d+): entry = 52'h([0-9a-fA-F]+);", line)
            if match:
                word = int(match.group(2), 16)
                entries[int(match.group(1))] = (word >> 26, (word >> 10) & 0xFFFF, word & 0x3FF)
    if sorted(entries) != list(range(128)):
        raise ValueError(f"{path}: expected 128 ROM entries, found {len(entries)}")
    return [entries[index] for index in range(128)]


def recip_table():
    global _rom
    if _rom is None:
        _rom = load_recip_table()
    return _rom


def recip_fraction(fraction, table=None):
    """Result fraction (23 bits) for a nonzero input fraction."""
    c0, c1, c2 = (table or recip_table())[fraction >> 16]
    low = fraction & 0xFFFF
    square = (low * low) >> 16
    t1 = (c1 * low) >> 8
    t2 = (c2 * square) >> 9
    total = (c0 * 16 - t1 + t2) & ((1 << 30) - 1)
    return total >> 7


def recip(word, table=None):
    """w = 1/word for pass 0."""
    if is_nan(word):
        return CANONICAL_NAN
    sign, exponent, fraction = split(word)
    if exponent == 0:
        return signed_infinity(sign)
    if exponent == 255:
        return signed_zero(sign)
    if fraction == 0:
        result_exponent = 254 - exponent
        result_fraction = 0
    else:
        result_exponent = 253 - exponent
        result_fraction = recip_fraction(fraction, table)
    if result_exponent <= 0:
        return signed_zero(sign)
    return (sign << 31) | (result_exponent << 23) | result_fraction


# MULTIPLY AND SUBTRACT

def mul(a, b):
    """fp32 product with RNE and flushing."""
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    sign = ((a ^ b) >> 31) & 1
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return signed_infinity(sign)
    if is_zero(a) or is_zero(b):
        return signed_zero(sign)
    _, exponent_a, fraction_a = split(a)
    _, exponent_b, fraction_b = split(b)
    product = ((1 << 23) | fraction_a) * ((1 << 23) | fraction_b)
    return round_pack(sign, product, exponent_a + exponent_b - 300)


def sub(a, b):
    """fp32 difference a - b with RNE and flushing."""
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    sign_a, exponent_a, fraction_a = split(a)
    sign_b, exponent_b, fraction_b = split(b)
    if is_infinite(a) and is_infinite(b) and sign_a == sign_b:
        return CANONICAL_NAN
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b ^ SIGN_BIT
    if is_zero(a) and is_zero(b):
        return signed_zero(sign_a & (sign_b ^ 1))
    scale = min(exponent for exponent in (exponent_a, exponent_b) if exponent) - 150
    total = 0
    if not is_zero(a):
        value = ((1 << 23) | fraction_a) << (exponent_a - 150 - scale)
        total += -value if sign_a else value
    if not is_zero(b):
        value = ((1 << 23) | fraction_b) << (exponent_b - 150 - scale)
        total -= -value if sign_b else value
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), scale)


# UNIT VECTORS

def random_word(generator, low=1, high=254):
    """Mostly normal numbers, with a share of zeros, denormals and specials."""
    pick = generator.random()
    if pick < 0.02:
        return generator.choice([0, SIGN_BIT])
    if pick < 0.03:
        return (generator.getrandbits(1) << 31) | generator.randrange(1, 1 << 23)
    if pick < 0.04:
        return signed_infinity(generator.getrandbits(1))
    if pick < 0.05:
        return 0x7F800000 | (generator.getrandbits(1) << 31) | generator.randrange(1, 1 << 23)
    exponent = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def plane_case(generator):
    """Random A, B, C, with cancelling and far-apart terms favoured."""
    x = generator.getrandbits(13)
    y = generator.getrandbits(13)
    p = generator.getrandbits(2)
    centre_x, centre_y = pixel_centre(x, y, p)
    a = random_word(generator, 100, 154)
    b = random_word(generator, 100, 154)
    c = random_word(generator, 100, 154)
    style = generator.random()
    if style < 0.3 and not (is_nan(a) or is_infinite(a)):
        # C close to -A*x, so the sum cancels
        c = mul(a, round_pack(0, centre_x, -1)) ^ SIGN_BIT
        c ^= generator.getrandbits(3)
    elif style < 0.35:
        # exact cancellation, or a tiny remainder below the normal range
        a &= ~0x7FFF
        b = generator.choice([0, SIGN_BIT, (generator.getrandbits(1) << 31) | (generator.randint(1, 3) << 23)])
        c = mul(a, round_pack(0, centre_x, -1)) ^ SIGN_BIT
    elif style < 0.4:
        b = (b & ~(0xFF << 23)) | (max(1, ((a >> 23) & 0xFF) - generator.randint(15, 40)) << 23)
    elif style < 0.45:
        a = random_word(generator, 1, 30)
        b = random_word(generator, 1, 30)
        c = random_word(generator, 1, 30)
    elif style < 0.5:
        a = random_word(generator, 225, 254)
        c = random_word(generator, 225, 254)
    return x, y, p, a, b, c


def vector_line(op, a=0, b=0, c=0, x=0, y=0, p=0, result=0):
    position = (x << 15) | (y << 2) | p
    word = (op << 156) | (position << 128) | (a << 96) | (b << 64) | (c << 32) | result
    return f"{word:040x}"


def write_vectors(path, count, seed):
    generator = random.Random(seed)
    lines = []
    for _ in range(count):
        x, y, p, a, b, c = plane_case(generator)
        lines.append(vector_line(OP_PLANE, a, b, c, x, y, p, plane_eval(a, b, c, x, y, p)))

        value = random_word(generator)
        lines.append(vector_line(OP_RECIP, a=value, result=recip(value)))

        a = random_word(generator)
        b = random_word(generator)
        if generator.random() < 0.3:
            # result exponent near the bottom or the top of the range
            target = generator.choice([generator.randint(-2, 3), generator.randint(251, 256)])
            exponent = min(254, max(1, target + 127 - ((a >> 23) & 0xFF)))
            b = (b & ~(0xFF << 23)) | (exponent << 23)
        lines.append(vector_line(OP_MUL, a=a, b=b, result=mul(a, b)))

        a = random_word(generator)
        b = a ^ generator.choice([SIGN_BIT, 1, generator.getrandbits(8), generator.getrandbits(23) | (1 << 23)])
        if generator.random() < 0.5:
            b = random_word(generator)
        lines.append(vector_line(OP_SUB, a=a, b=b, result=sub(a, b)))

        c = random_word(generator)
        lines.append(vector_line(OP_FLAT, c=c, result=flat(c)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Slice arithmetic reference.")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write random unit vectors")
    vectors.add_argument("output")
    vectors.add_argument("count", type=int, help="vectors of each operator")
    vectors.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write_vectors(arguments.output, arguments.count, arguments.seed)


if __name__ == "__main__":
    main()
