#!/usr/bin/env python3
"""Correlate the flow's clock arrivals and endpoint slacks with the sign-off's, pin by pin."""

import argparse
import collections
import os
import re
import sys

SIGNOFF_CORNERS = {
    "slow": "slow_1p08V_125C",
    "fast": "fast_1p32V_m40C",
    "typ": "typ_1p20V_25C",
}

ARRIVAL_WINDOW = 0.010
SLACK_WINDOW = 0.025
WORST_COUNT = 10

SIDES = {"max": "setup", "min": "hold"}
KINDS = {
    "max": ("setup", "recovery", "output setup"),
    "min": ("hold", "removal", "output hold"),
}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# Sign-off facts
def read_signoff(path):
    sinks = {}
    macro_pins = set()
    slacks = {}
    kinds = collections.Counter()
    repeats = 0
    ended = False
    with open_text(path) as text:
        for number_of_line, line in enumerate(text, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "":
                raise InputError(f"{where}: line without a kind")
            kinds[kind] += 1
            if kind == "sink":
                if len(fields) != 4:
                    raise InputError(f"{where}: sink line with {len(fields)} fields, 4 expected")
                _, clock, pin, arrival = fields
                sinks[(clock, pin)] = number(arrival, where)
            elif kind == "slack":
                if len(fields) != 7:
                    raise InputError(f"{where}: slack line with {len(fields)} fields, 7 expected")
                _, delay, check, _, slack, endpoint, startpoint = fields
                if delay not in KINDS or check not in KINDS[delay]:
                    raise InputError(f"{where}: unknown check '{delay} {check}'")
                slack = number(slack, where)
                key = (delay, endpoint)
                if key in slacks:
                    repeats += 1
                    if slack >= slacks[key][1]:
                        continue
                slacks[key] = (check, slack, startpoint)
            elif kind == "register":
                if len(fields) < 5 or fields[2] not in ("0", "1"):
                    raise InputError(f"{where}: register line without its macro flag")
                if fields[2] == "1":
                    macro_pins.add(fields[1])
            elif kind == "end":
                ended = True
    if not ended:
        raise InputError(f"{path}: no end line, the file is cut short")
    if not sinks or not slacks:
        raise InputError(f"{path}: no sink or no slack lines")
    return sinks, macro_pins, slacks, kinds, repeats


# Flow tables
def read_table(path, header):
    rows = []
    with open_text(path) as text:
        first = text.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header {first}, expected {header}")
        for number_of_line, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number_of_line}: {len(fields)} fields, {len(header)} expected")
            rows.append((f"{path}:{number_of_line}", fields))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_flow_arrivals(path):
    arrivals = {}
    for where, (clock, pin, arrival) in read_table(path, ["clock", "pin", "arrival_ns"]):
        arrivals[(clock, pin)] = number(arrival, where)
    return arrivals


def read_flow_endpoints(path):
    header = ["delay", "kind", "slack_ns", "endpoint", "startpoint", "launch_clock", "capture_clock"]
    slacks = {}
    repeats = 0
    for where, (delay, check, slack, endpoint, startpoint, launch, capture) in read_table(path, header):
        if delay not in KINDS or check not in KINDS[delay]:
            raise InputError(f"{where}: unknown check '{delay} {check}'")
        slack = number(slack, where)
        key = (delay, endpoint)
        if key in slacks:
            repeats += 1
            if slack >= slacks[key][1]:
                continue
        slacks[key] = (check, slack, startpoint, f"{launch or 'none'}>{capture or 'none'}")
    return slacks, repeats


# Summary of differences, flow less sign-off
def summary(differences, window):
    if not differences:
        return "none matched"
    size = len(differences)
    within = sum(1 for value in differences if abs(value) <= window)
    mean = sum(differences) / size
    mean_abs = sum(abs(value) for value in differences) / size
    largest = max(differences, key=abs)
    return (f"{size:6d} matched, {within:6d} within {window * 1000:.0f} ps ({100.0 * within / size:5.1f}%), "
            f"mean {mean * 1000:+7.1f} ps, mean abs {mean_abs * 1000:6.1f} ps, max abs {abs(largest) * 1000:7.1f} ps "
            f"({largest * 1000:+.1f})")


