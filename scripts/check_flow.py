#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

AUDIT_ITEMS = ("unmatched_names", "unconstrained_endpoints", "illegal_macros", "unconnected_supplies")


def read_patterns(path):
    patterns = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind, _, expression = line.partition("\t")
        if not expression:
            raise ValueError(f"{path}:{number}: expected a kind and a pattern separated by a tab")
        patterns.append((kind, re.compile(expression)))
    if not patterns:
        raise ValueError(f"{path}: no patterns")
    return patterns


def check_audit(path):
    faults = []
    file = pathlib.Path(path)
    if not file.is_file():
        return [f"{path}: the audit did not run"]
    counts = {}
    for line in file.read_text().splitlines():
        item, _, count = line.partition(" ")
        counts[item] = count
    for item in AUDIT_ITEMS:
        if item not in counts:
            faults.append(f"{path}: no figure for {item}")
        elif counts[item] != "0":
            faults.append(f"{path}: {item} {counts[item]}")
    return faults


def check_log(path, patterns):
    faults = []
    file = pathlib.Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        return [f"{path}: missing or empty"]
    for number, line in enumerate(file.read_text(errors="replace").splitlines(), 1):
        for kind, pattern in patterns:
            if pattern.search(line):
                faults.append(f"{path}:{number}: {kind}: {line.strip()}")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Fail on unconstrained endpoints, names that match nothing, illegal macros or open supplies.")
    parser.add_argument("--patterns", required=True, help="kinds and message patterns of the tools")
    parser.add_argument("--audit", nargs="+", required=True, help="figures of the placed design, one file a mode")
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the flow's stages")
    args = parser.parse_args()

    patterns = read_patterns(args.patterns)
    faults = []
    for path in args.audit:
        faults += check_audit(path)
    for path in args.logs:
        faults += check_log(path, patterns)

    for fault in faults:
        print(fault)
    checked = len(args.audit) + len(args.logs)
    print(f"flow check: {checked} files read, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
