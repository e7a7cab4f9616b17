#!/usr/bin/env python3
import argparse
import hashlib
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("north", "east", "south", "west")

# West and east edges are counted from the north, north and south edges from the west.
EDGE_KEY = {
    "north": lambda low, high: low[0] + high[0],
    "south": lambda low, high: low[0] + high[0],
    "west": lambda low, high: -(low[1] + high[1]),
    "east": lambda low, high: -(low[1] + high[1]),
}

DEF_SECTIONS = {"TRACKS", "GCELLGRID", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT", "STYLES", "END"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
              "NAMESCASESENSITIVE"}
LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
               "PROPERTY", "ANTENNAMODEL"}
OBS_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH"}


class InputError(Exception):
    pass


def number(token, where):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise InputError(f"{where}: {token} is no number") from None


def text(value):
    return format(value.normalize(), "f") if value else "0"


# LEF ABSTRACT
def statements(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with handle:
        for index, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield f"{path}:{index}", words


def closed(words, where, sizes=None):
    if words[-1] != ";" or ";" in words[:-1] or (sizes and len(words) - 1 not in sizes):
        raise InputError(f"{where}: unparsed line: {' '.join(words)}")
    return words[:-1]


def read_lef(path):
    macros = []
    lines = statements(path)
    for where, words in lines:
        keyword = words[0]
        if keyword in LEF_HEADER:
            closed(words, where)
        elif keyword == "UNITS":
            for inner, unit in lines:
                if unit[0] == "END":
                    break
                closed(unit, inner)
        elif keyword == "MACRO" and len(words) == 2:
            macros.append(read_macro(words[1], lines))
        elif words == ["END", "LIBRARY"]:
            break
        else:
            raise InputError(f"{where}: unparsed line: {' '.join(words)}")
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, one expected")
    macro = macros[0]
    if macro["size"] is None:
        raise InputError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


def read_macro(name, lines):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    for where, words in lines:
        keyword = words[0]
        if words == ["END", name]:
            return macro
        if keyword in MACRO_SKIPPED:
            closed(words, where)
        elif keyword == "SIZE":
            values = closed(words, where)
            if len(values) != 4 or values[2] != "BY":
                raise InputError(f"{where}: unparsed line: {' '.join(words)}")
            macro["size"] = (number(values[1], where), number(values[3], where))
        elif keyword == "ORIGIN":
            values = closed(words, where)
            if len(values) != 3:
                raise InputError(f"{where}: unparsed line: {' '.join(words)}")
            macro["origin"] = (number(values[1], where), number(values[2], where))
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise InputError(f"{where}: pin {words[1]} given twice")
            macro["pins"][words[1]] = read_pin(words[1], lines)
        elif words == ["OBS"]:
            for inner, obstruction in lines:
                if obstruction == ["END"]:
                    break
                if obstruction[0] not in OBS_STATEMENTS:
                    raise InputError(f"{inner}: unparsed line: {' '.join(obstruction)}")
                closed(obstruction, inner)
        else:
            raise InputError(f"{where}: unparsed line: {' '.join(words)}")
    raise InputError(f"macro {name} is not closed")


def read_pin(name, lines):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    for where, words in lines:
        keyword = words[0]
        if words == ["END", name]:
            if pin["direction"] is None:
                raise InputError(f"{where}: pin {name} has no DIRECTION")
            if not pin["shapes"]:
                raise InputError(f"{where}: pin {name} has no RECT")
            pin["shapes"].sort()
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = closed(words, where, (2, 3))[1]
        elif keyword == "USE":
            pin["use"] = closed(words, where, (2,))[1]
        elif keyword in PIN_SKIPPED or keyword.startswith("ANTENNA"):
            closed(words, where)
        elif words == ["PORT"]:
            read_port(lines, pin["shapes"])
        else:
            raise InputError(f"{where}: unparsed line: {' '.join(words)}")
    raise InputError(f"pin {name} is not closed")


# Polygons and vias have no rectangle to compare, so a port that holds one is refused.
def read_port(lines, shapes):
    layer = None
    for where, words in lines:
        keyword = words[0]
        if words == ["END"]:
            return
        values = closed(words, where)
        if keyword == "LAYER" and len(values) >= 2:
            layer = values[1]
        elif keyword == "RECT":
            corners = values[3:] if len(values) > 2 and values[1] == "MASK" else values[1:]
            if len(corners) != 4 or layer is None:
                raise InputError(f"{where}: unparsed line: {' '.join(words)}")
            x1, y1, x2, y2 = (number(value, where) for value in corners)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == "CLASS":
            continue
        else:
            raise InputError(f"{where}: unparsed line: {' '.join(words)}")
    raise InputError("port is not closed")


# DEF HEADER
# Only the lines ahead of the first section are read, since die and rows come first.
def read_def(path):
    design = None
    units = None
    die = None
    rows = []
    lines = statements(path)
    for where, words in lines:
        keyword = words[0]
        if keyword in DEF_SECTIONS:
            break
        if keyword in DEF_HEADER:
            values = closed(words, where)
            if keyword == "DESIGN":
                design = values[1]
        elif keyword == "UNITS":
            values = closed(words, where)
            if values[1:3] != ["DISTANCE", "MICRONS"] or len(values) != 4:
                raise InputError(f"{where}: unparsed line: {' '.join(words)}")
            units = number(values[3], where)
        elif keyword == "PROPERTYDEFINITIONS":
            for _, inner in lines:
                if inner == ["END", "PROPERTYDEFINITIONS"]:
                    break
        elif keyword == "DIEAREA":
            values = closed(words, where)
            if len(values) != 9 or values[1] != "(" or values[4:6] != [")", "("] or values[8] != ")":
                raise InputError(f"{where}: unparsed line, the die must be a box: {' '.join(words)}")
            die = tuple(number(values[index], where) for index in (2, 3, 6, 7))
        elif keyword == "ROW":
            rows.append(read_row(closed(words, where), where))
        else:
            raise InputError(f"{where}: unparsed line: {' '.join(words)}")
    missing = [what for what, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)) if value is None]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} ahead of the first section")
    return {"design": design, "die": tuple(value / units for value in die), "core": core_box(rows, path, units)}


