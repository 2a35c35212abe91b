#!/usr/bin/env python3
"""Compare two SPEF files net by net: total capacitance and resistance."""

import argparse
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def read_spef(path):
    """Return {net: [capacitance in F, resistance in ohm, resistors]} and the header units."""
    names = {}
    nets = {}
    scale = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise SpefError(f"{path}:{number}: unit line not understood: {line}")
                scale[fields[0][1]] = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: net line not understood: {line}")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * scale["C"], 0.0, 0]
                section = None
                continue
            if line in ("*CONN", "*CAP"):
                section = "skip"
                continue
            if line == "*RES":
                section = "res"
                continue
            if line == "*END":
                section = None
                net = None
                continue
            if section == "names":
                if line.startswith("*") and not line.startswith("*PORTS"):
                    fields = line.split()
                    if len(fields) != 2:
                        raise SpefError(f"{path}:{number}: name map line not understood: {line}")
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                section = None
            if section == "res":
                fields = line.split()
                if len(fields) != 4 or net is None:
                    raise SpefError(f"{path}:{number}: resistor line not understood: {line}")
                nets[net][1] += float(fields[3]) * scale["R"]
                nets[net][2] += 1
    if "C" not in scale or "R" not in scale:
        raise SpefError(f"{path}: no C_UNIT or R_UNIT line")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="SPEF of the flow")
    parser.add_argument("reference", help="SPEF to compare against")
    parser.add_argument("--tolerance", type=float, default=1.0, help="per cent")
    parser.add_argument("--worst", type=int, default=10, help="nets to list")
    parser.add_argument("--floor-ff", type=float, default=1.0,
                        help="nets below this capacitance are left out of the per-net shares")
    args = parser.parse_args()

    try:
        flow = read_spef(args.flow)
        reference = read_spef(args.reference)
    except (OSError, SpefError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    common = sorted(set(flow) & set(reference))
    only_flow = len(set(flow) - set(reference))
    only_reference = len(set(reference) - set(flow))
    print(f"nets: {len(flow)} in the flow's file, {len(reference)} in the reference, {len(common)} in both")
    print(f"nets in one file only: {only_flow} flow, {only_reference} reference")

    for index, label, unit, factor in ((0, "capacitance", "pF", 1e12), (1, "resistance", "kohm", 1e-3)):
        total_flow = sum(flow[name][index] for name in common) * factor
        total_reference = sum(reference[name][index] for name in common) * factor
        difference = 100.0 * (total_flow - total_reference) / total_reference
        print(f"total {label}: flow {total_flow:.1f} {unit}, reference {total_reference:.1f} {unit}, "
              f"difference {difference:+.2f}%")

        ratios = []
        for name in common:
            if reference[name][0] * 1e15 < args.floor_ff or reference[name][index] == 0:
                continue
            ratios.append((100.0 * (flow[name][index] - reference[name][index]) / reference[name][index], name))
        if not ratios:
            print(f"FAIL no net above {args.floor_ff} fF with {label}")
            return 1
        within = sum(1 for ratio, _ in ratios if abs(ratio) <= args.tolerance)
        print(f"  nets of at least {args.floor_ff} fF: {len(ratios)}, within {args.tolerance}%: {within} "
              f"({100.0 * within / len(ratios):.2f}%)")
        ratios.sort(key=lambda item: -abs(item[0]))
        for ratio, name in ratios[:args.worst]:
            print(f"  {ratio:+8.2f}%  flow {flow[name][index] * factor:.6g}  "
                  f"reference {reference[name][index] * factor:.6g}  {name}")

    resistors_flow = sum(flow[name][2] for name in common)
    resistors_reference = sum(reference[name][2] for name in common)
    print(f"resistors: flow {resistors_flow}, reference {resistors_reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
