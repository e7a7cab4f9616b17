import re
from collections import defaultdict
from dataclasses import dataclass, field

from eco_map_logic import clock_root
from eco_map_netlist import ParseError, pin_position
from eco_map_sim import PORT

SPARE_NAME = re.compile(r"spare_(\d{3})_(inv0|inv1|invl|buf2|buf4|nand0|nand1|nandl|nor0|nor1|aoi|oai|xor|xnor|ff0|ff1|tie)")
SPARE_KIND = {
    "inv0": "INV", "inv1": "INV", "invl": "INV", "buf2": "BUF", "buf4": "BUF",
    "nand0": "NAND2", "nand1": "NAND2", "nandl": "NAND2", "nor0": "NOR2", "nor1": "NOR2",
    "aoi": "AOI21", "oai": "OAI21", "xor": "XOR2", "xnor": "XNOR2", "ff0": "FF", "ff1": "FF", "tie": "TIE",
}
SPARE_MASTERS = {
    "INV": ("INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_L"), "BUF": ("BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"),
    "NAND2": ("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_L"), "NOR2": ("NOR2x1_ASAP7_75t_R",),
    "AOI21": ("AOI21x1_ASAP7_75t_R",), "OAI21": ("OAI21x1_ASAP7_75t_R",), "XOR2": ("XOR2x1_ASAP7_75t_R",),
    "XNOR2": ("XNOR2x1_ASAP7_75t_R",), "FF": ("SDFHx1_ASAP7_75t_R",), "TIE": ("TIELOx1_ASAP7_75t_R",),
}


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


@dataclass
class Spare:
    name: str
    kind: str
    cell: str
    group: str
    position: tuple
    pins: dict                     # pin -> net
    tie: str = ""
    domain: str = ""
    used: bool = False


@dataclass
class Locator:
    design: object
    placement: object
    macros: dict

    def pin(self, instance, pin):
        if instance == PORT:
            if pin not in self.placement.pins:
                raise ParseError(f"port {pin} has no DEF pin")
            return self.placement.pins[pin]
        if instance not in self.placement.components:
            raise ParseError(f"instance {instance} is not in the DEF")
        return pin_position(self.placement, self.macros, instance, pin)

    def net_pins(self, net):
        points = []
        driver = self.design.driver.get(net)
        ends = list(self.design.loads.get(net, []))
        if driver is not None:
            ends.append(driver)
        for instance, pin in ends:
            if instance.startswith("<assign>"):
                continue
            points.append(self.pin(instance, pin))
        return points

    def nearest(self, net, point):
        points = self.net_pins(net)
        if not points:
            raise ParseError(f"net {net} has no placed pin")
        return min(points, key=lambda p: manhattan(p, point))


def spare_inventory(design, locator):
    """Free spare cells of the base, by kind; a spare is free while its inputs sit on its tie net."""
    spares = defaultdict(list)
    ties = {}
    problems = []
    for name, (cell, pins) in design.instances.items():
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        group, suffix = match.groups()
        kind = SPARE_KIND[suffix]
        if cell not in SPARE_MASTERS[kind]:
            problems.append(f"{name} is a {cell}")
            continue
        if kind == "TIE":
            ties[group] = pins.get("L") or next(iter(pins.values()))
            continue
        spares[kind].append(Spare(name, kind, cell, group, locator.pin(name, "Y" if kind != "FF" else "QN"),
                                  dict(pins)))
    if problems:
        raise ParseError("spare cells of an unexpected type: " + "; ".join(problems[:5]))
    def tied_low(net):
        driver = design.driver.get(net)
        if driver is None or driver[0] == PORT or design.types.get(driver[0]) != "tie":
            return False
        cell, _ = design.instances[driver[0]]
        return design.cells[cell].outputs[driver[1]][1] == 0

    free = defaultdict(list)
    taken = []
    for kind, items in spares.items():
        for spare in items:
            cell_type = design.cells[spare.cell]
            if kind == "FF":
                on_tie = tied_low(spare.pins.get("D"))
                root, gated, inverted = clock_root(design, spare.pins.get("CLK"))
                spare.domain = f"{root}{' gated' if gated else ''}{' inverted' if inverted else ''}"
            else:
                on_tie = all(tied_low(spare.pins.get(pin)) for pin in cell_type.inputs)
                output = spare.pins.get("Y")
                on_tie = on_tie and (output is None or not design.loads.get(output))
            spare.tie = ties.get(spare.group, "")
            if on_tie:
                free[kind].append(spare)
            else:
                taken.append(spare.name)
    return free, ties, taken


