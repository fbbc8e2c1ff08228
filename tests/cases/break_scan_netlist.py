#!/usr/bin/env python3

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of one instance statement, found by its name as the chain list gives it."""
    escaped = "\\" + name + " "
    for candidate in (escaped, name + " "):
        match = re.search(r"^\s*\w+\s+" + re.escape(candidate) + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise ValueError(f"instance {name} not found")


def flop_at(chains, chain, position):
    for line in open(chains):
        words = line.split()
        if len(words) == 4 and int(words[0]) == chain and int(words[1]) == position:
            return words[3]
    raise ValueError(f"no flop at chain {chain} position {position}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one scan fault.")
    parser.add_argument("fault", choices=["bypass", "gate", "ring_reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="the chain list, for bypass")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()
    text = open(args.netlist).read()

    # BYPASS
    # The flop at the position takes its scan input from the net before the flop ahead of it,
    # so the chain is one flop short.
    if args.fault == "bypass":
        ahead = instance_span(text, flop_at(args.chains, args.chain, args.position - 1))
        target = instance_span(text, flop_at(args.chains, args.chain, args.position))
        source = re.search(r"\.SI\(([^)]*)\)", text[ahead[0]:ahead[1]]).group(1)
        statement = re.sub(r"\.SI\([^)]*\)", f".SI({source})", text[target[0]:target[1]])
        text = text[:target[0]] + statement + text[target[1]:]

    # RING RESET
    # Every load of ring_rst_n sees it high, so the ring is never reset.
    elif args.fault == "ring_reset":
        text, count = re.subn(r"(\.\w+\()ring_rst_n(\))", r"\g<1>1'b1\2", text)
        if count == 0:
            raise ValueError("ring_rst_n drives no cell pin")

    # GATE
    # The first clock gate loses its test enable, so its flops stop in shift.
    else:
        match = re.search(r"^\s*ICG\w+\s+\S+\s*\(", text, re.M)
        if not match:
            raise ValueError("no clock gate in the netlist")
        end = text.index(";", match.end()) + 1
        statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[match.start():end])
        text = text[:match.start()] + statement + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
