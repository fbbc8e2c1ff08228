#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# Every scan flop of the kit has QN alone, so each one inverts the data that it passes on.
INVERTING_SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: expected chain, position, clock and flop")
            chain, position, clock, flop = int(words[0]), int(words[1]), words[2], words[3]
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain].append((clock, flop))
    return chains


def read_netlist(path):
    """The scan flops of a flat netlist by name, and the width of its scan_in port."""
    flops = {}
    ports = 0
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("SDF"):
                flops[match.group(2).lstrip("\\")] = match.group(1)
                continue
            port = re.match(r"\s*input\s+(?:\[(\d+):0\]\s*)?scan_in\s*;", line)
            if port:
                ports = int(port.group(1) or 0) + 1
    return flops, ports


def main():
    parser = argparse.ArgumentParser(description="List the scan chains for the shift simulation.")
    parser.add_argument("chains", help="chain, position, clock and flop name, one flop a line")
    parser.add_argument("--netlist", required=True, help="the stitched netlist that the simulation runs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan chain list: {error}", file=sys.stderr)
        return 1
    flops, ports = read_netlist(args.netlist)
    problems = []

    if not ports:
        problems.append(f"{args.netlist} has no scan_in port")
    elif sorted(chains) != list(range(ports)):
        problems.append(f"the chains listed do not match the {ports} scan ports one to one")
    if not flops:
        problems.append(f"{args.netlist} holds no scan flop")

    # NETLIST AGAINST LIST
    listed = collections.Counter(flop for members in chains.values() for _, flop in members)
    twice = [flop for flop, count in listed.items() if count > 1]
    missing = [flop for flop in listed if flop not in flops]
    unlisted = [flop for flop in flops if flop not in listed]
    if twice:
        problems.append(f"{len(twice)} flops on more than one chain position, first {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")

    rows = []
    for chain in sorted(chains):
        members = chains[chain]
        clocks = sorted({clock for clock, _ in members})
        if len(clocks) != 1:
            problems.append(f"chain {chain} mixes the clocks {clocks}")
        inversions = 0
        for _, flop in members:
            master = flops.get(flop, "")
            if INVERTING_SCAN_FLOP.match(master):
                inversions += 1
            elif master:
                problems.append(f"chain {chain}: {flop} is a {master}, whose scan output is not known")
        rows.append(f"{chain} {len(members)} {inversions} {clocks[0]}")

    for problem in problems:
        print(f"scan chain list: {problem}", file=sys.stderr)
    if problems:
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"{len(rows)} chains, {sum(listed.values())} flops, all scan flops of {args.netlist} listed once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
