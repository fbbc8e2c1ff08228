#!/usr/bin/env python3
"""Judges the proofs of an ECO netlist.

The proof against the current RTL must pass, and the same proof against the released RTL must
find a difference. The register-by-register comparison with the released netlist must list its
differing compare points, all of them in the changed logic, with none left undecided.
"""
import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path


def load(path, role, problems):
    try:
        return json.loads(Path(path).read_text())
    except FileNotFoundError:
        problems.append(f"{role}: no report at {path}, the proof did not run")
    except json.JSONDecodeError as error:
        problems.append(f"{role}: the report {path} cannot be read ({error})")
    return None


def point_name(entry):
    name = entry.split(" ", 1)[1] if " " in entry else entry
    return re.sub(r":\w+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--equal", required=True, help="the proof against the current RTL")
    parser.add_argument("--differs", required=True, help="the same proof against the released RTL")
    parser.add_argument("--points", required=True, help="the comparison with the released netlist")
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of the points that the change reaches")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    lines = []

    equal = load(args.equal, "current RTL", problems)
    if equal is not None:
        verdict = equal.get("verdict")
        lines.append(f"current RTL: {verdict}, exit {equal.get('exit_code')}")
        if verdict != "EQUIVALENT" or equal.get("exit_code") != 0:
            problems.append(f"current RTL: the proof ended {verdict}: {equal.get('why', '')}")

    differs = load(args.differs, "released RTL", problems)
    if differs is not None:
        verdict = differs.get("verdict")
        entries = (differs.get("comparison") or {}).get("differences") or []
        lines.append(f"released RTL: {verdict}, exit {differs.get('exit_code')}: {differs.get('why', '')}")
        if verdict != "NOT-EQUIVALENT" or differs.get("exit_code") != 1 or not entries:
            problems.append(f"released RTL: the proof ended {verdict}, with no difference shown")

    points = load(args.points, "netlists", problems)
    if points is not None:
        reasons = [reason for reason in points.get("reasons") or [] if reason.get("code") == "points-left"]
        if not reasons:
            problems.append(f"netlists: no list of differing points (the comparison ended {points.get('verdict')})")
        else:
            objects = reasons[0].get("objects") or []
            detail = reasons[0].get("detail", "")
            lines.append(f"released netlist: {detail}")
            if len(objects) != reasons[0].get("objects_count"):
                problems.append(f"netlists: {len(objects)} points listed of {reasons[0].get('objects_count')}")
            undecided = re.search(r"(\d+) are not decided", detail)
            if not undecided or undecided.group(1) != "0":
                problems.append(f"netlists: points left undecided or not counted: {detail}")
            groups = collections.Counter()
            for entry in objects:
                name = point_name(entry)
                if not entry.startswith("differs "):
                    problems.append(f"netlists: {entry} is not a difference")
                    continue
                pattern = next((item for item in args.changed if fnmatch.fnmatchcase(name, item)), None)
                if pattern is None:
                    problems.append(f"netlists: {name} differs outside the changed logic")
                else:
                    groups[re.sub(r"\[\d+\]", "[]", name.split("$")[0])] += 1
            for group, count in sorted(groups.items()):
                lines.append(f"  {count:5d}  {group}")

    verdict = "FAIL" if problems else "PASS"
    text = "\n".join([f"CHECK eco-proof {verdict}"] + lines + [f"problem: {item}" for item in problems]) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
