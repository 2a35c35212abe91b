#!/usr/bin/env python3
"""Hold the routed layout to the CI bars: no router marker, no unrouted net, no
antenna fault, no slew, capacitance or fanout over its limit, and no negative
slack in either mode, unless signoff/pending lists the miss under its key."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def number_after(text, label, path):
    match = re.search(r"^" + re.escape(label) + r":\s*(\d+)\s*$", text, re.M)
    if not match:
        sys.exit(f"check_route: no line '{label}' in {path}")
    return int(match.group(1))


def markers(path):
    if not path.exists():
        sys.exit(f"check_route: no router report {path}")
    return sum(1 for line in path.read_text().splitlines() if line.lower().startswith("violation type"))


def eco_markers(folder, mode):
    # The ECO checks the routed design first, and again only after it has
    # rerouted something, so the newer of the two reports stands.
    before = folder / f"drc_before_{mode}.rpt"
    after = folder / f"drc_{mode}.rpt"
    if after.exists() and (not before.exists() or after.stat().st_mtime >= before.stat().st_mtime):
        return markers(after)
    return markers(before)


def limit_violations(path):
    if not path.exists():
        sys.exit(f"check_route: no limits report {path}")
    return sum(1 for line in path.read_text().splitlines() if line.rstrip().endswith("(VIOLATED)"))


def worst_slack(path):
    if not path.exists():
        sys.exit(f"check_route: no timing report {path}")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "all":
            try:
                worst[fields[1]] = (float(fields[2]), float(fields[3]))
            except ValueError:
                sys.exit(f"check_route: unreadable line in {path}: {line}")
    if set(worst) != {"slow", "fast"}:
        sys.exit(f"check_route: {path} lacks the slow or fast summary line")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--eco", action="store_true",
                        help="a bank map ECO's folder, whose checks are in final/eco.rpt")
    args = parser.parse_args()
    flow = Path(args.flow)
    listed = pending_keys(Path(args.pending))

    report = flow / "final" / "eco.rpt" if args.eco else flow / "route" / "checks.rpt"
    if not report.exists():
        sys.exit(f"check_route: no {report}")
    checks = report.read_text()
    misses = []
    figures = {
        "route_markers": number_after(checks, "router markers", report.name),
        "route_unrouted": number_after(checks, "unrouted nets", report.name),
        "route_antenna": number_after(checks, "antenna violations", report.name),
    }
    if not args.eco:
        figures["eco_markers"] = eco_markers(flow / "eco", "func") + eco_markers(flow / "eco", "shift")
        figures["final_limits"] = sum(limit_violations(flow / "final" / f"limits_{mode}.rpt")
                                      for mode in ("func", "shift"))
    for key, value in figures.items():
        print(f"{key:24s} {value}")
        if value > 0:
            misses.append(key)

    for mode in ("func", "shift"):
        for corner, (setup, hold) in sorted(worst_slack(flow / "final" / f"timing_{mode}.rpt").items()):
            print(f"slack_{mode}_{corner:6s}         setup {setup:8.3f}  hold {hold:8.3f}")
            if setup < 0:
                misses.append(f"route_setup_{mode}_{corner}")
            if hold < 0:
                misses.append(f"route_hold_{mode}_{corner}")

    unlisted = [key for key in misses if key not in listed]
    for key in misses:
        print(f"miss {key}: {'listed in pending' if key in listed else 'NOT listed in pending'}")
    if unlisted:
        print("check_route: FAIL")
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    main()