def breakdown(title, rows, window):
    print(f"  by {title}:")
    width = max(len(name) for name in rows)
    for name in sorted(rows):
        print(f"    {name:<{width}}  {summary(rows[name], window)}")


# Clock arrivals
def compare_arrivals(flow, signoff, macro_pins):
    print("Clock arrivals (rising edge, no derate), flow less sign-off")
    matched = sorted(set(flow) & set(signoff))
    flow_only = sorted(set(flow) - set(signoff))
    signoff_only = sorted(set(signoff) - set(flow))
    differences = {key: flow[key] - signoff[key] for key in matched}
    print(f"  pins: {len(matched)} matched, {len(flow_only)} in the flow only, {len(signoff_only)} in the sign-off only")
    print(f"  all: {summary(list(differences.values()), ARRIVAL_WINDOW)}")

    per_clock = collections.defaultdict(list)
    for (clock, _), value in differences.items():
        per_clock[clock].append(value)
    breakdown("clock", per_clock, ARRIVAL_WINDOW)

    print("  arrival of each clock, ns (latest and mean over each side's own pins):")
    print(f"    {'clock':<12} {'flow pins':>9} {'latest':>8} {'mean':>8}  {'sign-off pins':>13} {'latest':>8} {'mean':>8}")
    for clock in sorted({clock for clock, _ in flow} | {clock for clock, _ in signoff}):
        row = [f"    {clock:<12}"]
        for side, pins_width in ((flow, 9), (signoff, 13)):
            times = [time for (name, _), time in side.items() if name == clock]
            if times:
                row.append(f"{len(times):>{pins_width}} {max(times):8.3f} {sum(times) / len(times):8.3f}")
            else:
                row.append(f"{0:>{pins_width}} {'-':>8} {'-':>8}")
        print(" ".join(row[:2]) + "  " + row[2])

    # The sign-off counts no macro, clock gate or divider as a sink
    macros = [key for key in flow_only if key[1] in macro_pins]
    others = [key for key in flow_only if key[1] not in macro_pins]
    if flow_only:
        print(f"  in the flow only: {len(macros)} macro clock pins, {len(others)} other clock pins")
    for clock, pin in others[:WORST_COUNT]:
        print(f"    {clock} {pin}")
    for clock, pin in signoff_only[:WORST_COUNT]:
        print(f"  in the sign-off only: {clock} {pin}")

    print(f"  {WORST_COUNT} largest differences:")
    print(f"    {'diff ps':>8} {'flow':>8} {'sign-off':>8}  clock, pin")
    for key in sorted(differences, key=lambda key: -abs(differences[key]))[:WORST_COUNT]:
        print(f"    {differences[key] * 1000:+8.1f} {flow[key]:8.3f} {signoff[key]:8.3f}  {key[0]}, {key[1]}")
    print()


