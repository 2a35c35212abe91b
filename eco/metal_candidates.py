#!/usr/bin/env python3
"""Candidate gates of the metal rehearsal, by the choice rules of its run record.

With --list, writes the gates of the four regions, for eco/gate_slack.tcl.
With --slow and --fast, joins each gate's reach (scripts/spare_reach.py's CSV)
with its worst setup and hold slack and applies the rules:

  eligible   a gate of a spare's kind, within the slew and capacitance limits
             at its nearest spare of that kind, whose estimated cost is at
             least MARGIN below the setup slack through it
  lane       the lane with the most logic gates within 200 um of the die's
             centre; its least-slack path that has an eligible gate; of the
             eligible gates on it with two inputs or more, the nearest to
             its spare
  merge      merge-engine gates in the north-east bank channel; their
             least-slack path that has an eligible gate; of the eligible
             gates on it with two inputs or more, the farthest from its spare
  readout    readout gates within 200 um of the east edge; of the eligible
             ones with two inputs or more, the nearest to its spare
  delay      deinterleaver gates west of x = 450 um, in the delay-line
             channels; their least-slack path that has an eligible gate; of
             the eligible gates on it with two inputs or more, the nearest
             to its spare
"""

import argparse
import csv
import sys
from collections import Counter

DIE = (3086.25, 2057.5)
CENTRE = (DIE[0] / 2, DIE[1] / 2)
NORTH_EAST_CHANNEL = (2300.0, 1500.0)
WEST_CHANNEL_X = 450.0
EAST_EDGE_REACH = 200.0
INPUTS = {"inv": 1, "nand2": 2, "nor2": 2, "xor2": 2, "xnor2": 2, "mux2": 3, "a21oi": 3, "o21ai": 3}


def read_gates(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no gates")
    for row in rows:
        row["x"] = float(row["x_um"])
        row["y"] = float(row["y_um"])
    return rows


def central_lane(rows):
    near = Counter(row["search_unit"] for row in rows
                   if row["search_unit"].startswith("g_lane[")
                   and abs(row["x"] - CENTRE[0]) + abs(row["y"] - CENTRE[1]) < 200.0)
    if not near:
        raise ValueError("no lane gate within 200 um of the centre")
    return near.most_common(1)[0][0]


def regions(rows):
    lane = central_lane(rows)
    result = {"lane": [], "merge": [], "readout": [], "delay": []}
    for row in rows:
        unit = row["search_unit"]
        if unit == lane:
            result["lane"].append(row)
        elif unit.endswith(".u_merge_engine") and row["x"] > NORTH_EAST_CHANNEL[0] and row["y"] > NORTH_EAST_CHANNEL[1]:
            result["merge"].append(row)
        elif unit == "u_readout" and row["x"] > DIE[0] - EAST_EDGE_REACH:
            result["readout"].append(row)
        elif unit == "u_deinterleaver" and row["x"] < WEST_CHANNEL_X:
            result["delay"].append(row)
    return lane, result


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"unreadable line in {path}: {line.strip()}")
            name, value, start, end = fields
            slack[name] = (None if value == "none" else float(value), start, end)
    return slack


def eligible(row, setup, margin):
    return (row["kind"] and row["cost_ns"] and row["within_slew"] == "yes" and row["within_cap"] == "yes"
            and setup is not None and float(row["cost_ns"]) <= setup - margin)


def describe(label, row, setup, hold, path):
    return (f"{label:8s} {row['instance']:16s} {row['cell']:16s} {row['x']:7.1f} {row['y']:7.1f} "
            f"{row['nearest_spare']:26s} {float(row['distance_um']):6.1f} um  cost {float(row['cost_ns']):.3f}  "
            f"setup {setup:.3f}  hold {hold if hold is None else round(hold, 3)}  {path[0]} -> {path[1]}")


def paths_by_slack(rows, slow):
    """The region's paths, least slack first, each with the gates on it."""
    paths = {}
    for row in rows:
        value, _, endpoint = slow.get(row["instance"], (None, "", ""))
        if value is not None:
            paths.setdefault((round(value, 3), endpoint), []).append(row)
    if not paths:
        raise ValueError("no timed gate in the region")
    return sorted(paths.items(), key=lambda item: item[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gates-csv", required=True, help="scripts/spare_reach.py's CSV")
    parser.add_argument("--list", help="write the regions' gates to this file and stop")
    parser.add_argument("--slow", help="eco/gate_slack.tcl's report at the slow corner")
    parser.add_argument("--fast", help="eco/gate_slack.tcl's report at the fast corner")
    parser.add_argument("--margin", type=float, default=0.1, help="setup slack kept over the estimated cost, ns")
    args = parser.parse_args()

    try:
        rows = read_gates(args.gates_csv)
        lane, region_rows = regions(rows)
        if args.list:
            with open(args.list, "w") as handle:
                for name in ("lane", "merge", "readout", "delay"):
                    if not region_rows[name]:
                        raise ValueError(f"no gate in the {name} region")
                    for row in region_rows[name]:
                        handle.write(row["instance"] + "\n")
            return 0
        if not args.slow or not args.fast:
            raise ValueError("give --list, or --slow and --fast")
        slow = read_slack(args.slow)
        fast = read_slack(args.fast)

        def setup(row):
            return slow.get(row["instance"], (None,))[0]

        def line(label, row):
            name = row["instance"]
            return describe(label, row, setup(row), fast.get(name, (None,))[0], slow[name][1:])

        def with_inputs(candidates):
            return [row for row in candidates if INPUTS.get(row["kind"], 0) >= 2]

        print(f"central lane: {lane}; margin {args.margin} ns")
        chosen = {}
        for name in ("lane", "merge", "delay"):
            print(f"\n{name}:")
            for (worst, endpoint), on_path in paths_by_slack(region_rows[name], slow):
                fits = [row for row in on_path if eligible(row, setup(row), args.margin)]
                fits = sorted(with_inputs(fits), key=lambda row: float(row["distance_um"]),
                              reverse=(name == "merge"))
                print(f"  path of {worst:.3f} ns into {endpoint}: {len(on_path)} gates, {len(fits)} eligible")
                if fits:
                    break
            if not fits:
                raise ValueError(f"no eligible gate on any path of the {name} region")
            chosen[name] = fits[0]
            for row in fits[:5]:
                print(line("chosen" if row is fits[0] else "next", row))

        fits = sorted((row for row in with_inputs(region_rows["readout"]) if eligible(row, setup(row), args.margin)),
                      key=lambda row: float(row["distance_um"]))
        print(f"\nreadout: {len(fits)} eligible gates with two inputs or more within {EAST_EDGE_REACH:.0f} um of the east edge")
        if not fits:
            raise ValueError("no eligible readout gate by the east edge")
        for row in fits[:5]:
            print(line("chosen" if row is fits[0] else "next", row))
    except (OSError, ValueError, KeyError) as error:
        print(f"metal_candidates: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
