#!/usr/bin/env python3

import argparse
import collections
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")

# Flops that have a scan twin (SDFH for DFFHQN, SDFL for DFFLQN) and the scan flops themselves.
SCANNABLE = re.compile(r"^(DFFHQN|DFFLQN|SDFH|SDFL)x\d+_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO = re.compile(r"^fakeregfile_")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def read_cells(path):
    cells = collections.Counter()
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            if not statement and not line.strip():
                continue
            statement += line
            if ";" not in line:
                continue
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
            statement = ""
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a mapped netlist and check its flavours and flops.")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="write the table here too")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    total = sum(cells.values())
    if total == 0:
        print(f"{args.netlist}: no cell instances found", file=sys.stderr)
        return 1

    def count(pattern):
        return sum(n for name, n in cells.items() if pattern.search(name))

    macros = count(MACRO)
    buffers = count(BUFFER)
    ties = count(TIE)
    standard = total - macros
    logic = standard - buffers - ties
    slvt = count(SLVT)
    slvt_pct = 100.0 * slvt / standard if standard else 0.0
    flops = {name: n for name, n in cells.items() if SEQUENTIAL.match(name)}
    unscannable = {name: n for name, n in flops.items() if not SCANNABLE.match(name)}

    rows = [
        ("logic cells", logic),
        ("buffers", buffers),
        ("ties", ties),
        ("macros", macros),
        ("total", total),
        ("flops", sum(flops.values())),
        ("SLVT instances", slvt),
    ]
    text = "".join(f"{name:<16}{value:>10}\n" for name, value in rows)
    text += f"{'SLVT share':<16}{slvt_pct:>9.1f}%\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)

    failed = False
    if slvt_pct > args.max_slvt_pct:
        print(f"SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct:.0f}% of instances", file=sys.stderr)
        failed = True
    for name, n in sorted(unscannable.items()):
        print(f"{n} instances of {name}, which has no scan twin", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
