#!/usr/bin/env python3
"""Judges the two proofs of an ECO netlist.

The proof against the current RTL must pass. The proof against the released RTL must find a
difference, and the cell that it blames for it must be one that the ECO added.
"""
import argparse
import json
import re
import sys
from pathlib import Path

SUSPECT = re.compile(r"suspect cell (\S+) \((\S+)\)")


def load(path, role, problems):
    try:
        return json.loads(Path(path).read_text())
    except FileNotFoundError:
        problems.append(f"{role}: no report at {path}, the proof did not run")
    except json.JSONDecodeError as error:
        problems.append(f"{role}: the report {path} cannot be read ({error})")
    return None


def read_changes(path, problems):
    added = set()
    try:
        lines = Path(path).read_text().splitlines()
    except FileNotFoundError:
        problems.append(f"no list of changed cells at {path}")
        return added
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in ("added", "removed", "resized", "moved"):
            problems.append(f"{path}:{number}: unparsed line '{line}'")
        elif fields[0] == "added":
            added.add(fields[1])
    if not added:
        problems.append(f"{path} lists no added cell")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--equal", required=True, help="report of the proof against the current RTL")
    parser.add_argument("--differs", required=True, help="report of the proof against the released RTL")
    parser.add_argument("--changes", required=True, help="the ECO's list of changed cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    lines = []
    added = read_changes(args.changes, problems)
    lines.append(f"{len(added)} cells added by the ECO")

    equal = load(args.equal, "current RTL", problems)
    if equal is not None:
        verdict = equal.get("verdict")
        lines.append(f"current RTL: {verdict}, exit {equal.get('exit_code')}")
        if verdict != "EQUIVALENT" or equal.get("exit_code") != 0:
            problems.append(f"current RTL: the proof ended {verdict}: {equal.get('why', '')}")

    differs = load(args.differs, "released RTL", problems)
    if differs is not None:
        verdict = differs.get("verdict")
        why = differs.get("why", "")
        entries = (differs.get("comparison") or {}).get("differences") or []
        lines.append(f"released RTL: {verdict}, exit {differs.get('exit_code')}: {why}")
        for entry in entries:
            if isinstance(entry, dict):
                lines.append(f"  difference at {entry.get('golden')}, frame {entry.get('frames')}")
        if verdict != "NOT-EQUIVALENT" or differs.get("exit_code") != 1:
            problems.append(f"released RTL: the proof ended {verdict}, with no difference shown")
        elif not entries:
            problems.append("released RTL: the report lists no difference")
        else:
            match = SUSPECT.search(why)
            if not match:
                problems.append("released RTL: the report blames no cell, so the difference cannot be placed")
            elif match.group(1) not in added:
                problems.append(f"released RTL: the blamed cell {match.group(1)} ({match.group(2)}) is not one that the ECO added")
            else:
                lines.append(f"  the blamed cell {match.group(1)} ({match.group(2)}) was added by the ECO")

    verdict = "FAIL" if problems else "PASS"
    text = "\n".join([f"CHECK eco-proof {verdict}"] + lines + [f"problem: {item}" for item in problems]) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
