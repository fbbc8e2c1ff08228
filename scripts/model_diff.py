#!/usr/bin/env python3
"""Lists how far the timing arcs of two Liberty models of the block differ.

A report, not a check: each arc's table is compared value by value, and the largest
differences are printed with the number of arcs that moved.
"""
import argparse
import re
import sys

PIN = re.compile(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)")
RELATED = re.compile(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?")
KIND = re.compile(r"\s*timing_type\s*:\s*\"?([^\";]+)\"?")
TABLE = re.compile(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(")
VALUES = re.compile(r"\s*values\s*\(\s*\"([^\"]+)\"")


def read_arcs(path):
    arcs = {}
    pin = related = kind = table = None
    with open(path) as handle:
        for line in handle:
            for pattern, name in ((PIN, "pin"), (RELATED, "related"), (KIND, "kind"), (TABLE, "table")):
                match = pattern.match(line)
                if match:
                    if name == "pin":
                        pin = match.group(1)
                    elif name == "related":
                        related = match.group(1)
                    elif name == "kind":
                        kind = match.group(1)
                    else:
                        table = match.group(1)
                    break
            else:
                match = VALUES.match(line)
                if match and table:
                    key = (pin, related, kind, table)
                    count = sum(1 for other in arcs if other[:4] == key)
                    arcs[key + (count,)] = [float(value) for value in match.group(1).split(",")]
                    table = None
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--threshold", type=float, default=0.5, help="difference that counts as moved")
    args = parser.parse_args()

    old = read_arcs(args.old)
    new = read_arcs(args.new)
    if not old or not new:
        print("model_diff: no timing arcs read", file=sys.stderr)
        return 1
    common = sorted(set(old) & set(new))
    print(f"{len(old)} and {len(new)} tables, {len(common)} in both, "
          f"{len(set(old) - set(new))} only in the first, {len(set(new) - set(old))} only in the second")
    differences = sorted(((max(abs(a - b) for a, b in zip(old[key], new[key])), key) for key in common),
                         reverse=True)
    for difference, (pin, related, kind, table, _) in differences[:args.top]:
        print(f"{difference:8.2f}  {pin} from {related}, {kind}, {table}")
    moved = sum(1 for difference, _ in differences if difference > args.threshold)
    print(f"{moved} tables moved by more than {args.threshold}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