def read_row(values, where):
    if len(values) != 13 or values[6] != "DO" or values[8] != "BY" or values[10] != "STEP":
        raise InputError(f"{where}: unparsed line: {' '.join(values)} ;")
    x, y, count, height_count, step_x, step_y = (int(number(values[index], where))
                                                 for index in (3, 4, 7, 9, 11, 12))
    if height_count != 1 or step_y != 0 or step_x <= 0 or count < 1:
        raise InputError(f"{where}: only horizontal rows of abutted sites are read: {' '.join(values)} ;")
    return x, y, x + count * step_x


# The DEF does not carry the site height, so the row height is taken as the pitch of the rows.
def core_box(rows, path, units):
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise InputError(f"{path}: {len(heights)} row heights, at least two rows are needed for the core box")
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    box = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)
    return tuple(Decimal(value) / units for value in box)


# TABLE
def level_table(lef_path, def_path):
    macro = read_lef(lef_path)
    layout = read_def(def_path)
    if layout["design"] != macro["name"]:
        raise InputError(f"{def_path}: design {layout['design']}, but {lef_path} holds {macro['name']}")
    if not macro["pins"]:
        raise InputError(f"{lef_path}: macro {macro['name']} has no pins")
    width, height = macro["size"]
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    outline = (left, bottom, left + width, bottom + height)

    pins = {}
    for name, pin in macro["pins"].items():
        pins[name] = dict(pin, edge="-", order="-", layers=sorted({layer for layer, _ in pin["shapes"]}))
        touched = {}
        for _, rect in pin["shapes"]:
            for edge in edges_touched(rect, outline):
                touched.setdefault(edge, []).append(rect)
        if len(touched) == 1:
            edge, rects = next(iter(touched.items()))
            low = (min(rect[0] for rect in rects), min(rect[1] for rect in rects))
            high = (max(rect[2] for rect in rects), max(rect[3] for rect in rects))
            pins[name].update(edge=edge, position=EDGE_KEY[edge](low, high))

    for edge in EDGES:
        placed = sorted((pin["position"], name) for name, pin in pins.items() if pin["edge"] == edge)
        for index, (_, name) in enumerate(placed, 1):
            pins[name]["order"] = str(index)
    return {"level": macro["name"], "size": macro["size"], "origin": macro["origin"],
            "die": layout["die"], "core": layout["core"], "pins": pins}


def edges_touched(rect, outline):
    x1, y1, x2, y2 = rect
    left, bottom, right, top = outline
    return [edge for edge, hit in (("north", y2 == top), ("east", x2 == right), ("south", y1 == bottom),
                                   ("west", x1 == left)) if hit]


def shape_text(layer, rect):
    return f"{layer}:" + ",".join(text(value) for value in rect)


def pin_line(level, name, pin):
    shapes = " ".join(shape_text(layer, rect) for layer, rect in pin["shapes"])
    return (f"pin {level:<9} {pin['edge']:<5} {pin['order']:>4} {name:<24} {pin['direction']:<6} "
            f"{pin['use']:<6} {','.join(pin['layers']):<3} {shapes}")


def pin_sort_key(item):
    name, pin = item
    if pin["edge"] == "-":
        return len(EDGES), 0, name
    return EDGES.index(pin["edge"]), int(pin["order"]), name


def table_lines(table):
    level = table["level"]
    lines = [f"level {level} pins {len(table['pins'])}",
             f"macro {level} size {text(table['size'][0])} {text(table['size'][1])} "
             f"origin {text(table['origin'][0])} {text(table['origin'][1])}",
             f"die {level} " + " ".join(text(value) for value in table["die"]),
             f"core {level} " + " ".join(text(value) for value in table["core"])]
    lines += [pin_line(level, name, pin) for name, pin in sorted(table["pins"].items(), key=pin_sort_key)]
    return lines


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def quoted(word):
    if shlex.quote(word) == word or any(mark in word for mark in '"$`\\'):
        return shlex.quote(word)
    return f'"{word}"'


def main():
    parser = argparse.ArgumentParser(description="Write the drop-in table of die, core and pins of each level.")
    parser.add_argument("--level", nargs=2, action="append", metavar=("LEF", "DEF"), required=True,
                        help="abstract and routed DEF of one level")
    parser.add_argument("--source", required=True, help="what the views are, for the first line")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    command = " ".join(quoted(word) for word in ["python3", "scripts/dropin_reference.py"] + sys.argv[1:])
    lines = [f"# Generated by scripts/dropin_reference.py from {args.source}: {command}"]
    try:
        tables = [level_table(lef, layout) for lef, layout in args.level]
        for lef, layout in args.level:
            lines += [f"# sha256 {digest(lef)} {lef}", f"# sha256 {digest(layout)} {layout}"]
    except (InputError, OSError) as error:
        print(f"dropin_reference: {error}", file=sys.stderr)
        return 1
    for table in tables:
        lines += table_lines(table)
    args.output.write_text("\n".join(lines) + "\n")
    for table in tables:
        print(f"dropin_reference: {table['level']} {len(table['pins'])} pins, die "
              + " ".join(text(value) for value in table["die"]) + ", core "
              + " ".join(text(value) for value in table["core"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
