#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import qai_arith  # noqa: E402
import qai_model  # noqa: E402

VECTOR_MARKER = 0x51414956
FSUB_MARKER = 0x51414653
NONE = 0xFFFFFFFF
SLOTS = 16
HEADER_WORDS = 16
SCREEN_QUADS = 1 << 13

PERSPECTIVE, LINEAR, FLAT, FLAT_RESERVED = 0, 1, 2, 3


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


class Triangle:
    def __init__(self, index, slot, previous, count, tag, records):
        self.index = index
        self.slot = slot
        self.previous = previous
        self.count = count
        self.tag = tag
        self.records = records
        self.quads = []


class Case:
    def __init__(self, name, seed, slots=SLOTS, lookahead=None, ddy_table=False):
        self.name = name
        self.lookahead = lookahead
        self.ddy_table = ddy_table
        self.random = random.Random(seed)
        self.slots = slots
        self.triangles = []
        self.planes = []
        self.quads = []
        self.phases = []
        self.slot_owner = [None] * SLOTS
        self.next_slot = 0
        self.phase_start = (0, 0)
        self.used_positions = set()

    # PLANE RECORDS
    def plane_values(self, centre, index, mode, special):
        rnd = self.random
        cx, cy = centre
        if index == 0:
            target = rnd.uniform(0.05, 4.0)
            slope = target * rnd.uniform(1e-5, 4e-4)
        else:
            target = rnd.uniform(-200.0, 200.0)
            slope = rnd.uniform(0.01, 2.0)
        a = rnd.choice((-1, 1)) * slope * rnd.random()
        b = rnd.choice((-1, 1)) * slope * rnd.random()
        c = target - a * cx - b * cy
        values = [fp32(a), fp32(b), fp32(c)]
        if special:
            kind = rnd.randrange(8)
            if kind == 0:
                values[rnd.randrange(3)] = 0x7FC00001 | (rnd.getrandbits(22) << 1)
            elif kind == 1:
                values[rnd.randrange(3)] = rnd.choice((0x7F800000, 0xFF800000))
            elif kind == 2:
                values[2] = rnd.getrandbits(23) | (rnd.getrandbits(1) << 31)
            elif kind == 3:
                values = [0x80000000, 0x00000000, rnd.choice((0x00000000, 0x80000000))]
            elif kind == 4:
                values = [fp32(rnd.uniform(-1, 1) * 3e38), fp32(rnd.uniform(-1, 1) * 3e38), fp32(3.3e38)]
            elif kind == 5:
                values = [fp32(1e-30), fp32(-1e-30), fp32(rnd.uniform(-1, 1) * 1e-37)]
            elif kind == 6:
                values = [fp32(1.0), fp32(-1.0), fp32(-(2.0 * cx - 2.0 * cy))]
            else:
                values[0] = rnd.getrandbits(32)
                values[1] = rnd.getrandbits(32)
        return values

    def triangle(self, count, tag, centre, modes=None, special_rate=0.0, planes=None, slot=None):
        rnd = self.random
        if slot is None:
            slot = self.next_slot
            self.next_slot = (self.next_slot + 1) % self.slots
        previous = self.slot_owner[slot]
        index = len(self.triangles)
        records = []
        for attribute in range(count + 1):
            if planes is not None:
                a, b, c, mode = planes[attribute]
            else:
                if modes is not None:
                    mode = modes[attribute]
                elif attribute == 0:
                    mode = rnd.randrange(4)
                else:
                    mode = rnd.choice((PERSPECTIVE, PERSPECTIVE, LINEAR, FLAT, FLAT_RESERVED))
                special = rnd.random() < special_rate
                a, b, c = self.plane_values(centre, attribute, mode, special)
            reserved = rnd.getrandbits(23)
            header = slot | (attribute << 4) | (mode << 7) | (reserved << 9)
            record = (a, b, c, header)
            records.append(record)
            self.planes.append((record, index))
        triangle = Triangle(index, slot, previous, count, tag, records)
        self.triangles.append(triangle)
        self.slot_owner[slot] = index
        return triangle

    # QUADS
    def quad(self, triangle, x, y, coverage, gap=0, barrier=False, hold=False):
        if triangle is not None:
            assert coverage != 0
            assert (x, y) not in triangle.quads
            triangle.quads.append((x, y))
            slots = triangle.slot * 0x1111
            count = triangle.count
            tag = triangle.tag
        else:
            slots = self.random.getrandbits(16)
            count = self.random.randrange(8)
            tag = self.random.getrandbits(15)
            coverage = 0
        word = x | (y << 13) | (coverage << 26) | (slots << 30) | (count << 46) | (tag << 49)
        control = gap | (int(barrier) << 16) | (int(hold) << 17)
        self.quads.append((word, triangle, control))

    def end_phase(self):
        end = (len(self.planes), len(self.quads))
        self.phases.append((self.phase_start[0], end[0], self.phase_start[1], end[1]))
        self.phase_start = end

    # EXPECTED VALUES
    def store_of(self, triangle):
        store = qai_model.PlaneStore()
        for a, b, c, header in triangle.records:
            store.write(a | (b << 32) | (c << 64) | (header << 96))
        return store

    def expected(self, triangle, x, y):
        return model_pixels(triangle, x, y, self.store_of(triangle))

    def ddy_up_words(self, word, triangle):
        """ddy of beats 1 to 7 of a quad under the y-up convention, 0 past n."""
        if triangle is None:
            return [0] * 7
        beats = qai_model.quad_beats(word, self.store_of(triangle), ddy_up=True)
        return [(beat >> 160) & 0xFFFFFFFF for beat in beats[1:]] + [0] * (8 - len(beats))

    def write(self, path):
        for triangle in self.triangles:
            if triangle.previous is not None:
                older = self.triangles[triangle.previous]
                last_older = max((i for i, q in enumerate(self.quads) if q[1] is older), default=-1)
                first_own = min((i for i, q in enumerate(self.quads) if q[1] is triangle), default=len(self.quads))
                assert last_older < first_own, f"{self.name}: slot reuse out of order at triangle {triangle.index}"

        words = [0] * HEADER_WORDS
        triangle_base = len(words)
        plane_first = 0
        for triangle in self.triangles:
            previous = NONE if triangle.previous is None else triangle.previous
            words += [plane_first, len(triangle.records), len(triangle.quads), previous]
            plane_first += len(triangle.records)
        plane_base = len(words)
        for record, owner in self.planes:
            words += list(record) + [owner]
        quad_base = len(words)
        words += [0] * (5 * len(self.quads))
        phase_base = len(words)
        for phase in self.phases:
            words += list(phase)
        expected_base = len(words)
        for i, (word, triangle, control) in enumerate(self.quads):
            offset = 0
            if triangle is not None:
                offset = len(words)
                x = word & 0x1FFF
                y = (word >> 13) & 0x1FFF
                for pass_values in self.expected(triangle, x, y):
                    words += pass_values
            owner = NONE if triangle is None else triangle.index
            words[quad_base + 5 * i:quad_base + 5 * i + 5] = [word & 0xFFFFFFFF, word >> 32, owner, control, offset]
        if self.ddy_table:
            words[12] = len(words)
            for word, triangle, _ in self.quads:
                words += self.ddy_up_words(word, triangle)
        words.append(VECTOR_MARKER)
        lookahead = NONE if self.lookahead is None else self.lookahead
        words[0:12] = [VECTOR_MARKER, len(self.triangles), len(self.planes), len(self.quads), len(self.phases),
                       triangle_base, plane_base, quad_base, phase_base, expected_base, len(words), lookahead]
        with open(path, "w") as out:
            out.write(f"// Generated by tb/gen_cases.py from the reference model (case {self.name}), do not edit.\n")
            for i in range(0, len(words), 8):
                out.write(" ".join(f"{w:08x}" for w in words[i:i + 8]) + "\n")


