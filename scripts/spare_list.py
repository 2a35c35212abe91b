"""Spare list of a block from its DEF: every spare and tie cell of the spare groups, and the revision pairs.

Places are the lower left corners of the placed cells, in um.
"""

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_([a-z]+[0-9]*)_([0-9]+)_(.+)$")
REVISION = re.compile(r"^u_axi_regs\.g_metal\[(\d+)\]\.u_tie\.u_(low|high)$")
REVISION_BITS = 8
TIE_OUTPUTS = {"L_LO", "L_HI"}
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COLUMNS = ["instance", "cell", "group", "region", "x_um", "y_um", "orientation", "tie_net", "bit", "drives"]


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_def(path):
    """Units, the components of interest and the pins of each net that reaches one."""
    units = None
    section = None
    components = {}
    nets = {}
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, components)
            else:
                read_net(statement, nets)
            statement = []
    if units is None:
        raise DefError("no UNITS line")
    return units, components, nets


def read_component(words, components):
    name = plain(words[1])
    if not (name.startswith("spare_") or REVISION.match(name)):
        return
    status = None
    place = None
    for index, word in enumerate(words):
        if word in ("FIXED", "PLACED", "COVER"):
            status = word
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise DefError(f"component {name}: unparsed place {' '.join(words[index:index + 6])}")
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    if place is None:
        raise DefError(f"component {name} is not placed")
    components[name] = {"cell": words[2], "status": status, "place": place}


def read_net(words, nets):
    """The pins of a net that reaches a spare or revision cell, up to its first property."""
    end = words.index("+") if "+" in words else len(words)
    connections = " ".join(words[2:end])
    if "spare_" in connections or "g_metal" in connections:
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in PIN.findall(connections)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True, help="the spare list to write")
    args = parser.parse_args()

    try:
        units, components, nets = read_def(args.def_file)
    except (OSError, DefError) as error:
        sys.exit(f"spare_list: {args.def_file}: {error}")

    # Nets on each pin of the cells of interest
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in components:
                net_of[(inst, pin)] = net

    rows = []
    groups = set()
    for name in sorted(components, key=natural):
        match = SPARE.match(name)
        if not match:
            continue
        region, index, member = match.groups()
        group = f"spare_{region}_{index}"
        groups.add(group)
        if member.startswith("tie_"):
            ties = {net_of.get((name, pin)) for pin in TIE_OUTPUTS} - {None}
        else:
            ties = {net for (inst, pin), net in net_of.items() if inst == name}
        if len(ties) != 1:
            sys.exit(f"spare_list: {name} is on {len(ties)} tie nets, expected one")
        x, y, orientation = components[name]["place"]
        rows.append([name, components[name]["cell"], group, region, f"{x / units:.2f}", f"{y / units:.2f}",
                     orientation, ties.pop(), "", ""])
    if not rows:
        sys.exit(f"spare_list: {args.def_file} holds no spare cells")

    # Revision pairs: one cell of each drives its bit, the other is unloaded
    pairs = 0
    for bit in range(REVISION_BITS):
        pair = []
        for kind in ("low", "high"):
            name = f"u_axi_regs.g_metal[{bit}].u_tie.u_{kind}"
            if name not in components:
                sys.exit(f"spare_list: no revision cell {name}")
            net = next((net_of[(name, pin)] for pin in TIE_OUTPUTS if (name, pin) in net_of), "")
            loaded = net != "" and len(nets[net]) > 1
            x, y, orientation = components[name]["place"]
            pair.append([name, components[name]["cell"], f"revision_{bit}", "registers", f"{x / units:.2f}",
                         f"{y / units:.2f}", orientation, net, str(bit), "yes" if loaded else "no"])
        if [row[-1] for row in pair].count("yes") != 1:
            sys.exit(f"spare_list: revision bit {bit} is driven by no cell or by both cells of its pair")
        rows.extend(pair)
        pairs += 1

    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"spare_list: {len(rows) - 2 * pairs} spare cells in {len(groups)} groups, {pairs} revision pairs, in {args.csv}")


if __name__ == "__main__":
    main()
