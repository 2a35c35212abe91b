#!/usr/bin/env python3
"""Report which units' cells stand in the channels between facing macro pairs, from a placed DEF."""

import argparse
import collections
import re
import sys


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path):
    units = 1000.0
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2),
                                   int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    if not components:
        sys.exit("channel_content: no placed components in %s" % def_path)
    return components


def unit_of(name):
    match = re.match(r"(g_bank\[\d+\]\.u_merge_engine|g_lane\[\d+\]|u_\w+|g_delay\[\d+\]|g_bank\[\d+\])", name)
    return match.group(1) if match else "(other)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--halo", type=float, default=12.0)
    parser.add_argument("--top", type=int, default=4, help="units listed for each channel")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    macro_width, macro_height = sizes[args.macro]

    # Pairs: an MX macro (pins on top) below an R0 macro (pins at the bottom)
    # in the same column
    lower = {}
    upper = {}
    for name, master, x, y, orientation in components:
        if master != args.macro:
            continue
        if orientation in ("FS", "MX"):
            lower[name] = (x, y)
        else:
            upper[name] = (x, y)
    channels = []
    for low_name, (x, y) in sorted(lower.items()):
        above = [(uy, un) for un, (ux, uy) in upper.items() if abs(ux - x) < 1 and uy > y]
        if not above:
            sys.exit("channel_content: no facing macro above %s" % low_name)
        top_y, top_name = min(above)
        box = (x, y + macro_height + args.halo, x + macro_width, top_y - args.halo)
        channels.append(("%s / %s" % (low_name.split(".")[0], top_name.split(".")[0]), box))

    area = {label: collections.Counter() for label, _ in channels}
    for name, master, x, y, orientation in components:
        if master == args.macro or master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        for label, (x0, y0, x1, y1) in channels:
            if x0 <= cx <= x1 and y0 <= cy <= y1:
                area[label][unit_of(name)] += width * height

    print("%-34s %10s %9s  %s" % ("channel", "rows um2", "density", "largest units (um2)"))
    for label, (x0, y0, x1, y1) in channels:
        rows = (x1 - x0) * (y1 - y0)
        total = sum(area[label].values())
        units = ", ".join("%s %d" % (unit, value) for unit, value in area[label].most_common(args.top))
        print("%-34s %10d %8.1f%%  %s" % (label, rows, 100 * total / rows, units))


if __name__ == "__main__":
    main()
