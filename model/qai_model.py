import qai_arith as arith

MODE_PERSPECTIVE = 0
MODE_LINEAR = 1
MODE_FLAT = 2

TILE_SHIFT = {0: 2, 1: 3, 2: 4}  # tile_size code 8, 16, 32 pixels


# QUAD AND PLANE FORMATS

def decode_quad(descriptor):
    """Fields of a 64-bit quad descriptor as a dict."""
    return {
        "x": descriptor & 0x1FFF,
        "y": (descriptor >> 13) & 0x1FFF,
        "coverage": (descriptor >> 26) & 0xF,
        "slots": [(descriptor >> (30 + 4 * pixel)) & 0xF for pixel in range(4)],
        "n": (descriptor >> 46) & 0x7,
        "tag": (descriptor >> 49) & 0x7FFF,
    }


def encode_quad(x, y, coverage, slots, n, tag):
    """64-bit quad descriptor; slots lists the slot of pixels 0 to 3."""
    descriptor = (x & 0x1FFF) | ((y & 0x1FFF) << 13) | ((coverage & 0xF) << 26)
    for pixel, slot in enumerate(slots):
        descriptor |= (slot & 0xF) << (30 + 4 * pixel)
    return descriptor | ((n & 0x7) << 46) | ((tag & 0x7FFF) << 49)


def decode_plane(record):
    """Fields of a 128-bit plane record as a dict (mode 3 reads as flat)."""
    mode = (record >> 103) & 0x3
    return {
        "a": record & 0xFFFFFFFF,
        "b": (record >> 32) & 0xFFFFFFFF,
        "c": (record >> 64) & 0xFFFFFFFF,
        "slot": (record >> 96) & 0xF,
        "index": (record >> 100) & 0x7,
        "mode": MODE_FLAT if mode == 3 else mode,
    }


def encode_plane(a, b, c, slot, index, mode, reserved=0):
    """128-bit plane record."""
    return (a | (b << 32) | (c << 64) | ((slot & 0xF) << 96) | ((index & 0x7) << 100)
            | ((mode & 0x3) << 103) | ((reserved & 0x7FFFFF) << 105))


# STEERING

def steer_slice(x, y, tile_code):
    """Slice (0 to 7) of the quad at column x and row y for a tile_size code."""
    shift = TILE_SHIFT[tile_code]
    column = x >> shift
    row = y >> shift
    return (column & 7) ^ (((row & 1) << 2) | ((row >> 1) & 3))


def port_of_slice(slice_index):
    """(port K, attrK_slice) of a slice."""
    return slice_index % 4, slice_index // 4


def fold_quads(waiting, incoming):
    """Descriptor of a waiting quad after a disjoint quad at its position folds in."""
    old = decode_quad(waiting)
    new = decode_quad(incoming)
    if old["coverage"] & new["coverage"]:
        raise ValueError("a fold needs disjoint coverage")
    slots = [new["slots"][pixel] if new["coverage"] >> pixel & 1 else old["slots"][pixel]
             for pixel in range(4)]
    return encode_quad(old["x"], old["y"], old["coverage"] | new["coverage"], slots, old["n"], old["tag"])


# PLANE STORE

class PlaneStore:
    """128 plane records at address slot * 8 + index, empty after a core reset."""

    def __init__(self):
        self.records = {}

    def write(self, record):
        fields = decode_plane(record)
        self.records[fields["slot"] * 8 + fields["index"]] = record

    def reset(self):
        self.records.clear()

    def slot_records(self, slot):
        """The eight records of a slot, None where nothing was written."""
        return [self.records.get(slot * 8 + index) for index in range(8)]


# PIXEL VALUES AND BEATS

def pixel_value(plane_records, x, y, p, pass_index):
    """fp32 value of one pass for pixel p of quad (x, y).

    plane_records holds the records of the pixel's slot, indexed by attribute
    index. Pass 0 gives w, pass k gives attribute k.
    """
    record = plane_records[pass_index]
    if record is None:
        raise KeyError(f"attribute {pass_index} of the slot was never written")
    fields = decode_plane(record)
    if pass_index == 0:
        return arith.recip(arith.plane_eval(fields["a"], fields["b"], fields["c"], x, y, p))
    if fields["mode"] == MODE_FLAT:
        return arith.flat(fields["c"])
    value = arith.plane_eval(fields["a"], fields["b"], fields["c"], x, y, p)
    if fields["mode"] == MODE_LINEAR:
        return value
    return arith.mul(value, pixel_value(plane_records, x, y, p, 0))


def pixel_slots(descriptor):
    """Slot used by each pixel: a helper pixel takes the lowest covered pixel's slot."""
    quad = decode_quad(descriptor)
    coverage = quad["coverage"]
    lowest = (coverage & -coverage).bit_length() - 1
    return [quad["slots"][pixel] if coverage >> pixel & 1 else quad["slots"][lowest]
            for pixel in range(4)]


def quad_beats(descriptor, planes, ddy_up=False):
    """The n + 1 beats (192-bit integers) of a merged quad, in port order.

    planes is a PlaneStore. A quad without coverage makes no beat. Beat 0
    carries the descriptor with every helper pixel's slot field set to the
    slot it used, then w of pixels 0 to 3. Beat k carries attribute k of
    pixels 0 to 3, then ddx and ddy.

    ddy_up is the convention that the quad was accepted with (STATUS[12]). It
    inverts the sign bit of ddy in beats 1 to n and nothing else, so +0 leaves
    as -0 and a NaN stays a NaN.
    """
    quad = decode_quad(descriptor)
    if quad["coverage"] == 0:
        return []
    slots = pixel_slots(descriptor)
    beat_descriptor = encode_quad(quad["x"], quad["y"], quad["coverage"], slots, quad["n"], quad["tag"])
    records = [planes.slot_records(slot) for slot in slots]

    beats = []
    for pass_index in range(quad["n"] + 1):
        values = [pixel_value(records[pixel], quad["x"], quad["y"], pixel, pass_index) for pixel in range(4)]
        if pass_index == 0:
            beat = beat_descriptor
            for pixel, value in enumerate(values):
                beat |= value << (64 + 32 * pixel)
        else:
            ddx = arith.sub(values[1], values[0])
            ddy = arith.sub(values[2], values[0])
            if ddy_up:
                ddy ^= arith.SIGN_BIT
            beat = 0
            for lane, value in enumerate(values + [ddx, ddy]):
                beat |= value << (32 * lane)
        beats.append(beat)
    return beats
