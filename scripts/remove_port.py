#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"{args.netlist}: no module header", file=sys.stderr)
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            print(f"{args.netlist}: the top has no port {port}", file=sys.stderr)
            return 1
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            print(f"{args.netlist}: {port} is not declared as an output", file=sys.stderr)
            return 1
    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
