#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db


class GdsError(Exception):
    pass


def layer_names(path):
    # Names from a KLayout layer properties file: <source>19/0@1</source> ... <name>19 / 0 M1 drawing</name>
    names = {}
    if not path:
        return names
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split())
    return names


class Masks:
    def __init__(self, path, top_name, allow_empty):
        if not os.path.isfile(path):
            raise GdsError(f"{path}: no such file")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise GdsError(f"{path}: cannot read: {error}")
        for cell in self.layout.each_cell():
            if cell.is_ghost_cell() and not (allow_empty and re.match(allow_empty, cell.name)):
                raise GdsError(f"{path}: cell {cell.name} is placed but not defined")
        if top_name:
            top = self.layout.cell(top_name)
            if top is None:
                raise GdsError(f"{path}: no cell {top_name}")
        else:
            tops = list(self.layout.top_cells())
            if len(tops) != 1:
                raise GdsError(f"{path}: {len(tops)} top cells, name one")
            top = tops[0]
        self.top = top
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in self.layers:
                raise GdsError(f"{path}: layer {key[0]}/{key[1]} read twice")
            self.layers[key] = index
        self.instances = {}
        self.own = {}
        self.memo = {}

    def own_shapes(self, cell, layer):
        # Every shape becomes its polygon or text, so that a box and the same polygon compare equal.
        shapes = []
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                shapes.append(f"T {shape.text}")
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                shapes.append(f"P {shape.polygon}")
            elif shape.is_edge() or shape.is_edge_pair() or shape.is_point():
                shapes.append(f"E {shape}")
            else:
                raise GdsError(f"{self.path}: cell {cell.name} layer {self.layout.get_info(layer)}: "
                               f"shape of unknown kind")
        return shapes

    def cell_instances(self, cell):
        if cell.cell_index() not in self.instances:
            found = []
            for instance in cell.each_inst():
                array = instance.cell_inst
                text = f"{array.trans}"
                if array.is_regular_array():
                    text += f" {array.a} {array.b} {array.na} {array.nb}"
                found.append((instance.cell_index, text))
            self.instances[cell.cell_index()] = found
        return self.instances[cell.cell_index()]

    def digest(self, cell_index, key):
        memo_key = (cell_index, key)
        if memo_key in self.memo:
            return self.memo[memo_key]
        cell = self.layout.cell(cell_index)
        parts = []
        if key in self.layers:
            parts = sorted(self.own_shapes(cell, self.layers[key]))
        children = []
        for child, trans in self.cell_instances(cell):
            child_digest = self.digest(child, key)
            if child_digest is not None:
                children.append(f"{child_digest} {trans}")
        parts.extend(sorted(children))
        result = hashlib.sha256("\n".join(parts).encode()).hexdigest() if parts else None
        self.memo[memo_key] = result
        return result

    def top_content(self, key):
        # The top's own shapes and its placed children that carry this layer, for the counts.
        content = []
        if key in self.layers:
            content.extend(self.own_shapes(self.top, self.layers[key]))
        for child, trans in self.cell_instances(self.top):
            child_digest = self.digest(child, key)
            if child_digest is not None:
                content.append(f"I {child_digest} {trans}")
        return content


def main():
    parser = argparse.ArgumentParser(description="Report the GDS layers (masks) whose shapes differ between two layouts.")
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--top", help="top cell, where a file has several")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may be placed without a layout")
    parser.add_argument("--layer-properties", help="KLayout .lyp file that names the layers")
    parser.add_argument("--top-layer", help="highest metal (such as M4) that may change, with the metals and vias below it")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    try:
        names = layer_names(args.layer_properties)
        base = Masks(args.base, args.top, args.allow_empty)
        final = Masks(args.final, args.top, args.allow_empty)
        if base.top.name != final.top.name:
            raise GdsError(f"top cells differ: {base.top.name} and {final.top.name}")
        keys = sorted(set(base.layers) | set(final.layers))
        rows = []
        for key in keys:
            if base.digest(base.top.cell_index(), key) == final.digest(final.top.cell_index(), key):
                rows.append((key, "same", 0, 0))
                continue
            old = {}
            for item in base.top_content(key):
                old[item] = old.get(item, 0) + 1
            new = {}
            for item in final.top_content(key):
                new[item] = new.get(item, 0) + 1
            added = sum(max(0, count - old.get(item, 0)) for item, count in new.items())
            removed = sum(max(0, count - new.get(item, 0)) for item, count in old.items())
            rows.append((key, "differs", added, removed))
    except GdsError as error:
        print(f"mask_diff: {error}")
        return 1

    lines = [f"{'layer':<9} {'name':<18} {'result':<8} {'added':>7} {'removed':>7}"]
    for (layer, datatype), result, added, removed in rows:
        name = names.get((layer, datatype), "")
        figures = f"{added:>7} {removed:>7}" if result == "differs" else f"{'':>7} {'':>7}"
        lines.append(f"{layer:>4}/{datatype:<4} {name:<18} {result:<8} {figures}")
    changed = [(key, names.get(key, "")) for key, result, _, _ in rows if result == "differs"]
    listed = ", ".join(f"{layer}/{datatype}" + (f" ({name})" if name else "") for (layer, datatype), name in changed)
    lines.append(f"{len(changed)} of {len(rows)} layers differ between {args.base} and {args.final}"
                 + (f": {listed}" if changed else ""))
    status = 0
    if args.top_layer is not None:
        if not names:
            print("mask_diff: --top-layer needs --layer-properties to name the layers")
            return 1
        highest = int(re.fullmatch(r"M(\d+)", args.top_layer).group(1))
        for (layer, datatype), name in changed:
            match = re.fullmatch(r"([MV])(\d+)", name.split(" ")[0]) if name else None
            if not match or int(match.group(2)) > highest or (match.group(1) == "V" and int(match.group(2)) == highest) \
                    or int(match.group(2)) == 0:
                lines.append(f"mask_diff: layer {layer}/{datatype} {name} changed, above {args.top_layer} or not a metal or via")
                status = 1
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.output:
        open(args.output, "w").write(report)
    return status


if __name__ == "__main__":
    sys.exit(main())
