#!/usr/bin/env python3
"""Redraw the M7 blockage of the block's abstract so that every reserved track stays open."""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_rule(tech_lef, layer, key):
    text = open(tech_lef).read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M).group(1)
    return float(re.search(rf"^\s*{key}\s+([\d.]+)\s*;", block, re.M).group(1))


def track_origin(make_tracks, layer):
    text = open(make_tracks).read()
    match = re.search(rf"make_tracks {layer} -x_offset ([\d.]+) -x_pitch ([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def die_width(def_path):
    for line in open(def_path):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) for value in match.groups()]
    sys.exit("abstract_lef: the DEF has no DIEAREA")


def def_units(def_path):
    for line in open(def_path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit("abstract_lef: the DEF has no UNITS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer = settings["reserved_layer"]
    step = int(settings["reserved_track_step"])
    first = int(settings["reserved_track_first"])
    tech_lef = f"{args.platform}/lef/asap7_tech_1x_201209.lef"
    width = layer_rule(tech_lef, layer, "WIDTH")
    spacing = layer_rule(tech_lef, layer, "SPACING")
    offset, pitch = track_origin(f"{args.platform}/openRoad/make_tracks.tcl", layer)
    units = def_units(args.def_path)
    x0, y0, x1, y1 = [value / units for value in die_width(args.def_path)]

    # Each reserved track keeps a corridor of its wire and the spacing on both sides. The
    # blockage covers the rest of the layer, strip by strip between corridors.
    corridor = width / 2 + spacing
    reserved = []
    track = first
    while offset + track * pitch <= x1:
        reserved.append(x0 + offset + track * pitch)
        track += step
    strips = []
    left = x0
    for centre in reserved:
        if centre - corridor > left:
            strips.append((left, centre - corridor))
        left = centre + corridor
    if left < x1:
        strips.append((left, x1))

    lines = open(args.lef).read().splitlines()
    output = []
    in_obs = False
    current_layer = None
    replaced = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            output.append(line)
            continue
        if in_obs and stripped == "END":
            if not replaced:
                output.append(f"    LAYER {layer} ;")
                output.extend(f"      RECT {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;" for a, b in strips)
                replaced = True
            in_obs = False
            output.append(line)
            continue
        if in_obs:
            match = re.match(r"LAYER (\S+)", stripped)
            if match:
                current_layer = match.group(1)
                if current_layer == layer:
                    continue
            elif current_layer == layer:
                continue
        output.append(line)
    if not replaced:
        sys.exit("abstract_lef: the abstract has no OBS section")

    open(args.output, "w").write("\n".join(output) + "\n")
    print(f"abstract_lef: {len(reserved)} reserved {layer} tracks left open, {len(strips)} blockage strips, {args.output}")


if __name__ == "__main__":
    main()