# Endpoint slacks
def compare_slacks(flow, signoff, groups):
    print("Endpoint slack, worst path of each endpoint, flow less sign-off")
    for delay, side in SIDES.items():
        flow_keys = {key for key in flow if key[0] == delay}
        signoff_keys = {key for key in signoff if key[0] == delay}
        matched = sorted(flow_keys & signoff_keys)
        differences = {key: flow[key][1] - signoff[key][1] for key in matched}
        print(f" {side} ({delay} delay)")
        print(f"  endpoints: {len(matched)} matched, {len(flow_keys - signoff_keys)} in the flow only, "
              f"{len(signoff_keys - flow_keys)} in the sign-off only")
        print(f"  all: {summary(list(differences.values()), SLACK_WINDOW)}")
        changed = sum(1 for key in matched if flow[key][0] != signoff[key][0])
        other_start = sum(1 for key in matched if flow[key][2] != signoff[key][2])
        print(f"  kind differs at {changed} endpoints, worst startpoint differs at {other_start}")
        flow_worst = min((flow[key][1] for key in flow_keys), default=None)
        signoff_worst = min((signoff[key][1] for key in signoff_keys), default=None)
        if flow_worst is not None and signoff_worst is not None:
            print(f"  worst slack: flow {flow_worst:.3f} ns, sign-off {signoff_worst:.3f} ns")

        by_kind = collections.defaultdict(list)
        by_group = collections.defaultdict(list)
        by_clocks = collections.defaultdict(list)
        for key, value in differences.items():
            by_kind[signoff[key][0]].append(value)
            by_group[group_of(key[1], groups)].append(value)
            by_clocks[flow[key][3]].append(value)
        breakdown("kind", by_kind, SLACK_WINDOW)
        if groups:
            breakdown("group", by_group, SLACK_WINDOW)
        breakdown("clock pair (launch>capture)", by_clocks, SLACK_WINDOW)

        print(f"  {WORST_COUNT} largest differences:")
        print(f"    {'diff ps':>8} {'flow':>8} {'sign-off':>8}  {'kind':<12} endpoint (flow startpoint | sign-off startpoint)")
        for key in sorted(differences, key=lambda key: -abs(differences[key]))[:WORST_COUNT]:
            start = flow[key][2] if flow[key][2] == signoff[key][2] else f"{flow[key][2]} | {signoff[key][2]}"
            print(f"    {differences[key] * 1000:+8.1f} {flow[key][1]:8.3f} {signoff[key][1]:8.3f}  "
                  f"{signoff[key][0]:<12} {key[1]} ({start})")
        for key in sorted(signoff_keys - flow_keys)[:3]:
            print(f"  in the sign-off only: {signoff[key][0]} {key[1]}")
        for key in sorted(flow_keys - signoff_keys)[:3]:
            print(f"  in the flow only: {flow[key][0]} {key[1]}")
    print()


def group_of(endpoint, groups):
    for name, pattern in groups:
        if pattern.search(endpoint):
            return name
    return "other"


def parse_group(text):
    name, separator, pattern = text.partition("=")
    if not separator or not name:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=REGEX")
    try:
        return name, re.compile(pattern)
    except re.error as error:
        raise argparse.ArgumentTypeError(f"'{pattern}': {error}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True, help="folder of arrivals_MODE_CORNER.tsv and endpoints_MODE_CORNER.tsv")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off's timing/MODE/CORNER folder")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corner", required=True, choices=sorted(SIGNOFF_CORNERS))
    parser.add_argument("--group", action="append", type=parse_group, default=[],
                        help="NAME=REGEX, endpoints whose name the regex finds; the first group that matches wins")
    arguments = parser.parse_args()

    try:
        signoff_file = os.path.join(arguments.signoff_dir, "sta.tsv")
        sinks, macro_pins, signoff_slacks, kinds, signoff_repeats = read_signoff(signoff_file)
        stem = f"{arguments.mode}_{arguments.corner}"
        arrivals = read_flow_arrivals(os.path.join(arguments.flow_dir, f"arrivals_{stem}.tsv"))
        flow_slacks, flow_repeats = read_flow_endpoints(os.path.join(arguments.flow_dir, f"endpoints_{stem}.tsv"))
    except InputError as error:
        print(f"correlate: {error}", file=sys.stderr)
        return 1

    print(f"Correlation, mode {arguments.mode}, corner {arguments.corner} "
          f"(sign-off {SIGNOFF_CORNERS[arguments.corner]})")
    print(f"  sign-off: {signoff_file}")
    print("  sign-off lines: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"  endpoints listed more than once (worst kept): flow {flow_repeats}, sign-off {signoff_repeats}")
    print()
    compare_arrivals(arrivals, sinks, macro_pins)
    compare_slacks(flow_slacks, signoff_slacks, arguments.group)
    return 0


if __name__ == "__main__":
    sys.exit(main())
