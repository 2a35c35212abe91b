#!/usr/bin/env python3
"""Slack through each change and each net whose wiring changed, before and
after the metal change, from the reports of eco/metal_paths.tcl
(LAYOUT_MODE_CORNER.txt in one folder)."""
import sys
from pathlib import Path

CHECKS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def read(path):
    if not path.exists():
        sys.exit(f"metal_paths: no report {path}")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 8 or fields[0] not in ("change", "net"):
            sys.exit(f"metal_paths: unreadable line in {path}: {line}")
        kind, name, _, _, _, slack, start, end = fields
        value = None if slack in ("none", "missing") else float(slack)
        rows[(kind, name)] = (value, slack, start, end)
    return rows


def main():
    folder = Path(sys.argv[1])
    worst = {}
    print(f"{'':6s} {'name':62s} {'mode':5s} {'check':10s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for mode, corner in CHECKS:
        check = "setup slow" if corner == "slow" else "hold fast"
        before = read(folder / f"release_{mode}_{corner}.txt")
        after = read(folder / f"metal_{mode}_{corner}.txt")
        if set(before) != set(after):
            sys.exit(f"metal_paths: the {mode} {corner} reports name other changes or nets")
        for key in before:
            old, new = before[key][0], after[key][0]
            kind, name = key
            if old is None or new is None:
                print(f"{kind:6s} {name:62s} {mode:5s} {check:10s} {before[key][1]:>8s} {after[key][1]:>8s}")
                continue
            print(f"{kind:6s} {name:62s} {mode:5s} {check:10s} {old:8.3f} {new:8.3f} {new - old:+8.3f}")
            if kind == "net":
                label = (mode, check)
                worst[label] = min(worst.get(label, (1e9, "")), (new, name))
    for (mode, check), (slack, name) in sorted(worst.items()):
        print(f"least slack through a changed net, {mode} {check}: {slack:.3f} ns ({name})")


if __name__ == "__main__":
    main()
