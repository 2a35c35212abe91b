#!/usr/bin/env python3
"""Splice the routed nets of a metal change into the start layout's DEF.

The routing session holds every other net as special wiring, so its DEF
cannot be used as it is. Every section of the start DEF is kept, and in its
NETS section the entries of the changed nets are taken from the session's
DEF. Nets that the session removed are dropped, new nets are added at the
end. The vias, components, pins and special nets of both DEFs must agree.
"""

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each top-level section (COMPONENTS ... END COMPONENTS)."""
    found = {}
    opened = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES) (\d+) ;", line)
        if match:
            opened[match.group(1)] = (number, int(match.group(2)))
            continue
        match = re.match(r"^END (COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES)\s*$", line)
        if match:
            name = match.group(1)
            if name not in opened:
                raise ValueError(f"END {name} without its start")
            start, count = opened.pop(name)
            found[name] = (start, number, count)
    if opened:
        raise ValueError(f"sections not closed: {', '.join(opened)}")
    return found


def entries(lines, start, end, count, label):
    """Entries of a section by name, in order, each a list of lines."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            if name in result:
                raise ValueError(f"{label}: {name} twice")
            current = [line]
            result[name] = current
            order.append(name)
        elif current is None:
            raise ValueError(f"{label}: line outside an entry: {stripped[:60]}")
        else:
            current.append(line)
    if len(order) != count:
        raise ValueError(f"{label}: {len(order)} entries, the header says {count}")
    return result, order


def pins(entry):
    """The ( INSTANCE PIN ) pairs of a net's entry, ahead of its first option."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start_def", help="DEF of the start layout")
    parser.add_argument("session_def", help="DEF written by the routing session")
    parser.add_argument("routed_nets", help="names of the changed nets, one a line")
    parser.add_argument("held_nets", help="names of the nets held as special wiring, one a line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        start = read(args.start_def)
        session = read(args.session_def)
        start_sections = sections(start)
        session_sections = sections(session)
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if name not in start_sections or name not in session_sections:
                raise ValueError(f"no {name} section in both DEFs")
        with open(args.routed_nets) as handle:
            routed = [line.strip() for line in handle if line.strip()]
        if not routed:
            raise ValueError("no changed nets")
        with open(args.held_nets) as handle:
            held = set(line.strip() for line in handle if line.strip())

        # Vias, cells and pins as the start has them
        if ("VIAS" in start_sections) != ("VIAS" in session_sections):
            raise ValueError("only one DEF has a VIAS section")
        for name in ("VIAS", "COMPONENTS", "PINS") if "VIAS" in start_sections else ("COMPONENTS", "PINS"):
            first, last, _ = start_sections[name]
            other_first, other_last, _ = session_sections[name]
            if start[first:last + 1] != session[other_first:other_last + 1]:
                raise ValueError(f"the {name} sections differ")

        start_nets, start_order = entries(start, *start_sections["NETS"], "start NETS")
        session_nets, _ = entries(session, *session_sections["NETS"], "session NETS")
        start_special, _ = entries(start, *start_sections["SPECIALNETS"], "start SPECIALNETS")
        session_special, _ = entries(session, *session_sections["SPECIALNETS"], "session SPECIALNETS")

        # Special nets as in the start, held nets with their pins
        if start_special != session_special:
            raise ValueError("the special nets differ")
        for name in held:
            if name not in start_nets or name not in session_nets:
                raise ValueError(f"held net {name} is not a net of both DEFs")
            if pins(start_nets[name]) != pins(session_nets[name]):
                raise ValueError(f"held net {name} has other pins in the session")
        if held & set(routed):
            raise ValueError("a net is both held and changed")

        # Nets without wires stay as they were
        for name in set(session_nets) - set(routed) - held:
            if session_nets[name] != start_nets.get(name):
                raise ValueError(f"net {name} is neither held nor changed, but differs from the start")
        for name in routed:
            if name not in session_nets:
                raise ValueError(f"changed net {name} is not in the session's NETS")
        removed = set(start_nets) - held - set(session_nets)
        added = [name for name in routed if name not in start_nets]
    except (OSError, ValueError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1

    replaced = set(routed)
    first, last, _ = start_sections["NETS"]
    body = []
    for name in start_order:
        if name in removed:
            continue
        body.extend(session_nets[name] if name in replaced else start_nets[name])
    for name in added:
        body.extend(session_nets[name])
    count = len(start_order) - len(removed) + len(added)
    header = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", start[first])
    output = start[:first] + [header] + body + start[last:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))

    with open(args.report, "w") as handle:
        handle.write(f"start nets: {len(start_order)}\n")
        handle.write(f"held as special wiring in the session: {len(held)}\n")
        handle.write(f"nets taken from the session: {len(routed)}\n")
        for name in routed:
            handle.write(f"  {name}{' (new)' if name in added else ''}\n")
        handle.write(f"nets removed: {len(removed)}\n")
        for name in sorted(removed):
            handle.write(f"  {name}\n")
        handle.write(f"nets written: {count}\n")
    print(f"splice_def: {len(routed)} nets from the session, {len(removed)} removed, {count} nets written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
