#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

TOP_CONFIG = "flow/qai_top/config.mk"
SLICE_CONFIG = "flow/qai_slice/config.mk"
TOP_PINS = "flow/qai_top/pins.tcl"
SLICE_PINS = "flow/qai_slice/pins.tcl"
PIN_PROCS = "flow/pins.tcl"
TOP_GRID = "flow/qai_top/pdn.tcl"
SLICE_GRID = "flow/qai_slice/pdn.tcl"
FLOORPLAN = "flow/floorplan.py"
TOP_RTL = "rtl/qai_top.sv"
SLICE_RTL = "rtl/qai_slice.sv"

# West and east edges are filled from the north, north and south edges from the west.
EDGE_START = {"north": "west", "south": "west", "west": "north", "east": "north"}


class InputError(Exception):
    pass


def read_text(root, name):
    path = root / name
    if not path.is_file():
        raise InputError(f"{name}: missing")
    return path.read_text()


def search(pattern, text, name, what, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise InputError(f"{name}: no {what} found")
    return match


# SETTINGS
def read_make_settings(root, name):
    settings = {}
    for line in read_text(root, name).splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$(QAI_FLOW)", "flow")
    return settings


def setting(settings, key, name):
    if key not in settings:
        raise InputError(f"{name}: no {key}")
    return settings[key]


def read_floorplan_constants(root):
    text = read_text(root, FLOORPLAN)
    constants = {}
    for key in ("SPINE_WIDTH", "NORTH_BAND", "SOUTH_BAND", "CHANNEL", "MAX_CHANNEL"):
        constants[key] = float(search(rf"^{key}\s*=\s*([\d.]+)\s*$", text, FLOORPLAN, key).group(1))
    return constants


def read_straps(root, name, layer):
    text = read_text(root, name)
    pin_layers = re.findall(r"^define_pdn_grid -name core\b.*-pins\s+(\w+)", text, re.M)
    straps = []
    for line in text.splitlines():
        if not line.startswith("add_pdn_stripe -grid core") or f"-layer {layer} " not in line + " ":
            continue
        values = dict(re.findall(r"-(width|spacing|pitch|offset)\s+([\d.]+)", line))
        values["to_edge"] = "-extend_to_boundary" in line or layer in pin_layers
        straps.append(values)
    return straps


# PORTS
def read_ports(root, name, module):
    text = read_text(root, name)
    header = search(rf"^module\s+{module}\b(.*?)^\);", text, name, f"module {module}", re.M | re.S).group(1)
    ports = {}
    for line in header.splitlines():
        line = line.split("//")[0].strip()
        if not re.match(r"(input|output|inout)\b", line):
            continue
        match = re.match(r"(input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$", line)
        if not match:
            raise InputError(f"{name}: port line not understood: {line}")
        direction, high, low, port = match.groups()
        bits = None if high is None else list(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        ports[port] = {"direction": {"input": "in", "output": "out", "inout": "inout"}[direction],
                       "range": None if high is None else (int(high), int(low)), "bits": bits}
    if not ports:
        raise InputError(f"{name}: module {module} has no ports")
    return ports


# PIN ORDER
# Read as flow/pins.tcl reads it: a port name places the port, a bus name places its
# bits in rising index order, and "@ NAME" starts a stretch.
def read_order(root, name, ports, module):
    rows = []
    stretch = None
    for number, line in enumerate(read_text(root, name).splitlines(), 1):
        entry = line.strip()
        if not entry or entry.startswith("#"):
            continue
        if entry.startswith("@"):
            stretch = entry[1:].strip()
            continue
        if entry in ports and ports[entry]["bits"] is None:
            rows.append({"stretch": stretch, "port": entry, "bits": None})
            continue
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", entry)
        if bit and bit.group(1) in ports and int(bit.group(2)) in (ports[bit.group(1)]["bits"] or []):
            rows.append({"stretch": stretch, "port": bit.group(1), "bits": [int(bit.group(2))]})
            continue
        if entry in ports:
            rows.append({"stretch": stretch, "port": entry, "bits": list(ports[entry]["bits"])})
            continue
        raise InputError(f"{name}:{number}: {entry} is no port of {module}")
    return rows


def check_cover(rows, ports, names, module):
    placed = {}
    for row in rows:
        for bit in row["bits"] or [None]:
            key = (row["port"], bit)
            if key in placed:
                raise InputError(f"{module}: {pin_name(*key)} is placed twice")
            placed[key] = True
    missing = [pin_name(port, bit) for port, info in ports.items() for bit in (info["bits"] or [None])
               if (port, bit) not in placed]
    if missing:
        shown = ", ".join(missing[:8]) + (" ..." if len(missing) > 8 else "")
        raise InputError(f"{' and '.join(names)} leave out {module} pins {shown} ({len(missing)} in all)")


def pin_name(port, bit):
    return port if bit is None else f"{port}[{bit}]"


def group_by_stretch(rows):
    groups = {}
    for row in rows:
        groups.setdefault(row["stretch"], []).append(row)
    return groups


# TOP STRETCHES
def read_top_stretches(root):
    text = read_text(root, TOP_PINS)
    block = search(r"set stretches \[dict create(.*?)\]\]\s*$", text, TOP_PINS, "stretch list", re.M | re.S).group(1)
    names = re.findall(r"^\s+(\w+)\s+\[list", block, re.M)
    sides = search(r"foreach side \{([a-z ]+)\}", text, TOP_PINS, "edge list").group(1).split()
    trim = float(search(r"\$low / \$dbu \+ ([\d.]+)", text, TOP_PINS, "stretch end clearance").group(1))
    return names, sides, trim


def top_stretch_spans(constants, inner):
    return {
        "west_inner": (f"{inner:g} um west of the spine, ending at the west column", inner),
        "spine": (f"over the spine, between the slice columns ({constants['SPINE_WIDTH']:g} um)",
                  constants["SPINE_WIDTH"]),
        "east_inner": (f"{inner:g} um east of the spine, from the east column", inner),
        "west_column": ("from the core's west edge to the spine, under the west column (the slice width)", None),
        "east_column": ("from the spine to the core's east edge, under the east column", None),
        "north_band": (f"from the north slice row to the core's north edge (band planned at "
                       f"{constants['NORTH_BAND']:g} um)", None),
        "middle_channel": (f"the channel between slice rows 1 and 2 (planned at {constants['CHANNEL']:g} um, "
                           f"at most {constants['MAX_CHANNEL']:g} um)", None),
        "south_band": (f"from the core's south edge to the south slice row (band planned at "
                       f"{constants['SOUTH_BAND']:g} um)", None),
    }


def mean_pitch(length, trim, count):
    if length is None:
        return f"(stretch - {2 * trim:g} um) / {count}, from the layout", "from the layout"
    usable = length - 2 * trim
    return f"{usable:g} um / {count} = {usable / count:.3f} um", f"{usable / count:.3f} um mean"


# TABLES
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "   * -" if index == 0 else "     -"
            lines.append(f"{bullet} {cell}" if cell else bullet)
    lines.append("")
    return lines


def port_cell(row, ports):
    info = ports[row["port"]]
    if info["range"] is None:
        return f"``{row['port']}``"
    if len(row["bits"]) == 1:
        return f"``{row['port']}[{row['bits'][0]}]``"
    high, low = info["range"]
    return f"``{row['port']}[{high}:{low}]``"


def bits_cell(row, edge):
    if row["bits"] is None or len(row["bits"]) == 1:
        return ""
    return f"{row['bits'][0]} to {row['bits'][-1]}, bit {row['bits'][0]} to the {EDGE_START[edge]}"


def pin_rows(rows, ports, edge, stretch_label, layer, pitch):
    table = []
    position = 1
    for row in rows:
        count = len(row["bits"]) if row["bits"] else 1
        where = str(position) if count == 1 else f"{position} to {position + count - 1}"
        table.append([where, port_cell(row, ports), bits_cell(row, edge), ports[row["port"]]["direction"],
                      stretch_label, layer, pitch])
        position += count
    return table


def pin_count(rows):
    return sum(len(row["bits"]) if row["bits"] else 1 for row in rows)


def strap_sentences(root, grid, layers, clearance):
    free = []
    sentences = []
    for layer in layers:
        reaching = [strap for strap in read_straps(root, grid, layer) if strap["to_edge"]]
        if not reaching:
            free.append(layer)
            continue
        parts = [f"width {strap['width']} um, spacing {strap['spacing']} um, pitch {strap['pitch']} um, "
                 f"offset {strap['offset']} um" for strap in reaching]
        sentences.append(f"The {layer} strap pairs of ``{grid}`` run out to the die edge ({' and '.join(parts)}), "
                         f"and tracks within {clearance} track pitches of them are skipped.")
    if free:
        sentences.insert(0, f"No {' or '.join(free)} strap of ``{grid}`` runs out to the die edge, so every "
                            f"track of a stretch is free.")
    return [paragraph(" ".join(sentences)), ""]


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


HEADER = [".. Generated by scripts/pin_tables.py from the pin-order files. Do not edit by hand.",
          ".. Regenerate with ``make pin-tables`` (python3 scripts/pin_tables.py -o doc/pin_order.rst).",
          ""]


def render(root):
    clearance = int(search(r"(\d+) \* \$pitch", read_text(root, PIN_PROCS), PIN_PROCS, "strap clearance").group(1))
    constants = read_floorplan_constants(root)

    top_settings = read_make_settings(root, TOP_CONFIG)
    top_ports = read_ports(root, TOP_RTL, "qai_top")
    stretch_names, sides, trim = read_top_stretches(root)
    inner = float(setting(top_settings, "QAI_INNER_STRETCH", TOP_CONFIG))
    spans = top_stretch_spans(constants, inner)
    unknown = [name for name in stretch_names if name not in spans]
    if unknown:
        raise InputError(f"{TOP_PINS}: stretches without a description here: {', '.join(unknown)}")

    edges = []
    all_rows = []
    order_files = []
    for side in sides:
        key = side.upper()
        order_file = setting(top_settings, f"QAI_PIN_ORDER_{key}", TOP_CONFIG)
        layer = setting(top_settings, f"QAI_PIN_LAYER_{key}", TOP_CONFIG)
        rows = read_order(root, order_file, top_ports, "qai_top")
        for row in rows:
            if row["stretch"] is None:
                raise InputError(f"{order_file}: {row['port']} comes before the first @ line")
            if row["stretch"] not in stretch_names:
                raise InputError(f"{order_file}: stretch {row['stretch']} is not one of {TOP_PINS}")
        edges.append((side, order_file, layer, rows))
        all_rows += rows
        order_files.append(order_file)
    check_cover(all_rows, top_ports, order_files, "qai_top")

    slice_settings = read_make_settings(root, SLICE_CONFIG)
    slice_ports = read_ports(root, SLICE_RTL, "qai_slice")
    slice_file = setting(slice_settings, "QAI_PIN_ORDER", SLICE_CONFIG)
    slice_layer = setting(slice_settings, "QAI_PIN_LAYER", SLICE_CONFIG)
    slice_side = setting(slice_settings, "QAI_PIN_SIDE", SLICE_CONFIG)
    slice_rows = read_order(root, slice_file, slice_ports, "qai_slice")
    check_cover(slice_rows, slice_ports, [slice_file], "qai_slice")
    slice_trim = float(search(r"yMin\] / double\(\$dbu\) \+ ([\d.]+)", read_text(root, SLICE_PINS),
                              SLICE_PINS, "core span clearance").group(1))

    lines = list(HEADER)
    lines += ["Pin order of qai_top and qai_slice",
              "==================================",
              "",
              "This document is generated by ``scripts/pin_tables.py`` with ``make pin-tables``. It reads the",
              "pin-order files, the pin layers and sides of ``flow/qai_top/config.mk`` and",
              "``flow/qai_slice/config.mk``, the pin and grid scripts, the floorplan settings of",
              "``flow/floorplan.py`` and the port lists of ``rtl/qai_top.sv`` and ``rtl/qai_slice.sv``.",
              "``tests/test_pin_tables.py`` fails when the committed copy differs from what the script writes.",
              "",
              "The layout reads a pin-order file from the top down, as ``flow/pins.tcl`` does:",
              "",
              "- a line that names a port places that port, and a line that names a bus places every bit of it,",
              "  lowest index first,",
              "- on the north and south edges the first pin is the westmost, on the west and east edges the",
              "  northmost,",
              "- at the top a line ``@ NAME`` starts a stretch of the edge, and the stretches of an edge keep the",
              "  order in which the file first names them,",
              "- the pins of a stretch are spread evenly over its free tracks on the pin layer, so pin i of N",
              "  (i from 0) on F free tracks takes free track int((i + 0.5) F / N), counted from the start of",
              "  the stretch.",
              "",
              "Neighbouring pins are therefore a whole number of tracks apart, a number that varies by one",
              "track along a run of free tracks. The track grid is the platform's and the stretch ends come",
              "from the placed slices, so the exact position of each pin can only be read from the built",
              "layout. The mean pitch below is given in micrometres where a setting fixes the length of the",
              "stretch, and as a rule where the length follows the outline.",
              "",
              "Top, qai_top",
              "------------",
              "",
              f"The stretches are those of ``{TOP_PINS}``. Each one loses {trim:g} um at either end before",
              "the pins are spread.",
              ""]
    lines += strap_sentences(root, TOP_GRID, sorted({edge[2] for edge in edges}), clearance)

    for side, order_file, layer, rows in edges:
        title = f"{side.capitalize()} edge of the top, {layer}, from the {EDGE_START[side]}"
        lines += [title, "~" * len(title), "", f"Order file ``{order_file}``.", ""]
        groups = group_by_stretch(rows)
        stretch_rows = []
        pins = []
        for stretch, members in groups.items():
            span, length = spans[stretch]
            count = pin_count(members)
            pitch, short = mean_pitch(length, trim, count)
            stretch_rows.append([f"``{stretch}``", span, str(count), pitch])
            pins += pin_rows(members, top_ports, side, f"``{stretch}``", layer, short)
        lines += list_table(["Stretch", "Span", "Pins", "Mean pitch"], stretch_rows, widths=[14, 50, 8, 28])
        lines += list_table(["Pins", "Port", "Bits", "Dir", "Stretch", "Layer", "Pitch"], pins,
                            widths=[10, 20, 20, 6, 14, 6, 24])

    slice_count = pin_count(slice_rows)
    slice_pitch = f"(core height - {2 * slice_trim:g} um) / {slice_count} with the strap gaps, from the layout"
    title = f"{slice_side.capitalize()} edge of the slice, {slice_layer}, from the {EDGE_START[slice_side]}"
    lines += ["Slice, qai_slice",
              "----------------",
              "",
              f"Every pin of the slice is on its {slice_side} edge, the spine side of the master. The west column",
              "of the top holds the master mirrored about the y axis, where this edge faces east, and the order",
              "from the north is the same in both columns. The pins are spread over the core's height less",
              f"{slice_trim:g} um at either end (``{SLICE_PINS}``), and a ``@`` line in the order file has no",
              "effect here.",
              "",
              *strap_sentences(root, SLICE_GRID, [slice_layer], clearance),
              title, "~" * len(title), "",
              paragraph(f"Order file ``{slice_file}``, {slice_count} pins, mean pitch {slice_pitch}."),
              ""]
    lines += list_table(["Pins", "Port", "Bits", "Dir", "Stretch", "Layer", "Pitch"],
                        pin_rows(slice_rows, slice_ports, slice_side, "core span", slice_layer, "from the layout"),
                        widths=[10, 20, 20, 6, 14, 6, 24])
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin-order tables of qai_top and qai_slice.")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree to read the flow files and RTL from")
    parser.add_argument("-o", "--output", type=Path, help="file to write, standard output if left out")
    args = parser.parse_args()

    try:
        text = render(args.root)
    except InputError as error:
        print(f"pin_tables: {error}", file=sys.stderr)
        return 1
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
