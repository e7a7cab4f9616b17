#!/usr/bin/env python3
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eco_map
import eco_map_sim
from eco_map_place import SPARE_NAME


# scripts/eco_map.py on a base that already holds a metal-only change. The spare flip-flops that the
# earlier change made registers go by their register names, from that change's eco_registers.json,
# in the compare points, the random simulation and the proofs, so that only the new change is mapped.


def base_aliases(argv):
    """Takes --base-registers FILE off the command line and returns the aliases it gives."""
    if "--base-registers" not in argv:
        raise SystemExit("eco_map_base: --base-registers FILE is required")
    index = argv.index("--base-registers")
    path = Path(argv[index + 1])
    del argv[index:index + 2]
    registers = json.loads(path.read_text())
    aliases = {spare: name for name, spare in registers.items()}
    if len(aliases) != len(registers) or not all(SPARE_NAME.fullmatch(spare) for spare in aliases):
        raise SystemExit(f"eco_map_base: {path} must map each register to its own spare cell")
    return aliases


def forced_joins(argv):
    """Takes each --join NEW_NET=BASE_NET off the command line."""
    joins = {}
    while "--join" in argv:
        index = argv.index("--join")
        new_net, base_net = argv[index + 1].split("=")
        joins[new_net] = base_net
        del argv[index:index + 2]
    return joins


class UsedSpares:
    """SPARE_NAME for the mapping: a spare that the earlier change made a register is no spare."""

    def __init__(self, aliases):
        self.aliases = aliases

    def fullmatch(self, name):
        return None if name in self.aliases else SPARE_NAME.fullmatch(name)


def install(aliases, joins):
    design_init = eco_map_sim.Design.__init__
    source_names = eco_map_sim.Design.source_names
    compare_points = eco_map_sim.Design.compare_points
    simulate = eco_map_sim.Design.simulate
    writer_design = eco_map_sim.BlifWriter.design

    # Only a design that holds the spare instances (the base) gets the aliases.
    def init(self, netlist, cells, macros, holds=None):
        design_init(self, netlist, cells, macros, holds)
        self.aliases = {spare: name for spare, name in aliases.items() if spare in self.instances}
        if self.aliases and len(self.aliases) != len(aliases):
            missing = sorted(set(aliases) - set(self.aliases))
            raise eco_map.ParseError(f"{self.name}: spares of the earlier change not found: {missing[:5]}")

    eco_map_sim.Design.__init__ = init
    eco_map_sim.Design.source_names = lambda self, aliases=None: source_names(self, aliases or self.aliases)
    eco_map_sim.Design.compare_points = lambda self, ignore=(), aliases=None: compare_points(
        self, ignore, aliases or self.aliases)
    eco_map_sim.Design.simulate = lambda self, stimulus, words, aliases=None: simulate(
        self, stimulus, words, aliases or self.aliases)
    eco_map_sim.BlifWriter.design = lambda self, design, prefix, aliases=None, only=None: writer_design(
        self, design, prefix, aliases or getattr(design, "aliases", None), only)
    eco_map.SPARE_NAME = UsedSpares(aliases)

    # A forced join keeps only the named base net among the candidates of its leaf.
    cut_cones = eco_map.cut_cones

    def cut(*args, **kwargs):
        leaves, residual = cut_cones(*args, **kwargs)
        for net, base_net in joins.items():
            if net in leaves and leaves[net][0] == "match":
                kept = [candidate for candidate in leaves[net][1] if candidate[0] == base_net]
                if not kept:
                    raise eco_map.ParseError(f"--join {net}={base_net}: {base_net} is not among the candidates "
                                             f"{[candidate[0] for candidate in leaves[net][1]][:8]}")
                leaves[net] = ("match", kept)
        return leaves, residual

    eco_map.cut_cones = cut


if __name__ == "__main__":
    install(base_aliases(sys.argv), forced_joins(sys.argv))
    sys.exit(eco_map.main())
