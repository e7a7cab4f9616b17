#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SPARE = re.compile(r"spare_\d{3}_\w+$")
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NOT_DRAWN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = {"E", "W", "FE", "FW"}
BLOCK_HEIGHT = 5.0  # microns, taller masters are drawn as blocks

# Palette entries, white first so that it is the background.
COLOURS = {
    "background": (255, 255, 255),
    "die": (90, 90, 90),
    "block": (218, 228, 240),
    "block_edge": (150, 170, 195),
    "cell": (226, 226, 226),
    "spare": (150, 150, 150),
    "edge": (40, 40, 40),
}
CHANGE_COLOURS = [(31, 110, 200), (235, 100, 0), (0, 150, 60)]


class PictureError(Exception):
    pass


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise PictureError("the LEF files hold no macro sizes")
    return sizes


def read_def(path, wanted_nets):
    units = None
    die = None
    components = []
    nets = {}
    section = None
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] != "-":
                continue

            # Statement up to its semicolon
            statement = [line]
            while not statement[-1].rstrip().endswith(";"):
                statement.append(next(lines))
            if section == "COMPONENTS":
                match = PLACEMENT.match(" ".join(part.strip() for part in statement))
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif words[1] in wanted_nets:
                nets[words[1]] = " ".join(part.strip() for part in statement)
    if units is None or die is None or not components:
        raise PictureError(f"{path}: no units, die area or components")
    return units, die, components, nets


def wire_segments(statement):
    # Paths only: vias and RECT patches sit on the path ends and are covered by the segment ends.
    segments = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    points = []
    routing = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "+", ";"):
            points = []
            routing = token not in ("+", ";")
        elif token == "RECT" or (token == "(" and not routing):
            position = tokens.index(")", position)
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if points:
                segments.append((points[-1], (x, y)))
            points.append((x, y))
            position = end
        position += 1
    return segments


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = list(COLOURS.values()) + CHANGE_COLOURS
        self.pixels = bytearray(width * height)

    def fill(self, left, top, right, bottom, colour):
        index = self.palette.index(colour)
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        if left >= right:
            return
        run = bytes([index]) * (right - left)
        for row in range(top, bottom):
            self.pixels[row * self.width + left:row * self.width + right] = run

    def frame(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + self.pixels[row * self.width:(row + 1) * self.width] for row in range(self.height))

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                               + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0))
                               + chunk(b"PLTE", b"".join(bytes(colour) for colour in self.palette))
                               + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))


def read_change(report, nets):
    spares_used = json.loads(Path(report).read_text()).get("spares_used")
    if not isinstance(spares_used, dict):
        raise PictureError(f"{report}: no spares_used table")
    spares = {name for names in spares_used.values() for name in names}
    names = {line.strip() for line in Path(nets).read_text().splitlines() if line.strip()}
    if not spares or not names:
        raise PictureError(f"{report}, {nets}: no spares or no nets")
    return spares, names


def main():
    parser = argparse.ArgumentParser(description="Draw the routed top with the spare cells and nets of each metal-only change.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change", nargs=2, action="append", required=True, metavar=("REPORT", "NETS"),
                        help="spare report (JSON) and changed-net list of a change, oldest change first")
    parser.add_argument("--scale", type=float, default=0.5, help="microns per pixel")
    parser.add_argument("--margin", type=int, default=8, help="pixels around the die")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if len(args.change) > len(CHANGE_COLOURS):
        raise PictureError(f"at most {len(CHANGE_COLOURS)} changes can be drawn")

    # CHANGES
    # A net or spare that a later change touched again is drawn in the later change's colour,
    # because its wires in the DEF are the later change's.
    changes = [read_change(report, nets) for report, nets in args.change]
    spare_owner = {}
    net_owner = {}
    for number, (spares, names) in enumerate(changes):
        spare_owner.update(dict.fromkeys(spares, number))
        net_owner.update(dict.fromkeys(names, number))

    # LAYOUT
    sizes = read_sizes(args.lef)
    units, die, components, nets = read_def(args.def_file, set(net_owner))
    placed = {component[0] for component in components}
    missing = sorted(set(spare_owner) - placed) + sorted(set(net_owner) - set(nets))
    if missing:
        raise PictureError(f"{len(missing)} used spares or changed nets are not in {args.def_file}: {' '.join(missing[:10])}")
    # A net left with one pin, such as a driver whose load moved to a spare, has no wires.
    unrouted = sorted(name for name, statement in nets.items()
                      if statement.split(" + ")[0].count("(") > 1 and not wire_segments(statement))
    if unrouted:
        raise PictureError(f"{len(unrouted)} changed nets carry no wires: {' '.join(unrouted[:10])}")
    masters = {component[1] for component in components if not NOT_DRAWN.match(component[1])}
    if masters - set(sizes):
        raise PictureError(f"no LEF size for {' '.join(sorted(masters - set(sizes))[:10])}")

    pitch = args.scale * units
    margin = args.margin
    canvas = Canvas(round((die[2] - die[0]) / pitch) + 2 * margin, round((die[3] - die[1]) / pitch) + 2 * margin)

    def box(x0, y0, x1, y1, grow=0):
        left = margin + int((x0 - die[0]) / pitch)
        right = margin + int((x1 - die[0]) / pitch) + 1
        top = margin + int((die[3] - y1) / pitch)
        bottom = margin + int((die[3] - y0) / pitch) + 1
        return left - grow, top - grow, right + grow, bottom + grow

    def outline(component):
        _, master, x, y, orient = component
        width, height = (round(side * units) for side in sizes[master])
        if orient in ROTATED:
            width, height = height, width
        return x, y, x + width, y + height

    # BLOCKS AND CELLS
    canvas.frame(*box(*die), COLOURS["die"])
    spares = []
    for component in components:
        if NOT_DRAWN.match(component[1]):
            continue
        if SPARE.match(component[0]):
            spares.append(component)
        elif sizes[component[1]][1] > BLOCK_HEIGHT:
            canvas.fill(*box(*outline(component)), COLOURS["block"])
            canvas.frame(*box(*outline(component)), COLOURS["block_edge"])
        else:
            canvas.fill(*box(*outline(component)), COLOURS["cell"])
    if not spares:
        raise PictureError(f"{args.def_file} holds no spare cells")
    for component in spares:
        if component[0] not in spare_owner:
            canvas.fill(*box(*outline(component), grow=1), COLOURS["spare"])

    # WIRES AND USED SPARES
    for number, colour in enumerate(CHANGE_COLOURS[:len(changes)]):
        wires = 0
        for name in sorted(net for net, owner in net_owner.items() if owner == number):
            for (x0, y0), (x1, y1) in wire_segments(nets[name]):
                left, top, right, bottom = box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                canvas.fill(left, top, right + 1, bottom + 1, colour)
                wires += 1
        used = [component for component in spares if spare_owner.get(component[0]) == number]
        for component in used:
            canvas.fill(*box(*outline(component), grow=3), COLOURS["edge"])
            canvas.fill(*box(*outline(component), grow=2), colour)
        print(f"change {number + 1}: {len(used)} spares, "
              f"{sum(1 for owner in net_owner.values() if owner == number)} nets, {wires} wire segments")

    canvas.write(args.output)
    print(f"{len(spares)} spare cells, {len(spare_owner)} used; {canvas.width} x {canvas.height} pixels in {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, ValueError, StopIteration) as error:
        sys.exit(f"picture_changes.py: {error}")
