"""Cell counts and areas of a flat netlist, by top-level unit.

Registers and instantiated cells carry their unit in their names, and so do
wires that keep a name of the RTL. Each cell that synthesis made up joins the
unit of the nearest named cell or wire that it drives, or failing that, of the
nearest one that it reads.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
WIDE_NET = 64
CELL_AREA = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)")


def read_liberty(liberty_files):
    """Area and output pins of each cell."""
    areas = {}
    outputs = defaultdict(set)
    pin = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?(\w+)')
    direction = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
    for path in liberty_files:
        cell = None
        current_pin = None
        with open(path) as liberty:
            for line in liberty:
                match = CELL_AREA.search(line)
                if match:
                    cell = match.group(1)
                    current_pin = None
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                match = pin.match(line)
                if match:
                    current_pin = match.group(1)
                    continue
                match = direction.match(line)
                if match and cell and current_pin and match.group(1) == "output":
                    outputs[cell].add(current_pin)
    return areas, outputs


def unit_of(name):
    """The path down to the first instance of a unit: u_name, or g_name[i].u_name."""
    parts = name.lstrip("\\").strip().split(".")
    if len(parts) == 1:
        return None
    path = []
    for part in parts[:-1]:
        path.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(path)


def read_netlist(path, areas, outputs):
    """Instances as (name, cell, input nets, output nets) for cells of the libraries."""
    instances = []
    unknown = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cell, name = match.groups()
                if cell not in areas:
                    unknown.add(cell)
                current = (name.strip(), cell, [], []) if cell in areas else None
                if current:
                    instances.append(current)
                continue
            if current is None:
                continue
            match = CONNECTION.search(line)
            if match:
                net = match.group(2).strip()
                if net and not net.startswith(("1'", "{")):
                    side = 3 if match.group(1) in outputs[current[1]] else 2
                    current[side].append(net)
            if line.strip() == ");":
                current = None
    if unknown:
        sys.exit(f"cells that no library gives: {', '.join(sorted(unknown))}")
    return instances


def attribute(instances):
    """Unit of each instance, by breadth-first search from named cells and wires."""
    units = {}
    drivers = defaultdict(list)
    readers = defaultdict(list)
    for index, (_, _, inputs, outputs) in enumerate(instances):
        for net in inputs:
            readers[net].append(index)
        for net in outputs:
            drivers[net].append(index)

    seeds = []
    for index, (name, _, _, outputs) in enumerate(instances):
        unit = unit_of(name)
        if not unit:
            for net in outputs:
                unit = unit_of(net)
                if unit:
                    break
        if unit:
            units[index] = unit
            seeds.append(index)

    # Backwards first: logic belongs to the unit whose cells it feeds
    queue = deque(seeds)
    while queue:
        index = queue.popleft()
        for net in instances[index][2]:
            if len(readers[net]) > WIDE_NET:
                continue
            for driver in drivers[net]:
                if driver not in units:
                    units[driver] = units[index]
                    queue.append(driver)

    # Then forwards, for logic that feeds only ports
    queue = deque(units)
    while queue:
        index = queue.popleft()
        for net in instances[index][3]:
            if len(readers[net]) > WIDE_NET:
                continue
            for reader in readers[net]:
                if reader not in units:
                    units[reader] = units[index]
                    queue.append(reader)
    return units


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def group_of(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--buffers", default=r"^sg13g2_(buf|dlygate)")
    parser.add_argument("--macros", default=r"^RM_IHPSG13_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    buffer = re.compile(args.buffers)
    counts = defaultdict(lambda: [0, 0, 0.0, 0])
    macro_area = 0.0
    instances = read_netlist(args.netlist, areas, outputs)
    units = attribute(instances)
    for index, (name, cell, _, _) in enumerate(instances):
        row = counts[units.get(index, "(top)")]
        row[0] += 1
        if not buffer.search(cell):
            row[1] += 1
        row[2] += areas[cell]
        if args.macros and re.search(args.macros, cell):
            macro_area += areas[cell]
        if cell.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll")):
            row[3] += 1

    groups = defaultdict(lambda: [0, 0, 0.0, 0, 0])
    for unit, row in counts.items():
        group = groups[group_of(unit)]
        for index in range(4):
            group[index] += row[index]
        group[4] += 1

    header = f"{'unit':<32} {'cells':>8} {'no buffers':>11} {'registers':>10} {'area um2':>12}"
    lines = [header, "-" * len(header)]
    total = [0, 0, 0.0, 0]
    for unit in sorted(counts, key=natural):
        cells, bare, area, registers = counts[unit]
        lines.append(f"{unit:<32} {cells:>8} {bare:>11} {registers:>10} {area:>12.0f}")
        total = [total[0] + cells, total[1] + bare, total[2] + area, total[3] + registers]
    lines.append("-" * len(header))
    lines.append(f"{'total':<32} {total[0]:>8} {total[1]:>11} {total[3]:>10} {total[2]:>12.0f}")
    lines.append(f"{'standard cells':<32} {'':>8} {'':>11} {'':>10} {total[2] - macro_area:>12.0f}")
    lines.append("")
    lines.append(f"{'group':<32} {'cells':>8} {'no buffers':>11} {'registers':>10} {'area um2':>12}")
    lines.append("-" * len(header))
    for group in sorted(groups, key=natural):
        cells, bare, area, registers, members = groups[group]
        label = f"{group} ({members})" if members > 1 else group
        lines.append(f"{label:<32} {cells:>8} {bare:>11} {registers:>10} {area:>12.0f}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
