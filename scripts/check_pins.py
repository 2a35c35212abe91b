#!/usr/bin/env python3
"""Pin check: generated map against the committed one, layout against the map, and the map's rules."""
import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path


def bus(name, first, last):
    return [f"{name}[{index}]" for index in range(first, last + 1)]


# Groups in map order: side, pitch in tracks, ports in order
GROUPS = {
    "reset": ("west", 8, ["core_rst_n", "half_rst_n", "quarter_rst_n"]),
    "samples_low": ("west", 8, bus("smp_data", 0, 31) + ["smp_slot0", "smp_valid"]),
    "samples_high": ("west", 8, bus("smp_data", 32, 63)),
    "clock": ("south", 8, ["core_clk", "scan_clk"]),
    "encoder_test": ("south", 8, bus("enc_angle", 0, 31) + bus("enc_radius", 0, 23)
                     + ["enc_valid", "quarter_phase", "test_mode", "scan_en"]
                     + bus("scan_in", 0, 15) + bus("scan_out", 0, 15)),
    "axi": ("north", 8, bus("axi_awaddr", 0, 11) + ["axi_awvalid", "axi_awready"]
            + bus("axi_wdata", 0, 31) + bus("axi_wstrb", 0, 3) + ["axi_wvalid", "axi_wready"]
            + bus("axi_bresp", 0, 1) + ["axi_bvalid", "axi_bready"]
            + bus("axi_araddr", 0, 11) + ["axi_arvalid", "axi_arready"]
            + bus("axi_rdata", 0, 31) + bus("axi_rresp", 0, 1) + ["axi_rvalid", "axi_rready"]
            + ["half_phase"]),
    "swath": ("east", 9, bus("swath_data", 0, 127)
              + ["swath_valid", "swath_ready", "swath_last", "swath_window_end"]),
}
GAP = ("samples_low", "samples_high")

# Side: pin layer, track axis along the edge
SIDES = {"west": ("Metal3", "Y"), "east": ("Metal3", "Y"), "north": ("Metal2", "X"), "south": ("Metal2", "X")}

# Sizes in nm
PIN_DEPTH = 720
PIN_WIDTH = 200
CORE_MARGIN = 2500

FIELDS = {"group": 8, "gap": 4, "pin": 9}
NUMBER = re.compile(r"-?\d+\.\d{3}")
Group = namedtuple("Group", "name side layer low high pitch count")
Pin = namedtuple("Pin", "name group side layer x y width height")

findings = []


def fail(text):
    findings.append(text)
    print(f"FAIL: {text}")


def nm(text):
    if not NUMBER.fullmatch(text):
        raise ValueError(f"'{text}' is not a number with three decimals")
    return int(text.replace(".", ""))


def um(value):
    sign = "-" if value < 0 else ""
    return f"{sign}{abs(value) // 1000}.{abs(value) % 1000:03d}"


def map_records(path, label):
    """Records of a map as (line number, fields), comment lines left out."""
    if not path.is_file():
        fail(f"{label} map {path} is missing")
        return None
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("#"):
            records.append((number, [field.strip() for field in line.split(",")]))
    return records


def read_map(path, records):
    groups, gaps, pins = {}, [], {}
    rank = 0
    for number, fields in records:
        where = f"{path}:{number}"
        kind = fields[0]
        if kind not in FIELDS:
            fail(f"{where}: unknown record kind '{kind}'")
            continue
        if len(fields) != FIELDS[kind]:
            fail(f"{where}: {kind} record with {len(fields)} fields, not {FIELDS[kind]}")
            continue
        if list(FIELDS).index(kind) < rank:
            fail(f"{where}: {kind} record after a {list(FIELDS)[rank]} record")
        rank = max(rank, list(FIELDS).index(kind))
        try:
            if kind == "group":
                if not fields[7].isdigit():
                    raise ValueError(f"count '{fields[7]}' is not a whole number")
                record = Group(*fields[1:4], *map(nm, fields[4:7]), int(fields[7]))
                if record.name in groups:
                    fail(f"{where}: group {record.name} listed twice")
                groups[record.name] = record
            elif kind == "gap":
                gaps.append((fields[1], fields[2], nm(fields[3])))
            else:
                record = Pin(*fields[1:5], *map(nm, fields[5:9]))
                if record.name in pins:
                    fail(f"{where}: pin {record.name} listed twice")
                pins[record.name] = record
        except ValueError as error:
            fail(f"{where}: {error}")
    return groups, gaps, pins


