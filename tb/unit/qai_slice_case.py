#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import qai_model as model  # noqa: E402


def random_plane_word(generator, low, high):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


def main():
    parser = argparse.ArgumentParser(description="Planes, quads and expected beats for the slice smoke test.")
    parser.add_argument("prefix", help="writes PREFIX.planes, PREFIX.quads and PREFIX.beats")
    parser.add_argument("--quads", type=int, default=200)
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--count", type=int, help="attribute count n of every quad (default: random)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # PLANES
    planes = model.PlaneStore()
    records = []
    for slot in range(arguments.slots):
        for index in range(8):
            a = random_plane_word(generator, 110, 125)
            b = random_plane_word(generator, 110, 125)
            c = random_plane_word(generator, 120, 132)
            mode = generator.randint(0, 3)
            record = model.encode_plane(a, b, c, slot, index, mode, generator.getrandbits(23))
            planes.write(record)
            records.append(record)

    # QUADS AND BEATS
    # Every quad has its own position, so the merge window never folds two of them.
    quads = []
    beats = []
    positions = generator.sample(range(1 << 26), arguments.quads)
    for position in positions:
        slots = [generator.randrange(arguments.slots) for _ in range(4)]
        quad = model.encode_quad(position & 0x1FFF, position >> 13, generator.randint(1, 15), slots,
                                 generator.randint(0, 7) if arguments.count is None else arguments.count,
                                 generator.getrandbits(15))
        quads.append(quad)
        beats.extend(model.quad_beats(quad, planes))

    with open(arguments.prefix + ".planes", "w") as handle:
        handle.writelines(f"{record:032x}\n" for record in records)
    with open(arguments.prefix + ".quads", "w") as handle:
        handle.writelines(f"{quad:016x}\n" for quad in quads)
    with open(arguments.prefix + ".beats", "w") as handle:
        handle.writelines(f"{beat:048x}\n" for beat in beats)
    print(f"+planes={len(records)} +quads={len(quads)} ({len(beats)} beats)")


if __name__ == "__main__":
    main()
