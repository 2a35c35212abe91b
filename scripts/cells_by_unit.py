"""Cell counts and areas of a flat netlist, by top-level unit.

Registers and instantiated cells carry their unit in their names, and so do
wires that keep a name of the RTL. Each cell that synthesis made up joins the
unit of the nearest named cell or wire that it drives, or failing that, of the
nearest one that it reads.

With --inside UNIT the script breaks one unit down by the signal of the RTL
that each cell belongs to: registers and instantiated cells by their own name,
made-up cells by the named cell or wire that they were attributed to, with
the last index taken off as the bit index. --groups FILE then gathers these
names into functions: each line of FILE holds a group name and a regular
expression (searched in the signal name); the first line that matches wins,
and names that no line matches stay under their own name. Lines that start
with # are comments.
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
    """Unit of each instance, by breadth-first search from named cells and wires.

    Also gives, for each instance with a unit, the name of the cell or wire
    that the unit was taken from.
    """
    units = {}
    origins = {}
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
        origin = name
        if not unit:
            for net in outputs:
                unit = unit_of(net)
                origin = net
                if unit:
                    break
        if unit:
            units[index] = unit
            origins[index] = origin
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
                    origins[driver] = origins[index]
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
                    origins[reader] = origins[index]
                    queue.append(reader)
    return units, origins


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def group_of(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


REGISTERS = ("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll")
GROUP_NAME = re.compile(r"^[A-Za-z_][\w-]*$")


def signal_of(origin, unit):
    """Name of the RTL signal below the unit, without the synthesis suffix and bit index."""
    name = origin.lstrip("\\").strip()
    if name.startswith(unit + "."):
        name = name[len(unit) + 1:]
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return name or "(unnamed)"


def read_groups(path):
    """Lines of a groups file as (group name, compiled expression)."""
    rules = []
    try:
        with open(path) as groups:
            lines = groups.readlines()
    except OSError as error:
        sys.exit(f"{path}: cannot read the groups file: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) != 2 or not GROUP_NAME.match(fields[0]):
            sys.exit(f"{path}:{number}: expected a group name and a regular expression, found: {text}")
        try:
            expression = re.compile(fields[1])
        except re.error as error:
            sys.exit(f"{path}:{number}: bad regular expression {fields[1]!r}: {error}")
        rules.append((fields[0], expression))
    if not rules:
        sys.exit(f"{path}: no groups in the file")
    return rules


def row_line(label, row, width):
    cells, bare, area, registers = row[:4]
    return f"{label:<{width}} {cells:>8} {bare:>11} {registers:>10} {area:>12.0f}"


def inside_report(unit, members, unit_row, rules, groups_path):
    """Lines of the breakdown of one unit by signal name and by group."""
    names = defaultdict(lambda: [0, 0, 0.0, 0])
    for name, row in members:
        entry = names[name]
        for index in range(4):
            entry[index] += row[index]
    group_of_name = {}
    order = []
    for name in names:
        group = name
        for rule_group, expression in rules:
            if expression.search(name):
                group = rule_group
                break
        group_of_name[name] = group
    for rule_group, _ in rules:
        if rule_group not in order:
            order.append(rule_group)
    others = sorted({group for group in group_of_name.values() if group not in order}, key=natural)
    groups = {group: [0, 0, 0.0, 0] for group in order + others}
    for name, row in names.items():
        group = groups[group_of_name[name]]
        for index in range(4):
            group[index] += row[index]

    total = [0, 0, 0.0, 0]
    for row in names.values():
        total = [total[0] + row[0], total[1] + row[1], total[2] + row[2], total[3] + row[3]]
    if total[:2] + total[3:] != unit_row[:2] + unit_row[3:] or abs(total[2] - unit_row[2]) > 1e-6:
        sys.exit(f"the signals of {unit} add up to {total}, the unit to {unit_row}")

    width = max([36, len(unit) + 8] + [len(name) + 2 for name in names] + [len(group) + 13 for group in others])
    header = f"{'':<{width}} {'cells':>8} {'no buffers':>11} {'registers':>10} {'area um2':>12}"
    rule = "-" * len(header)
    lines = []
    if rules:
        lines.append(f"Cells of {unit} by function, groups from {groups_path}")
        lines.append("group" + header[5:])
        lines.append(rule)
        for group in order + others:
            label = group if group in order else f"{group} (no group)"
            lines.append(row_line(label, groups[group], width))
        lines.append(rule)
        lines.append(row_line(f"total {unit}", total, width))
        unused = [group for group in order if group not in set(group_of_name.values())]
        if unused:
            lines.append(f"groups that match no signal: {', '.join(unused)}")
        lines.append("")
    lines.append(f"Cells of {unit} by signal")
    lines.append("signal" + header[6:] + "  group")
    lines.append(rule)
    for name in sorted(names, key=natural):
        group = group_of_name[name]
        lines.append(row_line(name, names[name], width) + (f"  {group}" if group != name else ""))
    lines.append(rule)
    lines.append(row_line(f"total {unit}", total, width))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--buffers", default=r"^sg13g2_(buf|dlygate)")
    parser.add_argument("--macros", default=r"^RM_IHPSG13_")
    parser.add_argument("--inside", metavar="UNIT",
                        help="break this unit (as named in the default output) down by signal")
    parser.add_argument("--groups", metavar="FILE",
                        help="with --inside: lines of 'group_name regex' that gather signals into functions")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.groups and not args.inside:
        parser.error("--groups needs --inside")
    rules = read_groups(args.groups) if args.groups else []

    areas, outputs = read_liberty(args.liberty)
    buffer = re.compile(args.buffers)
    counts = defaultdict(lambda: [0, 0, 0.0, 0])
    macro_area = 0.0
    members = []
    instances = read_netlist(args.netlist, areas, outputs)
    units, origins = attribute(instances)
    for index, (name, cell, _, _) in enumerate(instances):
        row = counts[units.get(index, "(top)")]
        cell_row = [1, 0, areas[cell], 0]
        if not buffer.search(cell):
            cell_row[1] = 1
        if cell.startswith(REGISTERS):
            cell_row[3] = 1
        for position in range(4):
            row[position] += cell_row[position]
        if args.macros and re.search(args.macros, cell):
            macro_area += areas[cell]
        if args.inside and units.get(index, "(top)") == args.inside:
            signal = signal_of(origins[index], args.inside) if index in origins else "(no name)"
            members.append((signal, cell_row))

    if args.inside:
        if args.inside not in counts:
            known = ", ".join(sorted({group_of(unit).replace("[*]", "[i]") for unit in counts}, key=natural))
            sys.exit(f"no unit {args.inside} in {args.netlist}; the units are {known}")
        lines = inside_report(args.inside, members, counts[args.inside], rules, args.groups)
        with open(args.output, "w") as output:
            output.write("\n".join(lines) + "\n")
        return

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
