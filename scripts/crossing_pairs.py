#!/usr/bin/env python3
"""Join the crossing register pairs of the slow and fast clock reports into one list and a summary."""
import argparse
import csv
import sys
from pathlib import Path

PAIR_COLUMNS = ["launch", "capture", "launch_clock", "capture_clock",
                "launch_arrival_ns", "capture_arrival_ns", "difference_ns"]
UNPAIRED_COLUMNS = ["point", "clock", "reason"]
DIRECTIONS = [("core_clk", "half_clk"), ("half_clk", "core_clk"),
              ("core_clk", "quarter_clk"), ("quarter_clk", "core_clk")]
WORST_COUNT = 20


def read_table(path, columns):
    if not path.exists():
        sys.exit(f"crossing_pairs: no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        sys.exit(f"crossing_pairs: {path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            sys.exit(f"crossing_pairs: {path} line {number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_pairs(path):
    pairs = {}
    for row in read_table(path, PAIR_COLUMNS):
        key = (row["launch"], row["capture"])
        if key in pairs:
            sys.exit(f"crossing_pairs: {path} lists {key[0]}, {key[1]} twice")
        try:
            times = [float(row[name]) for name in PAIR_COLUMNS[4:]]
        except ValueError:
            sys.exit(f"crossing_pairs: {path} has a pair without numbers: {key[0]}, {key[1]}")
        pairs[key] = (row["launch_clock"], row["capture_clock"], *times)
    return pairs


def bin_edges(limit):
    inner = [edge for edge in (-0.3, -0.1, 0.1, 0.3) if -limit < edge < limit]
    return [-limit] + inner + [limit]


def bin_labels(edges):
    labels = [f"<{edges[0]:.2f}"]
    labels += [f"{low:.2f}..{high:.2f}" for low, high in zip(edges, edges[1:])]
    labels.append(f">{edges[-1]:.2f}")
    return labels


def bin_index(value, edges):
    if value < edges[0]:
        return 0
    if value > edges[-1]:
        return len(edges)
    for index, high in enumerate(edges[1:], start=1):
        if value < high:
            return index
    return len(edges) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path,
                        help="folder with crossing_pairs_CORNER.tsv and crossing_unpaired_CORNER.tsv")
    parser.add_argument("--limit", required=True, type=float, help="largest difference either way, ns")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    corners = args.corners
    limit = args.limit

    pairs = {corner: read_pairs(args.reports / f"crossing_pairs_{corner}.tsv") for corner in corners}
    unpaired = []
    for corner in corners:
        for row in read_table(args.reports / f"crossing_unpaired_{corner}.tsv", UNPAIRED_COLUMNS):
            unpaired.append(f"{row['point']} ({row['clock']}, {corner}): {row['reason']}")

    # Pairs seen at every corner
    keys = sorted(set().union(*(pairs[corner].keys() for corner in corners)))
    joined = []
    for key in keys:
        missing = [corner for corner in corners if key not in pairs[corner]]
        if missing:
            unpaired.append(f"{key[0]}, {key[1]}: a pair at {', '.join(c for c in corners if c not in missing)} "
                            f"but not at {', '.join(missing)}")
            continue
        clocks = {pairs[corner][key][:2] for corner in corners}
        if len(clocks) != 1:
            unpaired.append(f"{key[0]}, {key[1]}: clocks differ between corners")
            continue
        launch_clock, capture_clock = clocks.pop()
        times = {corner: pairs[corner][key][2:] for corner in corners}
        joined.append((key, launch_clock, capture_clock, times))

    # Pair list
    with open(args.reports / "crossing_pairs.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["launch", "capture", "launch_clock", "capture_clock"]
        for corner in corners:
            header += [f"launch_arrival_{corner}_ns", f"capture_arrival_{corner}_ns", f"difference_{corner}_ns"]
        writer.writerow(header)
        for key, launch_clock, capture_clock, times in joined:
            row = [*key, launch_clock, capture_clock]
            for corner in corners:
                row += [f"{value:.4f}" for value in times[corner]]
            writer.writerow(row)

    # Distribution by direction and corner
    edges = bin_edges(limit)
    labels = bin_labels(edges)
    lines = [
        "Crossing register pairs between core_clk and a divided clock",
        "",
        "Difference is the launch register's clock arrival less the capture register's, each from its",
        "clock port, with one corner loaded in each timing session. Limit "
        f"{limit:.2f} ns either way.",
        "A clock gate counts as a capture register, since its enable is checked at its clock pin.",
        f"Pairs: {len(joined)}, each at {' and '.join(corners)}.",
        "",
        "Pairs by difference (ns)",
        "",
    ]
    header = f"{'from':<12} {'to':<12} {'corner':<6} {'pairs':>6} {'min':>7} {'max':>7}"
    header += "".join(f" {label:>11}" for label in labels)
    lines.append(header)
    over = 0
    empty = []
    for launch_clock, capture_clock in DIRECTIONS:
        for corner in corners:
            values = [times[corner][2] for _, launch, capture, times in joined
                      if (launch, capture) == (launch_clock, capture_clock)]
            counts = [0] * (len(edges) + 1)
            for value in values:
                counts[bin_index(value, edges)] += 1
            over += counts[0] + counts[-1]
            low = f"{min(values):7.3f}" if values else f"{'-':>7}"
            high = f"{max(values):7.3f}" if values else f"{'-':>7}"
            line = f"{launch_clock:<12} {capture_clock:<12} {corner:<6} {len(values):>6} {low} {high}"
            line += "".join(f" {count:>11}" for count in counts)
            lines.append(line)
            if not values:
                empty.append(f"{launch_clock} to {capture_clock} at {corner}")

    # Worst pairs
    def largest(entry):
        return max(abs(entry[3][corner][2]) for corner in corners)

    lines += ["", f"Worst {WORST_COUNT} pairs, by the larger difference of the corners (ns, limit {limit:.2f})", ""]
    line = f"{'launch':<56} {'capture':<56} {'clocks':<22}"
    line += "".join(f" {corner:>7}" for corner in corners)
    lines.append(line)
    for key, launch_clock, capture_clock, times in sorted(joined, key=largest, reverse=True)[:WORST_COUNT]:
        line = f"{key[0]:<56} {key[1]:<56} {launch_clock + '>' + capture_clock:<22}"
        line += "".join(f" {times[corner][2]:7.3f}" for corner in corners)
        lines.append(line)

    lines += ["", f"Crossing registers without a partner: {len(unpaired)}"]
    lines += [f"FAIL unpaired {entry}" for entry in unpaired]
    if over:
        lines.append(f"FAIL {over} pair differences over {limit:.2f} ns")
    lines += [f"FAIL no pair from {entry}" for entry in empty]
    failed = over > 0 or len(unpaired) > 0 or len(empty) > 0
    lines += ["", "crossing pairs: FAIL" if failed else "crossing pairs: pass"]
    text = "\n".join(lines) + "\n"
    (args.reports / "crossing_summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
