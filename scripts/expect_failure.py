#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run a check on a bad input and require it to fail for the stated reasons.")
    parser.add_argument("--expect", action="append", required=True, help="a pattern that the check's output must hold")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    label = " ".join(command)
    if result.returncode == 0:
        print(f"MISSED: passed on a bad input: {label}")
        return 1
    absent = [pattern for pattern in args.expect if not re.search(pattern, output)]
    if absent:
        print(f"MISSED: failed without {', '.join(absent)}: {label}")
        print(output.strip()[-2000:])
        return 1
    print(f"caught: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