def model_pixels(triangle, x, y, planes):
    """Values of all four pixels of quad (x, y) for passes 0 to n, from the reference model."""
    descriptor = qai_model.encode_quad(x, y, 0xF, [triangle.slot] * 4, triangle.count, triangle.tag)
    beats = qai_model.quad_beats(descriptor, planes)
    values = [[(beats[0] >> (64 + 32 * p)) & 0xFFFFFFFF for p in range(4)]]
    for beat in beats[1:]:
        values.append([(beat >> (32 * p)) & 0xFFFFFFFF for p in range(4)])
    return values


# POSITIONS
def free_position(case, area, slice_wanted=None, code=1):
    rnd = case.random
    x0, y0, width, height = area
    for _ in range(100000):
        x = x0 + rnd.randrange(width)
        y = y0 + rnd.randrange(height)
        if (x, y) in case.used_positions:
            continue
        if slice_wanted is not None and qai_model.steer_slice(x, y, code) != slice_wanted:
            continue
        case.used_positions.add((x, y))
        return x, y
    raise RuntimeError("no free position")


def block_positions(case, count=8, code=1, slice_wanted=None):
    """Quads of one triangle: a block of neighbouring quads at a fresh place on the screen."""
    rnd = case.random
    for _ in range(100000):
        width = min(count, 4)
        height = (count + width - 1) // width
        x0 = rnd.randrange(SCREEN_QUADS - width)
        y0 = rnd.randrange(SCREEN_QUADS - height)
        cells = [(x0 + i % width, y0 + i // width) for i in range(count)]
        if any(c in case.used_positions for c in cells):
            continue
        if slice_wanted is not None and any(qai_model.steer_slice(cx, cy, code) != slice_wanted for cx, cy in cells):
            continue
        case.used_positions.update(cells)
        return cells
    raise RuntimeError("no free block")


def coverage_of(rnd, full_rate):
    return 0xF if rnd.random() < full_rate else rnd.randrange(1, 16)


def centre_of(cells):
    return (2 * sum(c[0] for c in cells) / len(cells) + 1, 2 * sum(c[1] for c in cells) / len(cells) + 1)


def strip_positions(case, count=8, tile_quads=8):
    """One quad in each of eight neighbouring tiles of a row, which the steering gives to eight slices."""
    rnd = case.random
    for _ in range(100000):
        x0 = rnd.randrange(SCREEN_QUADS - count * tile_quads)
        y0 = rnd.randrange(SCREEN_QUADS)
        cells = [(x0 + tile_quads * i, y0) for i in range(count)]
        if any(c in case.used_positions for c in cells):
            continue
        case.used_positions.update(cells)
        return cells
    raise RuntimeError("no free strip")


# CASES
def sustained(name, count, triangles, seed, layout=strip_positions):
    # Triangle setup runs one triangle ahead of the rasterizer.
    case = Case(name, seed, lookahead=1)
    for _ in range(triangles):
        cells = layout(case)
        tag = case.random.getrandbits(15)
        triangle = case.triangle(count, tag, centre_of(cells))
        for x, y in cells:
            case.quad(triangle, x, y, coverage_of(case.random, 0.8))
    case.end_phase()
    return case


def folds(seed):
    case = Case("folds", seed)
    rnd = case.random
    tag = 0x1234

    # Adjacent fragments into an idle slice, the second after the first has issued
    for step in range(6):
        x, y = free_position(case, (64 * step, 64, 32, 32))
        first = case.triangle(3, tag, (2 * x, 2 * y))
        second = case.triangle(3, tag, (2 * x, 2 * y))
        case.quad(first, x, y, 0b0011, barrier=True)
        case.quad(second, x, y, 0b1100, gap=8 + 4 * step)
    case.end_phase()

    # Disjoint fragments behind a busy slice
    for target in range(8):
        filler = case.triangle(3, tag, (1000, 1000))
        for i in range(12):
            x, y = free_position(case, (0, 512, 256, 256), target)
            case.quad(filler, x, y, 0xF, barrier=(i == 0))
        for coverages in ((0b0011, 0b0100, 0b1000), (0b0010, 0b0100), (0b1000, 0b0001), (0b0100, 0b0010, 0b0001)):
            x, y = free_position(case, (0, 512, 256, 256), target)
            for coverage in coverages:
                fragment = case.triangle(3, tag, (2 * x, 2 * y))
                case.quad(fragment, x, y, coverage)
    case.end_phase()

    # Overlap, another tag and another count stall
    for target in (2, 7):
        filler = case.triangle(3, tag, (1000, 1000))
        for i in range(10):
            x, y = free_position(case, (0, 1024, 256, 256), target)
            case.quad(filler, x, y, 0xF, barrier=(i == 0))
        pairs = (((3, tag, 0xF), (3, tag, 0b0001)),
                 ((3, tag, 0b0011), (3, tag ^ 0x55, 0b1100)),
                 ((3, tag, 0b0011), (2, tag, 0b1100)),
                 ((1, tag, 0b0101), (1, tag, 0b0111)))
        for pair in pairs:
            x, y = free_position(case, (0, 1024, 256, 256), target)
            for count, fragment_tag, coverage in pair:
                fragment = case.triangle(count, fragment_tag, (2 * x, 2 * y))
                case.quad(fragment, x, y, coverage)
    case.end_phase()

    # Clustered traffic of small draws
    clustered(case, 70, (2048, 2048, 24, 24), rnd)
    case.end_phase()

    window_overlaps(case, rnd)
    reused_entries(case, rnd)
    return case


def reused_entries(case, rnd):
    """Refill entries 0 to 3 of every window, then send one disjoint fragment onto each.

    The first fill leaves every coverage bit of those entries set. In the second, entry e covers every pixel but
    (e + 3) % 4 and then gets a fragment on that pixel, which must fold or allocate and never stall.
    """
    tag = rnd.getrandbits(15)
    centre = (1000, 7000)
    for fill in range(2):
        cells = [[free_position(case, (0, 3072, 1024, 1024), target) for _ in range(4)] for target in range(8)]
        first = case.triangle(3, tag, centre)
        second = case.triangle(3, tag, centre)
        for entry in range(4):
            for target in range(8):
                free_pixel = 1 << ((entry + 3) % 4)
                coverage = 0xF if fill == 0 else 0xF ^ free_pixel
                last = entry == 3 and target == 7
                case.quad(first, *cells[target][entry], coverage, barrier=(entry == 0 and target == 0), hold=last)
        if fill == 1:
            for entry in range(4):
                for target in range(8):
                    case.quad(second, *cells[target][entry], 1 << ((entry + 3) % 4))
        case.end_phase()


def window_overlaps(case, rnd):
    """Fill every slice's merge window, then hit single pixels of waiting entries.

    The ports are held until the last quad of the fill is accepted, so the fill takes entries 0 to 31 in order.
    Each slice then gets one fragment of the same tag and n on one pixel of entry 4j + r (j = 1 to 7), which must
    stall until that entry has left. With n = 7 an entry takes 32 cycles, so entry 4j + r is still waiting when
    the fragment for entry 4(j - 1) + r is let through. Sixteen fills give every pixel of entries 4 to 31, and
    twelve more give every bit of n of those entries with a disjoint fragment.
    """
    depth = 32
    for fill in range(16):
        offset = fill % 4
        rotation = fill // 4
        tag = rnd.getrandbits(15)
        cells = [[free_position(case, (0, 3072, 1024, 1024), target) for _ in range(depth)] for target in range(8)]
        centre = (1000, 7000)
        first = case.triangle(7, tag, centre)
        second = case.triangle(7, tag, centre)
        for entry in range(depth):
            for target in range(8):
                last = entry == depth - 1 and target == 7
                case.quad(first, *cells[target][entry], 0xF, barrier=(entry == 0 and target == 0), hold=last)
        for step in range(1, 8):
            entry = 4 * step + offset
            for target in range(8):
                case.quad(second, *cells[target][entry], 1 << ((step + rotation) % 4))
        case.end_phase()

    # Fragments on the free pixel of waiting entries whose n differs in one bit, which must stall
    for fill in range(12):
        offset = fill % 4
        rotation = fill // 4
        tag = rnd.getrandbits(15)
        cells = [[free_position(case, (0, 3072, 1024, 1024), target) for _ in range(depth)] for target in range(8)]
        centre = (1000, 7000)
        first = case.triangle(7, tag, centre)
        others = [case.triangle(7 ^ (1 << bit), tag, centre) for bit in range(3)]
        for entry in range(depth):
            for target in range(8):
                last = entry == depth - 1 and target == 7
                case.quad(first, *cells[target][entry], 0b0111, barrier=(entry == 0 and target == 0), hold=last)
        for step in range(1, 8):
            entry = 4 * step + offset
            for target in range(8):
                case.quad(others[(step + rotation) % 3], *cells[target][entry], 0b1000)
        case.end_phase()


def special_planes(case, rnd):
    """Special operands in each term of a plane, in every slice, with one quad each."""
    plus_inf, minus_inf = 0x7F800000, 0xFF800000
    quiet_nan, signed_nan = 0x7FC00001, 0xFFC00001
    huge_plus, huge_minus = 0x7F400000, 0xFF400000
    normal = (0, 0, fp32(0.5), PERSPECTIVE)

    def patterns(x0):
        return [
            [normal, (minus_inf, 0, fp32(1.0), LINEAR), (plus_inf, 0, fp32(1.0), LINEAR),
             (quiet_nan, 0, 0, LINEAR)],
            [normal, (0, minus_inf, fp32(2.0), PERSPECTIVE), (0, plus_inf, fp32(2.0), LINEAR),
             (0, minus_inf, plus_inf, LINEAR)],
            [normal, (fp32(1.0), 0, minus_inf, LINEAR), (0, fp32(1.0), plus_inf, PERSPECTIVE),
             (0, 0, signed_nan, LINEAR)],
            [normal, (minus_inf, minus_inf, minus_inf, LINEAR), (plus_inf, 0, minus_inf, LINEAR),
             (minus_inf, plus_inf, 0, LINEAR)],
            # w of exactly 2^-127 flushes to zero
            [(0, 0, 0x7F000000, PERSPECTIVE), (0, 0, fp32(3.0), PERSPECTIVE), (0, 0, fp32(3.0), LINEAR),
             (fp32(1.0), 0, 0, FLAT)],
            [(0, 0, 0xFF000000, PERSPECTIVE), (0, 0, fp32(3.0), PERSPECTIVE), (0, 0, 0x00000000, PERSPECTIVE),
             (0, 0, 0x80000000, LINEAR)],
            # 1/w of +1 and -1 at pixels 0 and 1, so ddx of a huge perspective value overflows
            [(fp32(-2.0), 0, fp32(1.0 + 2.0 * x0), PERSPECTIVE), (0, 0, huge_plus, PERSPECTIVE),
             (0, 0, huge_minus, PERSPECTIVE), (fp32(1e38), 0, 0, LINEAR)],
            [(0, 0, 0, PERSPECTIVE), (0, 0, fp32(1.0), PERSPECTIVE), (0, 0, 0, PERSPECTIVE),
             (0, 0, plus_inf, LINEAR)],
        ]

    for target in range(8):
        for pattern in range(len(patterns(0.0))):
            x, y = free_position(case, (6144, 6144, 512, 512), target)
            triangle = case.triangle(3, rnd.getrandbits(15), (0, 0), planes=patterns(2 * x + 0.5)[pattern])
            case.quad(triangle, x, y, 0xF)


def jam_ties(case, rnd):
    """Planes whose pixel 0 sum is an exact tie that only the jam bit of the A term can break.

    The quad sits at x = 0, so pixel 0 has X = 1. A has t trailing zeros (t odd, 1 to 21) and is placed 35 + t
    binades below C, so its lowest set bit lands one place above the jam bit. B cancels C down to 2^25 or 2^26
    window units, which puts the guard bit on that same place, and bit 1 of A's odd part is 0, so a false jam
    bit always changes the rounded result.
    """
    for target in range(8):
        for sign_a in (0, 1):
            for zeros in (rnd.randrange(1, 10, 2), rnd.randrange(11, 22, 2)):
                while True:
                    y = rnd.randrange(4096, SCREEN_QUADS)
                    if (0, y) not in case.used_positions and qai_model.steer_slice(0, y, 1) == target:
                        break
                case.used_positions.add((0, y))
                centre_y = 4 * y + 1
                residue = 16 if sign_a else 8
                base = (-residue * pow(centre_y, -1, 1 << 15)) % (1 << 15)
                while True:
                    sig_b = base + (rnd.randrange(1 << 9) << 15)
                    sig_c = (sig_b * centre_y + residue) >> 15
                    if (1 << 23) <= sig_b < (1 << 24) and (1 << 23) <= sig_c < (1 << 24):
                        break
                exp_c = rnd.randrange(120, 140)
                odd = (1 << (23 - zeros)) | (rnd.getrandbits(21 - zeros) << 2) | 1
                sig_a = odd << zeros
                a = (sign_a << 31) | ((exp_c - 35 - zeros) << 23) | (sig_a & 0x7FFFFF)
                b = (1 << 31) | ((exp_c - 14) << 23) | (sig_b & 0x7FFFFF)
                c = (exp_c << 23) | (sig_c & 0x7FFFFF)
                planes = [(0, 0, fp32(1.0), PERSPECTIVE), (a, b, c, LINEAR)]
                triangle = case.triangle(1, rnd.getrandbits(15), (0, 0), planes=planes)
                case.quad(triangle, 0, y, 0xF)


def clustered(case, triangles, area, rnd, special_rate=0.0, zero_rate=0.0, resume_rate=0.0):
    draw_left = 0
    count = 1
    tag = 0
    x0, y0, width, height = area
    for _ in range(triangles):
        if draw_left == 0:
            draw_left = rnd.randrange(2, 8)
            count = rnd.randrange(8)
            tag = rnd.getrandbits(15)
        draw_left -= 1
        triangle_count = 0 if rnd.random() < resume_rate else count
        quads = rnd.randrange(1, 7)
        bx = x0 + rnd.randrange(width - 3)
        by = y0 + rnd.randrange(height - 3)
        cells = []
        while len(cells) < quads:
            cell = (bx + rnd.randrange(3), by + rnd.randrange(3))
            if cell not in cells:
                cells.append(cell)
        triangle = case.triangle(triangle_count, tag, centre_of(cells), special_rate=special_rate)
        for x, y in cells:
            if rnd.random() < zero_rate:
                case.quad(None, x, y, 0)
            case.quad(triangle, x, y, coverage_of(rnd, 0.3), gap=rnd.choice((0, 0, 0, 0, 3, 20)))


def staggered(case, rnd):
    """Quads of n = 7 that reach each slice a few cycles apart, so that a stall can fall at any pixel."""
    for _ in range(64):
        cells = [free_position(case, (4096, 6144, 512, 512), target) for target in range(8)]
        triangle = case.triangle(7, rnd.getrandbits(15), centre_of(cells))
        for x, y in cells:
            case.quad(triangle, x, y, coverage_of(rnd, 0.5), gap=rnd.randrange(3, 7))


def one_slice(seed):
    case = Case("one_slice", seed)
    rnd = case.random
    for target in (0, 5):
        for _ in range(24):
            count = rnd.randrange(1, 4)
            triangle_quads = rnd.randrange(1, 4)
            cells = [free_position(case, (0, 0, 512, 512), target) for _ in range(triangle_quads)]
            triangle = case.triangle(count, rnd.getrandbits(15), centre_of(cells))
            for x, y in cells:
                case.quad(triangle, x, y, coverage_of(rnd, 0.6))
        case.end_phase()
    return case


def slot_reuse(seed):
    case = Case("slot_reuse", seed)
    rnd = case.random
    for _ in range(40):
        cells = [free_position(case, (0, 0, 512, 512), 2) for _ in range(2)]
        triangle = case.triangle(7, rnd.getrandbits(15), centre_of(cells))
        for x, y in cells:
            case.quad(triangle, x, y, coverage_of(rnd, 0.6))
    case.end_phase()
    return case


def plane_hazard(seed):
    """One pixel of an old triangle of slot 5 for slice 0, the next triangle of slot 5 for slice 1 and a
    triangle of slot 9 for slice 2.

    The new triangle has two records, so that both wait in the plane input buffer and fill it.
    """
    case = Case("plane_hazard", seed)
    rnd = case.random
    old_cell = free_position(case, (0, 0, 256, 256), 0)
    new_cell = free_position(case, (0, 0, 256, 256), 1)
    other_cell = free_position(case, (0, 0, 256, 256), 2)
    other = case.triangle(2, rnd.getrandbits(15), centre_of([other_cell]), slot=9)
    old = case.triangle(7, rnd.getrandbits(15), centre_of([old_cell]), slot=5)
    new = case.triangle(1, rnd.getrandbits(15), centre_of([new_cell]), slot=5)
    case.quad(old, *old_cell, 0b0100)
    case.quad(other, *other_cell, 0xF)
    case.quad(new, *new_cell, 0xF)
    case.end_phase()
    return case


def read_stall(seed):
    """Quads folded from four single-pixel fragments of four slots, behind twelve fillers in every slice.

    Each pixel of such a quad reads other plane-store rows than the pixel before it, so a read taken while the
    pipeline is stalled gives a pixel the planes of the next one. The ports are held until the last fragment is
    accepted, so every fragment folds into a waiting entry.
    """
    case = Case("read_stall", seed)
    rnd = case.random
    tag = rnd.getrandbits(15)
    filler = case.triangle(3, rnd.getrandbits(15), (1000, 1000))
    fragments = [case.triangle(3, tag, (512, 512)) for _ in range(4)]
    for target in range(8):
        for i in range(12):
            x, y = free_position(case, (0, 0, 256, 256), target)
            case.quad(filler, x, y, 0xF, barrier=(target == 0 and i == 0))
    positions = 16
    cells = [[free_position(case, (0, 0, 256, 256), target) for _ in range(positions)] for target in range(8)]
    for position in range(positions):
        for target in range(8):
            for pixel in range(4):
                last = position == positions - 1 and target == 7 and pixel == 3
                case.quad(fragments[pixel], *cells[target][position], 1 << pixel, hold=last)
    case.end_phase()
    return case


def one_free_entry(seed):
    """Rounds that leave one entry e free in a full window, for every entry of every window.

    A round serves the four slices of one row side, 0 to 3 or 4 to 7, one on each port, in three phases:
    quads on entries 0 to e, then 31 quads that take every other entry, then five quads for each slice and
    three for slices of the other side. The bench releases the ports between the phases until the quad on
    entry e - 1, then the one on entry e, has left. The quads on entry 0, on entry e and on the lowest entry of
    the second phase have n = 7, so that the three beats that the port holds never finish one of them.
    """
    case = Case("one_free_entry", seed)
    rnd = case.random
    depth = 32
    short = case.triangle(0, rnd.getrandbits(15), (4096, 4096))
    long = case.triangle(7, rnd.getrandbits(15), (4096, 4096))
    area = (0, 0, 4096, 4096)
    for side in range(2):
        targets = [4 * side + port for port in range(4)]
        others = [4 * (1 - side) + port for port in range(3)]
        for entry in range(depth):
            for index in range(entry + 1):
                for target in targets:
                    case.quad(long if index in (0, entry) else short, *free_position(case, area, target), 0xF)
            case.end_phase()
            for index in range(depth - 1):
                for target in targets:
                    case.quad(long if index == 0 else short, *free_position(case, area, target), 0xF)
            case.end_phase()
            for index in range(5):
                for target in targets:
                    case.quad(short, *free_position(case, area, target), 0xF)
            for target in others:
                case.quad(short, *free_position(case, area, target), 0xF)
            case.end_phase()
    return case


def empty_quads(seed, count):
    case = Case("empty_quads", seed)
    for _ in range(count):
        x, y = free_position(case, (0, 0, 1024, 1024))
        case.quad(None, x, y, 0)
    case.end_phase()
    return case


def mixed(seed, triangles):
    case = Case("mixed", seed)
    rnd = case.random
    for group in range(triangles // 50):
        area = (rnd.randrange(0, SCREEN_QUADS - 64), rnd.randrange(0, SCREEN_QUADS - 64), 40, 40)
        clustered(case, 50, area, rnd, special_rate=0.04, zero_rate=0.01, resume_rate=0.15)
    case.end_phase()
    special_planes(case, rnd)
    case.end_phase()
    staggered(case, rnd)
    jam_ties(case, rnd)
    case.end_phase()
    return case


def registers(seed):
    case = Case("registers", seed)
    rnd = case.random
    for _ in range(3):
        for _ in range(40):
            cells = block_positions(case, 4)
            triangle = case.triangle(2, rnd.getrandbits(15), centre_of(cells))
            for x, y in cells:
                case.quad(triangle, x, y, coverage_of(rnd, 0.7))
        case.end_phase()
    return case


def ddy_values(case, rnd):
    """Planes whose ddy is +0, -0, a NaN, an overflow or an ordinary number, with w of both signs, in every slice.

    The first triangle's 1/w is +1 on pixel row 0 and -1 on row 1, so a perspective attribute of 0 is +0 on
    pixel 0 and -0 on pixel 2, and w of pixel 3 sets bit 191 of beat 0. Bursts of n = 0 come with both signs
    of w.
    """
    nan, signed_nan, huge = 0x7FC00001, 0xFFC00001, 0x7F400000
    for target in range(8):
        x, y = free_position(case, (0, 0, 2048, 2048), target)
        rows = (0, fp32(-2.0), fp32(4.0 * y + 2.0), PERSPECTIVE)
        planes = [rows, (fp32(1.0), 0, fp32(5.0), LINEAR), (0, 0, 0, PERSPECTIVE), (0, 0, nan, LINEAR),
                  (0, 0, signed_nan, LINEAR), (0, 0, huge, PERSPECTIVE), (0, fp32(1.5), fp32(-3.0), LINEAR),
                  (0, fp32(-0.75), fp32(100.0), LINEAR)]
        triangle = case.triangle(7, rnd.getrandbits(15), (0, 0), planes=planes)
        case.quad(triangle, x, y, 0xF)

        # The values above must come out of the model as intended.
        ddy = [beat >> 160 for beat in qai_model.quad_beats(case.quads[-1][0], case.store_of(triangle))]
        assert ddy[0] >> 31 == 1, "w of pixel 3 is not negative"
        assert ddy[1:6] == [0x00000000, 0x80000000, qai_arith.CANONICAL_NAN, qai_arith.CANONICAL_NAN, 0xFF800000], \
            f"ddy {[hex(value) for value in ddy]}"

        x, y = free_position(case, (0, 0, 2048, 2048), target)
        planes = [(0, 0, fp32(-0.5), PERSPECTIVE), (0, 0, fp32(2.0), FLAT), (0, fp32(1.0), 0, PERSPECTIVE),
                  (fp32(0.25), fp32(0.5), fp32(-1.0), LINEAR)]
        triangle = case.triangle(3, rnd.getrandbits(15), (0, 0), planes=planes)
        case.quad(triangle, x, y, coverage_of(rnd, 0.3))

        for inverse in (0.25, -0.25):
            x, y = free_position(case, (0, 0, 2048, 2048), target)
            triangle = case.triangle(0, rnd.getrandbits(15), (0, 0), planes=[(0, 0, fp32(inverse), PERSPECTIVE)])
            case.quad(triangle, x, y, coverage_of(rnd, 0.3))

        cells = [free_position(case, (0, 0, 2048, 2048), target) for _ in range(2)]
        triangle = case.triangle(2, rnd.getrandbits(15), centre_of(cells), special_rate=0.3)
        for x, y in cells:
            case.quad(triangle, x, y, coverage_of(rnd, 0.3))


def ddy_switch_traffic(case, rnd, triangles):
    """Small draws over every slice, with a long gap now and then so that the block can go idle."""
    for _ in range(triangles):
        count = 0 if rnd.random() < 0.1 else rnd.randrange(1, 8)
        cells = [free_position(case, (2048, 0, 2048, 2048)) for _ in range(rnd.randrange(1, 5))]
        triangle = case.triangle(count, rnd.getrandbits(15), centre_of(cells), special_rate=0.05)
        for x, y in cells:
            gap = rnd.randrange(250, 400) if rnd.random() < 0.04 else rnd.choice((0, 0, 0, 0, 2, 5, 20))
            case.quad(triangle, x, y, coverage_of(rnd, 0.6), gap=gap)


def ddy_up(seed):
    """Traffic for the y-up ddy convention.

    Phases 0 and 1 hold the same kinds of special planes, and phase 2 is the traffic across which the
    convention is switched. Phases 3 to 18 are pairs for one port: a quad for each of its slices, whose last
    beat the port holds, and two quads for each slice sent behind it, one while the switch waits for the held
    beat and one after it has applied. Phases 19 to 22 keep the block
    busy, with four quads of n = 7 for every slice and then one more quad for each.
    """
    case = Case("ddy_up", seed, ddy_table=True)
    rnd = case.random
    for _ in range(2):
        ddy_values(case, rnd)
        case.end_phase()

    ddy_switch_traffic(case, rnd, 300)
    case.end_phase()

    counts = ((1, 3), (7, 0), (3, 7), (2, 1), (6, 4), (0, 5), (4, 6), (7, 7))
    for round_index, pair in enumerate(counts):
        port = round_index % 4
        for side, count in enumerate(pair):
            x, y = free_position(case, (4096, 0, 1024, 1024), port + 4 * side)
            case.quad(case.triangle(count, rnd.getrandbits(15), (2 * x, 2 * y)), x, y, 0xF)
        case.end_phase()
        for _ in range(2):
            for side in range(2):
                x, y = free_position(case, (4096, 0, 1024, 1024), port + 4 * side)
                triangle = case.triangle(rnd.randrange(1, 8), rnd.getrandbits(15), (2 * x, 2 * y))
                case.quad(triangle, x, y, coverage_of(rnd, 0.6))
        case.end_phase()

    for _ in range(2):
        triangle = case.triangle(7, rnd.getrandbits(15), (5000, 1000))
        for _ in range(4):
            for target in range(8):
                case.quad(triangle, *free_position(case, (4096, 1024, 1024, 1024), target), 0xF)
        case.end_phase()
        triangle = case.triangle(3, rnd.getrandbits(15), (5000, 1000))
        for target in range(8):
            case.quad(triangle, *free_position(case, (4096, 1024, 1024, 1024), target), 0xF)
        case.end_phase()
    return case


# SUBTRACTION VECTORS
def subtraction(seed, count):
    rnd = random.Random(seed)
    specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
                0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000]
    pairs = [(a, b) for a in specials for b in specials]
    while len(pairs) < count:
        kind = rnd.randrange(6)
        a = rnd.getrandbits(32)
        if kind == 0:
            b = rnd.getrandbits(32)
        elif kind == 1:
            b = (a & 0xFF800000) | rnd.getrandbits(23)
        elif kind == 2:
            b = a ^ (1 << rnd.randrange(23))
        elif kind == 3:
            exponent = rnd.randrange(1, 4)
            a = (a & 0x807FFFFF) | (exponent << 23)
            b = (rnd.getrandbits(1) << 31) | (rnd.randrange(1, 4) << 23) | rnd.getrandbits(23)
        elif kind == 4:
            b = (a & 0x80000000) | (max(0, ((a >> 23) & 0xFF) - rnd.randrange(30)) << 23) | rnd.getrandbits(23)
        else:
            a = (a & 0x80FFFFFF) | (0x7E << 24)
            b = (a ^ 0x80000000) & 0xFF7FFFFF | rnd.getrandbits(23)
        pairs.append((a, b))
    words = [FSUB_MARKER, len(pairs)]
    for a, b in pairs:
        words += [a, b, qai_arith.sub(a, b)]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--workload-triangles", type=int, default=500)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = [
        sustained("workload", 3, args.workload_triangles, 1),
        sustained("sustain_n7", 7, 150, 2),
        sustained("sustain_n0", 0, 500, 3),
        sustained("clustered", 3, 300, 10, block_positions),
        folds(4),
        one_slice(5),
        slot_reuse(6),
        mixed(7, 400),
        registers(8),
        plane_hazard(11),
        empty_quads(12, 600),
        read_stall(13),
        one_free_entry(14),
        ddy_up(15),
    ]
    for case in cases:
        case.write(out / f"{case.name}.hex")
        print(f"{case.name}: {len(case.triangles)} triangles, {len(case.planes)} records, {len(case.quads)} quads")

    words = subtraction(9, 4000)
    with open(out / "fsub.hex", "w") as handle:
        handle.write("// Generated by tb/gen_cases.py from the reference model (fp32 subtract), do not edit.\n")
        for i in range(0, len(words), 8):
            handle.write(" ".join(f"{w:08x}" for w in words[i:i + 8]) + "\n")


if __name__ == "__main__":
    main()