def compare_maps(committed, generated):
    differing = []
    for index in range(max(len(committed), len(generated))):
        old = ",".join(committed[index][1]) if index < len(committed) else "(none)"
        new = ",".join(generated[index][1]) if index < len(generated) else "(none)"
        if old != new:
            differing.append((index + 1, old, new))
    for index, old, new in differing[:10]:
        fail(f"generated map record {index} differs: committed {old}, generated {new}")
    if len(differing) > 10:
        fail(f"generated map: {len(differing) - 10} more records differ from the committed map")


# DEF reading

def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    """Units, die, tracks, component and pin statements; reading stops once all are found."""
    design = {"units": None, "die": None, "tracks": {}, "COMPONENTS": None, "PINS": None}
    section = None
    statement = []
    lines = []
    with open(path) as stream:
        for line in stream:
            words = tokens(line)
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    design[section] = [chunk.split() for chunk in " ".join(lines).split(";") if chunk.strip()]
                    section = None
                    if design["die"] and design["tracks"] and None not in (design["COMPONENTS"], design["PINS"]):
                        break
                else:
                    lines.extend(words)
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section, lines, statement = words[0], [], []
                continue
            if words[0] == "END":
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = statement[3]
            elif statement[0] == "DIEAREA":
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                if len(numbers) == 4:
                    design["die"] = tuple(numbers)
            elif statement[0] == "TRACKS":
                try:
                    axis, start, count, step = statement[1], int(statement[2]), int(statement[4]), int(statement[6])
                    layers = statement[statement.index("LAYER") + 1:-1]
                except (IndexError, ValueError):
                    fail(f"layout {path}: unreadable statement {' '.join(statement)}")
                    layers = []
                for layer in layers:
                    design["tracks"][(layer, axis)] = (start, count, step)
            statement = []
    return design


# Shape offsets turned by a DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def unreadable(words):
    fail(f"layout statement not read: {' '.join(words[:12])}")


def def_pins(statements, origin):
    """Signal pins as name: (layer, x0, y0, x1, y1) in die coordinates."""
    pins = {}
    for words in statements:
        shapes, places = [], []
        try:
            name = words[1]
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            for index, word in enumerate(words):
                if word == "LAYER":
                    start = words.index("(", index)
                    box = map(int, words[start + 1:start + 3] + words[start + 5:start + 7])
                    shapes.append((words[index + 1], *box))
                elif word in ("PLACED", "FIXED", "COVER"):
                    places.append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
        except (IndexError, ValueError):
            unreadable(words)
            continue
        if len(shapes) != 1 or len(places) != 1 or places[0][2] not in TURNS:
            fail(f"layout pin {name}: {len(shapes)} shapes and {len(places)} places, not one of each")
            continue
        (layer, *box), (x, y, orientation) = shapes[0], places[0]
        corners = [TURNS[orientation](*point) for point in ((box[0], box[1]), (box[2], box[3]))]
        xs = [x + corner[0] - origin[0] for corner in corners]
        ys = [y + corner[1] - origin[1] for corner in corners]
        pins[name] = (layer, min(xs), min(ys), max(xs), max(ys))
    return pins


def def_macros(statements, master, size, origin):
    """Macro boxes and halos in die coordinates."""
    macros = []
    for words in statements:
        if len(words) < 3 or words[2] != master:
            continue
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not place:
            fail(f"macro {words[1]} is not placed")
            continue
        try:
            x, y, orientation = int(words[place[0] + 2]), int(words[place[0] + 3]), words[place[0] + 5]
            halo = (0, 0, 0, 0)
            if "HALO" in words:
                values = [word for word in words[words.index("HALO") + 1:] if word != "SOFT"]
                halo = tuple(map(int, values[:4]))
        except (IndexError, ValueError):
            unreadable(words)
            continue
        if orientation not in TURNS or len(halo) != 4:
            unreadable(words)
            continue
        width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
        box = (x - origin[0], y - origin[1], x - origin[0] + width, y - origin[1] + height)
        macros.append((words[1], box, halo))
    return macros


