"""Pin map of a block from its DEF: every port's side, layer and place, and the port groups of each side."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SIDES = ("west", "north", "east", "south")
# A signal pin must touch the die edge to within this distance (um)
EDGE_TOLERANCE = 1.0
# Pins of one bus farther apart than this (um) form separate groups
GROUP_GAP = 50.0
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


def read_statements(path):
    """Units, die box and the pin statements of a DEF, which end at END PINS."""
    units = None
    die = None
    pins = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if pins is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    pins = []
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                pins.append(statement[:-1])
                statement = []
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA line before PINS")
    if pins is None:
        raise DefError("no PINS section")
    if statement:
        raise DefError(f"unfinished pin statement: {' '.join(statement[:6])}")
    return units, die, pins


def transform(orientation, x, y):
    """A pin shape's offset turned by the pin's orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise DefError(f"orientation {orientation}")
    return turns[orientation]


def parse_pin(words):
    """Name, direction, use and the absolute shapes (layer, box) of one pin."""
    if words[0] != "-":
        raise DefError(f"unexpected start: {' '.join(words[:4])}")
    name = words[1].replace("\\", "")
    direction = "INPUT"
    use = "SIGNAL"
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise DefError(f"pin {name}: unparsed '{word}'")
        key = words[index + 1]
        if key == "NET":
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "DIRECTION":
            direction = words[index + 2]
            index += 3
        elif key == "USE":
            use = words[index + 2]
            index += 3
        elif key == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 2
        elif key == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 4] != "(":
                raise DefError(f"pin {name}: unparsed shape on {layer}")
            box = (float(words[index + 1]), float(words[index + 2]),
                   float(words[index + 5]), float(words[index + 6]))
            ports[-1]["shapes"].append((layer, box))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports or words[index + 2] != "(":
                raise DefError(f"pin {name}: unparsed placement")
            ports[-1]["place"] = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise DefError(f"pin {name}: unparsed '+ {key}'")

    shapes = []
    for port in ports:
        if port["place"] is None:
            raise DefError(f"pin {name} is not placed")
        x, y, orientation = port["place"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            ax, ay = transform(orientation, x0, y0)
            bx, by = transform(orientation, x1, y1)
            shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    if not shapes:
        raise DefError(f"pin {name} has no shape")
    return name, direction, use, shapes


def side_of(box, die, tolerance):
    """The die edge that a shape touches, with its distance along that edge from the west or south end."""
    x0, y0, x1, y1 = box
    gaps = {
        "west": x0 - die[0], "north": die[3] - y1,
        "east": die[2] - x1, "south": y0 - die[1],
    }
    side = min(SIDES, key=lambda edge: gaps[edge])
    if gaps[side] > tolerance:
        return None, None
    along = (x0 + x1) / 2 - die[0] if side in ("north", "south") else (y0 + y1) / 2 - die[1]
    return side, along


def base_and_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    """Bits as ranges from the highest down, such as [15:10,3:0]."""
    if bits == [None]:
        return ""
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges) + "]"


def groups(rows):
    """Ports of one name or bus on one side and layer, split where its pins lie far apart."""
    members = defaultdict(list)
    for row in rows:
        base, bit = base_and_bit(row["port"])
        members[(row["side"], row["layer"], base)].append((row["along"], bit))
    found = []
    for (side, layer, base), pins in members.items():
        current = None
        for along, bit in sorted(pins):
            if current and along - current["to"] <= GROUP_GAP:
                current["bits"].append(bit)
                current["to"] = along
            else:
                current = {"side": side, "layer": layer, "base": base, "bits": [bit], "from": along, "to": along}
                found.append(current)
    return sorted(found, key=lambda group: (SIDES.index(group["side"]), group["from"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True, help="every port and supply shape")
    parser.add_argument("--summary", required=True, help="port groups by side, and the supply straps")
    args = parser.parse_args()

    try:
        units, die, statements = read_statements(args.def_file)
        rows = []
        straps = defaultdict(list)
        for words in statements:
            name, direction, use, shapes = parse_pin(words)
            if use in ("POWER", "GROUND"):
                for layer, box in shapes:
                    straps[(name, layer)].append(tuple(value / units for value in box))
                continue
            if len(shapes) != 1:
                raise DefError(f"signal pin {name} has {len(shapes)} shapes")
            layer, box = shapes[0]
            side, along = side_of(box, die, EDGE_TOLERANCE * units)
            if side is None:
                raise DefError(f"signal pin {name} lies on no die edge")
            rows.append({
                "port": name, "direction": direction.lower(), "side": side, "layer": layer,
                "x": (box[0] + box[2]) / 2 / units, "y": (box[1] + box[3]) / 2 / units,
                "along": along / units,
            })
    except (DefError, IndexError, ValueError) as error:
        sys.exit(f"pin_map: {args.def_file}: {error}")
    if not rows:
        sys.exit(f"pin_map: {args.def_file}: no signal pin")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(args.csv, "w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["port", "direction", "side", "layer", "x_um", "y_um", "along_um"])
        for row in sorted(rows, key=lambda item: (SIDES.index(item["side"]), item["along"])):
            table.writerow([row["port"], row["direction"], row["side"], row["layer"],
                            f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['along']:.3f}"])
        for (name, layer), boxes in sorted(straps.items()):
            for x0, y0, x1, y1 in sorted(boxes):
                table.writerow([name, "inout", "area", layer, f"{(x0 + x1) / 2:.3f}",
                                f"{(y0 + y1) / 2:.3f}", ""])

    lines = [
        f"Die {width:.2f} x {height:.2f} um. Positions run along each side from its west or south end.",
        "",
        f"{'side':<6} {'layer':<10} {'ports':<28} {'count':>5} {'from_um':>9} {'to_um':>9}",
    ]
    for group in groups(rows):
        label = group["base"] + bit_ranges(group["bits"])
        lines.append(f"{group['side']:<6} {group['layer']:<10} {label:<28} {len(group['bits']):>5} "
                     f"{group['from']:>9.2f} {group['to']:>9.2f}")
    lines.append("")
    lines.append(f"{'supply':<6} {'layer':<10} {'straps':>6} {'width_um':>9} {'pitch_um':>9} "
                 f"{'first_um':>9} {'last_um':>9}")
    for (name, layer), boxes in sorted(straps.items()):
        centres = sorted((box[0] + box[2]) / 2 for box in boxes)
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        lines.append(f"{name:<6} {layer:<10} {len(boxes):>6} {'/'.join(f'{w:g}' for w in widths):>9} "
                     f"{pitch:>9.2f} {centres[0]:>9.2f} {centres[-1]:>9.2f}")
    lines.append("")
    counts = defaultdict(int)
    for row in rows:
        counts[(row["side"], row["layer"])] += 1
    lines.append("signal pins: " + ", ".join(
        f"{side} {layer} {counts[(side, layer)]}" for side, layer in sorted(counts, key=lambda key: SIDES.index(key[0]))))
    with open(args.summary, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_map: {len(rows)} signal pins, {sum(len(boxes) for boxes in straps.values())} supply shapes")


if __name__ == "__main__":
    main()
