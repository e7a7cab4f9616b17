#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        print(f"drop_outputs: {args.netlist} is not a flat netlist with one module")
        return 1
    for port in args.port:
        header = re.compile(rf"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            print(f"drop_outputs: {port} is no port of {args.netlist}")
            return 1
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        declaration = re.compile(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            print(f"drop_outputs: no output declaration of {port}")
            return 1
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