def lef_size(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    size = match and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
    if not size:
        return None, None
    return match.group(1), tuple(round(float(value) * 1000) for value in size.groups())


def half_um(doubled):
    return um(doubled // 2) if doubled % 2 == 0 else f"{doubled / 2000:.4f}"


# Checks

def compare_layout(map_pins, layout_pins):
    for name in sorted(set(layout_pins) - set(map_pins)):
        fail(f"layout pin {name} is not in the committed map")
    for name in sorted(set(map_pins) - set(layout_pins)):
        fail(f"map pin {name} is not in the layout")
    for name in sorted(set(map_pins) & set(layout_pins)):
        pin = map_pins[name]
        layer, x0, y0, x1, y1 = layout_pins[name]
        # Doubled centres stay whole at odd sizes
        layout = (layer, x0 + x1, y0 + y1, x1 - x0, y1 - y0)
        if layout != (pin.layer, 2 * pin.x, 2 * pin.y, pin.width, pin.height):
            fail(f"layout pin {name} on {layer} at ({half_um(x0 + x1)}, {half_um(y0 + y1)}) "
                 f"{um(x1 - x0)} x {um(y1 - y0)}, map {pin.layer} at ({um(pin.x)}, {um(pin.y)}) "
                 f"{um(pin.width)} x {um(pin.height)}")


def along(pin):
    return pin.y if pin.side in ("west", "east") else pin.x


def covered_stretches(macros, die):
    width, height = die[2] - die[0], die[3] - die[1]
    stretches = {side: [] for side in SIDES}
    for name, (x0, y0, x1, y1), (left, bottom, right, top) in macros:
        if x0 <= left + CORE_MARGIN:
            stretches["west"].append((name, y0 - bottom, y1 + top))
        if width - x1 <= right + CORE_MARGIN:
            stretches["east"].append((name, y0 - bottom, y1 + top))
        if y0 <= bottom + CORE_MARGIN:
            stretches["south"].append((name, x0 - left, x1 + right))
        if height - y1 <= top + CORE_MARGIN:
            stretches["north"].append((name, x0 - left, x1 + right))
    return stretches


def check_rules(groups, gaps, pins, design, macros):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    edges = {"west": (PIN_DEPTH // 2, None), "east": (width - PIN_DEPTH // 2, None),
             "south": (None, PIN_DEPTH // 2), "north": (None, height - PIN_DEPTH // 2)}
    stretches = covered_stretches(macros, die)

    if list(groups) != list(GROUPS):
        fail(f"map groups {', '.join(groups)}, documented {', '.join(GROUPS)}")

    # Every pin: side, layer, shape, track, covered stretches
    for pin in pins.values():
        if pin.group not in GROUPS:
            fail(f"pin {pin.name}: group {pin.group} is not documented")
        if pin.side not in SIDES:
            fail(f"pin {pin.name}: unknown side {pin.side}")
            continue
        layer, axis = SIDES[pin.side]
        if pin.layer != layer:
            fail(f"pin {pin.name}: on {pin.layer}, the {pin.side} side takes {layer}")
        x, y = edges[pin.side]
        if (x is not None and pin.x != x) or (y is not None and pin.y != y):
            fail(f"pin {pin.name}: centre ({um(pin.x)}, {um(pin.y)}) is not on the {pin.side} edge")
        shape = (PIN_DEPTH, PIN_WIDTH) if axis == "Y" else (PIN_WIDTH, PIN_DEPTH)
        if (pin.width, pin.height) != shape:
            fail(f"pin {pin.name}: {um(pin.width)} x {um(pin.height)}, the {pin.side} side takes "
                 f"{um(shape[0])} x {um(shape[1])}")
        tracks = design["tracks"].get((pin.layer, axis))
        if tracks is None:
            fail(f"pin {pin.name}: the layout has no {axis} tracks on {pin.layer}")
        else:
            start, count, step = tracks
            offset = along(pin) - start
            if offset % step or not 0 <= offset // step < count:
                fail(f"pin {pin.name}: {um(along(pin))} is on no {pin.layer} track")
        half = (pin.height if axis == "Y" else pin.width) // 2
        for macro, low, high in stretches[pin.side]:
            if along(pin) - half < high and along(pin) + half > low:
                fail(f"pin {pin.name}: on the {pin.side} edge beside {macro} ({um(low)} to {um(high)})")

    # Groups: record, order, pitch
    for name, (side, pitch_tracks, ports) in GROUPS.items():
        group = groups.get(name)
        members = [pin for pin in pins.values() if pin.group == name]
        if group is None:
            fail(f"group {name} is not in the map")
            continue
        layer, axis = SIDES[side]
        if (group.side, group.layer) != (side, layer):
            fail(f"{name}: {group.side} on {group.layer}, documented {side} on {layer}")
        step = design["tracks"].get((layer, axis), (0, 0, 0))[2]
        if not step or group.pitch % step:
            fail(f"{name}: pitch {um(group.pitch)} is not a whole number of {layer} tracks")
        elif group.pitch != pitch_tracks * step:
            fail(f"{name}: pitch {um(group.pitch)} is {group.pitch // step} tracks, documented {pitch_tracks}")
        if group.count != len(members):
            fail(f"{name}: count {group.count}, {len(members)} pins in the map")
        if [pin.name for pin in members] != ports:
            wrong = next((index for index, (pin, port) in enumerate(zip(members, ports)) if pin.name != port),
                         min(len(members), len(ports)))
            found = members[wrong].name if wrong < len(members) else "nothing"
            expected = ports[wrong] if wrong < len(ports) else "nothing"
            fail(f"{name}: port order differs from the documented one at position {wrong + 1}: "
                 f"{found}, documented {expected}")
        for pin in members:
            if (pin.side, pin.layer) != (group.side, group.layer):
                fail(f"{name}: {pin.name} on the {pin.side} side on {pin.layer}, its group {group.side} on {group.layer}")
            half = (pin.height if pin.side in ("west", "east") else pin.width) // 2
            if along(pin) - half < group.low or along(pin) + half > group.high:
                fail(f"{name}: {pin.name} at {um(along(pin))} leaves the group's stretch "
                     f"{um(group.low)} to {um(group.high)}")
        for before, pin in zip(members, members[1:]):
            if along(pin) - along(before) != group.pitch:
                fail(f"{name}: {pin.name} stands {um(along(pin) - along(before))} after {before.name}, "
                     f"pitch {um(group.pitch)}")

    # Gap between the sample groups
    if [gap[:2] for gap in gaps] != [GAP]:
        listed = ", ".join(f"{first} to {second}" for first, second, _ in gaps) or "none"
        fail(f"gap records {listed}, documented one from {GAP[0]} to {GAP[1]}")
    low = [pin for pin in pins.values() if pin.group == GAP[0]]
    high = [pin for pin in pins.values() if pin.group == GAP[1]]
    for first, second, distance in gaps:
        if (first, second) == GAP and low and high and distance != along(high[0]) - along(low[-1]):
            fail(f"gap {um(distance)}, but {high[0].name} stands {um(along(high[0]) - along(low[-1]))} "
                 f"after {low[-1].name}")

    # Groups apart on each side
    listed = list(groups.values())
    for index, one in enumerate(listed):
        for other in listed[index + 1:]:
            if one.side == other.side and one.low < other.high and other.low < one.high:
                fail(f"groups {one.name} ({um(one.low)} to {um(one.high)}) and {other.name} "
                     f"({um(other.low)} to {um(other.high)}) overlap on the {one.side} side")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", type=Path, required=True)
    parser.add_argument("--generated", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True, help="the SRAM macro's LEF, for its size")
    args = parser.parse_args()

    committed = map_records(args.committed, "committed")
    generated = map_records(args.generated, "generated")
    if committed is not None and generated is not None:
        compare_maps(committed, generated)
    groups, gaps, pins = read_map(args.committed, committed) if committed is not None else ({}, [], {})

    design = None
    if not args.layout.is_file():
        fail(f"layout {args.layout} is missing")
    else:
        design = read_def(args.layout)
        sections = (("die", "DIEAREA"), ("tracks", "TRACKS"), ("COMPONENTS", "COMPONENTS"), ("PINS", "PINS"))
        missing = [label for key, label in sections if design[key] in (None, {})]
        for label in missing:
            fail(f"layout {args.layout} has no {label} section")
        if design["units"] != "1000":
            fail(f"layout {args.layout}: {design['units']} units per um, the map takes 1000")
        if missing or design["units"] != "1000":
            design = None

    master, size = None, None
    if not args.lef.is_file():
        fail(f"macro LEF {args.lef} is missing")
    else:
        master, size = lef_size(args.lef)
        if size is None:
            fail(f"macro LEF {args.lef} has no MACRO with a SIZE")

    if design and committed is not None:
        origin = design["die"][:2]
        compare_layout(pins, def_pins(design["PINS"], origin))
        if size:
            macros = def_macros(design["COMPONENTS"], master, size, origin)
            if not macros:
                fail(f"layout {args.layout} places no {master}")
            check_rules(groups, gaps, pins, design, macros)

    summary = (f"{len(pins)} pins in {len(groups)} groups; committed {args.committed}, "
               f"generated {args.generated}, layout {args.layout}")
    if findings:
        print(f"check_pins: FAIL, {len(findings)} findings; {summary}")
        sys.exit(1)
    print(f"check_pins: pass, {summary}")


if __name__ == "__main__":
    main()
