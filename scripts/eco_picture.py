#!/usr/bin/env python3
"""Draws where an ECO changed a layout: the die, the macros, and each added, resized or moved
cell as a dot, written as a PNG from the final DEF and the ECO's list of changed cells."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

COLOURS = {"die": (60, 60, 60), "macro": (120, 120, 120), "added": (230, 40, 60),
           "resized": (40, 120, 230), "moved": (40, 180, 80)}


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return die, places


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--macro-size", nargs=2, type=float, default=None, metavar=("W", "H"),
                        help="um; drawn from the DEF's placement, standing")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, places = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    paint(0, 0, width - 1, 1, COLOURS["die"])
    paint(0, height - 2, width - 1, height - 1, COLOURS["die"])
    paint(0, 0, 1, height - 1, COLOURS["die"])
    paint(width - 2, 0, width - 1, height - 1, COLOURS["die"])
    macro_width, macro_height = args.macro_size or (8.36, 28.0)
    for master, x, y in places.values():
        if master == args.macro:
            paint(x * scale, y * scale, (x + macro_width) * scale, (y + macro_height) * scale, COLOURS["macro"])

    counts = {}
    for number, line in enumerate(Path(args.changes).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("added", "removed", "resized", "moved"):
            sys.exit(f"{args.changes}:{number}: unparsed line '{line}'")
        if fields[0] == "removed" or fields[1] not in places:
            continue
        _, x, y = places[fields[1]]
        paint(x * scale - 2, y * scale - 2, x * scale + 2, y * scale + 2, COLOURS[fields[0]])
        counts[fields[0]] = counts.get(fields[0], 0) + 1
    write_png(args.output, pixels, width, height)
    print(", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + f" cells drawn in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
