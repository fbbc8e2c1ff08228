#!/usr/bin/env python3

import argparse
import hashlib
import json
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    if path.is_dir():
        for child in sorted(p for p in path.rglob("*") if p.is_file()):
            digest.update(str(child.relative_to(path)).encode())
            digest.update(file_digest(child).encode())
        return digest.hexdigest()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_digest(inputs, text):
    digest = hashlib.sha256()
    digest.update(text.encode())
    for name in inputs:
        path = pathlib.Path(name)
        if not path.exists():
            raise FileNotFoundError(f"input {name} does not exist")
        digest.update(name.encode())
        digest.update(file_digest(path).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--text", default="")
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    inputs = sorted(set(args.inputs))
    current = input_digest(inputs, args.text)

    if args.action == "write":
        outputs = {name: file_digest(pathlib.Path(name)) for name in args.outputs}
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(json.dumps({"inputs": current, "outputs": outputs}, indent=1) + "\n")
        return 0

    if not stamp.exists():
        return 1
    try:
        recorded = json.loads(stamp.read_text())
    except json.JSONDecodeError:
        return 1
    if recorded.get("inputs") != current:
        return 1
    if sorted(recorded.get("outputs", {})) != sorted(args.outputs):
        return 1
    for name, digest in recorded["outputs"].items():
        path = pathlib.Path(name)
        if not path.exists() or file_digest(path) != digest:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
