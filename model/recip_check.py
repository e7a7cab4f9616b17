#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import qai_arith


def evaluate(table):
    """Result fraction for every input fraction, as the plan specifies."""
    fraction = np.arange(1 << 23, dtype=np.int64)
    c0 = np.array([entry[0] for entry in table], dtype=np.int64)[fraction >> 16]
    c1 = np.array([entry[1] for entry in table], dtype=np.int64)[fraction >> 16]
    c2 = np.array([entry[2] for entry in table], dtype=np.int64)[fraction >> 16]
    low = fraction & 0xFFFF
    square = (low * low) >> 16
    t1 = (c1 * low) >> 8
    t2 = (c2 * square) >> 9
    return ((c0 * 16 - t1 + t2) & ((1 << 30) - 1)) >> 7


def main():
    parser = argparse.ArgumentParser(description="Check the reciprocal against exact division for every significand.")
    parser.add_argument("--rom", default=qai_arith.ROM_PATH)
    parser.add_argument("--perturb", type=int, metavar="INDEX",
                        help="add 2^-23 to C0 of one entry, to see the check fail")
    arguments = parser.parse_args()

    table = qai_arith.load_recip_table(arguments.rom)
    if arguments.perturb is not None:
        c0, c1, c2 = table[arguments.perturb]
        table[arguments.perturb] = ((c0 + 8) % (1 << 26), c1, c2)

    # error in units of the result's last place
    significand = (1 << 23) + np.arange(1 << 23, dtype=np.int64)
    result = (1 << 23) + evaluate(table)

    # a zero fraction takes the exact power of two, one exponent step higher
    result[0] = 1 << 24
    residual = np.abs(result * significand - (1 << 47))
    error = residual.astype(np.float64) / significand

    worst = int(np.argmax(error))
    exact = int((2 * residual < significand).sum())
    failures = int((residual >= significand).sum())
    total = 1 << 23
    print(f"significands checked: {total}")
    print(f"worst error: {error[worst]:.4f} ulp at fraction 0x{worst:06x}")
    print(f"exactly rounded: {exact} ({100.0 * exact / total:.2f}%)")
    print(f"errors of 1 ulp or more: {failures}")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
