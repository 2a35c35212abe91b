#!/usr/bin/env python3
"""Draw the global router's congestion report over the macro outlines as a PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_die_and_macros(def_path, macro_master):
    units = 1000.0
    die = None
    macros = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif macro_master in line and ("PLACED" in line or "FIXED" in line):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    macros.append((float(match.group(1)) / units, float(match.group(2)) / units))
    if die is None:
        sys.exit("congestion_map: no DIEAREA in %s" % def_path)
    return die, macros


def read_overflow(report_path):
    entries = []
    pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    text = open(report_path).read()
    for match in pattern.finditer(text):
        overflow = int(match.group(1))
        x0, y0, x1, y1 = (float(match.group(k)) for k in range(2, 6))
        entries.append((overflow, (x0 + x1) / 2, (y0 + y1) / 2))
    if text.count("violation type") != len(entries):
        sys.exit("congestion_map: %d entries, %d parsed" % (text.count("violation type"), len(entries)))
    return entries


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--bin", type=float, default=25.0, help="square bin in um")
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--macro-size", default="685.49x219.77")
    args = parser.parse_args()

    (die_width, die_height), macros = read_die_and_macros(args.def_file, args.macro)
    macro_width, macro_height = (float(value) for value in args.macro_size.split("x"))
    entries = read_overflow(args.report)

    columns = int(np.ceil(die_width / args.bin))
    rows = int(np.ceil(die_height / args.bin))
    grid = np.zeros((rows, columns))
    for overflow, x, y in entries:
        grid[min(int(y / args.bin), rows - 1), min(int(x / args.bin), columns - 1)] += overflow

    width = int(die_width * args.scale)
    height = int(die_height * args.scale)
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)
    peak = max(grid.max(), 1.0)
    for row in range(rows):
        for column in range(columns):
            if grid[row, column] == 0:
                continue
            level = grid[row, column] / peak
            colour = (255, int(220 * (1 - level)), int(120 * (1 - level)))
            x0 = int(column * args.bin * args.scale)
            x1 = int((column + 1) * args.bin * args.scale)
            y1 = height - int(row * args.bin * args.scale)
            y0 = height - int((row + 1) * args.bin * args.scale)
            pixels[max(y0, 0):max(y1, 0), x0:min(x1, width)] = colour

    for x, y in macros:
        x0 = int(x * args.scale)
        x1 = int((x + macro_width) * args.scale)
        y1 = height - int(y * args.scale)
        y0 = height - int((y + macro_height) * args.scale)
        pixels[max(y0, 0):y1, x0:x0 + 2] = 0
        pixels[max(y0, 0):y1, x1 - 2:x1] = 0
        pixels[max(y0, 0):max(y0, 0) + 2, x0:x1] = 0
        pixels[y1 - 2:y1, x0:x1] = 0
    pixels[0:2, :] = pixels[-2:, :] = 0
    pixels[:, 0:2] = pixels[:, -2:] = 0

    write_png(args.output, pixels)
    print("congestion_map: %d entries, %d tracks over, densest %d um bin %d, %d macros"
          % (len(entries), sum(entry[0] for entry in entries), args.bin, peak, len(macros)))


if __name__ == "__main__":
    main()
