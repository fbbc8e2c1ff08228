#!/usr/bin/env python3
"""Gives a synthesized netlist the scan chains of a finished layout.

Each flop that the layout chains takes the layout's scan flop, with the scan enable on SE and
the previous flop's output (or the chain's scan input) on SI, and each scan output is driven
from the last flop of its chain. The result differs from the layout only in the logic that
synthesis changed, so that a netlist update keeps the layout's scan.
"""
import argparse
import re
import sys
from pathlib import Path

START = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
LAYOUT_FLOP = re.compile(r"^\s*(SDFHx\d+_ASAP7_75t_\w+)\s+(\\\S+\s|\S+)\s*\(")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected chain, position, clock and flop, found '{line}'")
        chain, position, _, flop = fields
        chains.setdefault(int(chain), {})[int(position)] = flop
    ordered = {}
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [flops[position] for position in range(len(flops))]
    return ordered


def read_layout_masters(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        match = LAYOUT_FLOP.match(line)
        if match:
            masters[plain(match.group(2))] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--chains", required=True, help="the layout's chain list")
    parser.add_argument("--layout", required=True, help="the layout's netlist, for the scan flops' masters")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    masters = read_layout_masters(args.layout)
    chained = {flop for flops in chains.values() for flop in flops}
    missing = chained - set(masters)
    if missing:
        sys.exit(f"{len(missing)} chained flops have no scan flop in the layout, such as {sorted(missing)[0]}")

    lines = Path(args.netlist).read_text().splitlines()

    # FIRST PASS: each chained flop's output net
    outputs = {}
    index = 0
    while index < len(lines):
        match = START.match(lines[index])
        if match and plain(match.group(2)) in chained:
            end = index
            while not lines[end].strip().startswith(");"):
                end += 1
            for line in lines[index + 1:end]:
                pin = PIN.match(line)
                if pin and pin.group(1) == "QN":
                    outputs[plain(match.group(2))] = pin.group(2).strip()
            index = end
        index += 1
    absent = chained - set(outputs)
    if absent:
        sys.exit(f"{len(absent)} chained flops are not in the netlist or drive nothing, such as {sorted(absent)[0]}")

    scan_input = {}
    for chain, flops in chains.items():
        for position, flop in enumerate(flops):
            scan_input[flop] = f"scan_in[{chain}]" if position == 0 else outputs[flops[position - 1]]

    # SECOND PASS: swap the flops, drop the ties on the scan outputs, drive them from the chains
    result = []
    swapped = 0
    ties = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = START.match(line)
        if not match:
            if line.strip() == "endmodule":
                for chain, flops in sorted(chains.items()):
                    result.append(f"  BUFx2_ASAP7_75t_L scan_out_driver_{chain} (")
                    result.append(f"    .A({outputs[flops[-1]]}),")
                    result.append(f"    .Y(scan_out[{chain}])")
                    result.append("  );")
            result.append(line)
            index += 1
            continue
        end = index
        while not lines[end].strip().startswith(");"):
            end += 1
        block = lines[index:end + 1]
        name = plain(match.group(2))
        pins = [PIN.match(item) for item in block[1:-1]]
        if match.group(1).startswith("TIELO") and len(pins) == 1 and pins[0] \
                and re.fullmatch(r"scan_out\[\d+\]", pins[0].group(2).strip()):
            ties += 1
        elif name in chained:
            connections = [(pin.group(1), pin.group(2).strip()) for pin in pins if pin]
            connections += [("SE", args.enable), ("SI", scan_input[name])]
            result.append(f"  {masters[name]} {escaped(name)} (")
            result.extend(f"    .{pin}({net})" + ("," if position < len(connections) - 1 else "")
                          for position, (pin, net) in enumerate(connections))
            result.append("  );")
            swapped += 1
        else:
            result.extend(block)
        index = end + 1

    if swapped != len(chained):
        sys.exit(f"{swapped} flops swapped of {len(chained)} chained")
    if ties != len(chains):
        sys.exit(f"{ties} ties on scan outputs found, {len(chains)} chains")
    Path(args.output).write_text("\n".join(result) + "\n")
    print(f"{swapped} flops in {len(chains)} chains, {ties} scan outputs driven from their chains")


if __name__ == "__main__":
    main()