class Assigner:
    """Greedy choice of free spares and the buffer chains of long nets."""

    def __init__(self, free, max_stage):
        self.free = free
        self.max_stage = max_stage

    def take(self, kind, cost, domain=None):
        candidates = [s for s in self.free.get(kind, []) if not s.used and (domain is None or s.domain == domain)]
        if not candidates:
            raise ParseError(f"no free spare of kind {kind}{' in clock domain ' + domain if domain else ''}")
        best = min(candidates, key=cost)
        best.used = True
        return best

    def inverter_pair_toward(self, target, source):
        """Two free inverters of one group within most of a stage of source, nearest to target, to
        stand in for a buffer once the spare buffers are used up."""
        groups = defaultdict(list)
        for spare in self.free.get("INV", []):
            if not spare.used:
                groups[spare.group].append(spare)
        pairs = [items[:2] for items in groups.values() if len(items) >= 2]
        if not pairs:
            return None
        best = self.hop([(pair, pair[0].position) for pair in pairs], target, source)
        if best is None:
            return None
        for spare in best:
            spare.used = True
        return best

    def buffer_toward(self, target, source):
        """Free spare buffer within most of one stage of source that comes nearest to target."""
        candidates = [s for s in self.free.get("BUF", []) if not s.used]
        best = self.hop([(spare, spare.position) for spare in candidates], target, source)
        if best is not None:
            best.used = True
        return best

    def hop(self, items, target, source):
        """Of the repeaters that bring the signal nearer its load, the one within most of a stage
        that gets nearest the load, or else the one nearest the source."""
        remaining = manhattan(source, target)
        ahead = [(item, position) for item, position in items if manhattan(position, target) < remaining - 1.0]
        if not ahead:
            return None
        reach = 0.9 * self.max_stage
        reachable = [entry for entry in ahead if manhattan(entry[1], source) <= reach]
        if reachable:
            return min(reachable, key=lambda entry: (manhattan(entry[1], target), manhattan(entry[1], source)))[0]
        # Beyond a stage, only a repeater that lies between the two ends shortens the worst wire.
        between = [entry for entry in ahead if manhattan(entry[1], source) < remaining]
        if not between:
            return None
        return min(between, key=lambda entry: (manhattan(entry[1], source), manhattan(entry[1], target)))[0]


@dataclass
class Edits:
    """Connection changes in order, with the figures for the report."""
    new_nets: list = field(default_factory=list)
    moves: list = field(default_factory=list)            # (instance, pin, from net, to net)
    port_moves: list = field(default_factory=list)        # (port bit, from net, to net)
    distances: list = field(default_factory=list)         # (net, from, to, um)
    used: dict = field(default_factory=dict)              # spare name -> role
    long: list = field(default_factory=list)              # (net, load, um) left over the stage limit


def assignment(cost):
    """Minimum-cost assignment of rows to distinct columns (rows <= columns), by the Hungarian
    method with potentials; returns the column of each row."""
    rows = len(cost)
    columns = len(cost[0]) if rows else 0
    if rows > columns:
        raise ParseError(f"assignment of {rows} rows to {columns} columns")
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = owner[column]
            delta = infinity
            step = 0
            for other in range(1, columns + 1):
                if not used[other]:
                    value = cost[current - 1][other - 1] - u[current] - v[other]
                    if value < least[other]:
                        least[other] = value
                        way[other] = column
                    if least[other] < delta:
                        delta = least[other]
                        step = other
            for other in range(columns + 1):
                if used[other]:
                    u[owner[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = step
            if owner[column] == 0:
                break
        while True:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
            if column == 0:
                break
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result
