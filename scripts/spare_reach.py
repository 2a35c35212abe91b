#!/usr/bin/env python3
"""Reach of the spare gates of a routed block, and the distance of every logic gate to them."""

import argparse
import csv
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque

MODEL = """\
Detour model. A logic gate at distance d (Manhattan, between cell centres)
from the spare that replaces it is assumed to gain d of wire on its output
net, from the spare back to the old place, and d on each input net, from the
old place to the spare. With r and c the wire resistance and capacitance per
micron, R_via the vias of one added connection, s0 the assumed input slew of
every driver, C_out the output net's old load (its routed wire times c plus
the input pins of its loads) and, for each input pin p, C_in(p) the old load
of the net on p:

  wire        R_d      = r*d + R_via
  input p     C_in'(p) = C_in(p) + c*d - cap(old, p) + cap(spare, p)
              driver   = delay(driver, s0, C_in'(p)) - delay(driver, s0, C_in(p))
              wire_in  = R_d * (c*d/2 + cap(spare, p))
              slew'(p) = sqrt(tran(driver, s0, C_in'(p))^2 + (ln4 * wire_in)^2)
  output      C_out'   = C_out + c*d
              wire_out = R_d * (c*d/2 + C_out)
  path via p  cost(p)  = driver + wire_in + delay(spare, p, slew'(p), C_out')
                         + wire_out - delay(old, p, tran(driver, s0, C_in(p)), C_out)
  gate        cost     = the largest cost(p) over the gate's non-constant inputs

Delays and transitions come from the Liberty tables (the later of rise and
fall), interpolated bilinearly and extrapolated linearly beyond the tables.
The old gate is timed with its own cell, so a gate stronger than the _1
spare shows that difference in its cost. Wire delays are Elmore delays and
the wire's slew is ln4 times the Elmore delay (the Liberty measures slews
from 20 to 80 per cent), added in quadrature to the driver's. The gate is
within slew when the spare's input slews and its output slew at the far end
of the detour stay within the max_transition of the pins they reach, and
within a budget S when cost <= S. Capacitance is checked against the
max_capacitance of the spare's output and of each input's driver. Input
ports are ideal drivers (slew s0, no added delay), tie cells are constant
inputs and carry no path, and output ports add no pin load. The old
gate's own wire on each net is kept, and its input pins are taken off.
Effects on other loads of the changed nets, except through the driver's
added delay, are not modelled.

Reach of a kind. The same model with a reference net: the old gate is the
spare's own _1 cell, its inputs are driven by a reference driver, and every
net carries the median wire and pin load of the logic gates' output nets.
The reach within slew and capacitance is the total wire that the spare can
drive with that pin load at its far end; the reach within S is the largest
detour d with cost <= S.
"""

KINDS = ("inv", "nand2", "nor2", "xor2", "xnor2", "mux2", "a21oi", "o21ai")
SPARE_NAME = re.compile(r"^spare_([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+?)(?:_([0-9]+))?$")
SPARE_NET = re.compile(r"^spare_[a-z]+[0-9]*_[0-9]+_low_[0-9]+$")
CELL_NAME = re.compile(r"^sg13g2_([a-z0-9]+)_([0-9]+)$")
REVISION_PREFIX = "u_axi_regs.g_metal"
HOLD_NAME = re.compile(r"^hold[0-9]+$")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
ANTENNA_CELLS = ("sg13g2_antennanp",)
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
WIDE_NET = 64
SLEW_FACTOR = math.log(4.0)
CLASSES = ("logic", "sequential", "clock tree", "hold delay", "tie", "spare gate", "spare tie",
           "antenna", "fill", "macro")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", text)]


def unit_of(name):
    """u_name, or g_name[i].u_name, as the placement's spare_unit_of."""
    parts = name.split(".")
    if len(parts) < 2:
        return ""
    path = []
    for part in parts[:-1]:
        path.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(path)


# LEF

def read_lefs(paths):
    macros = {}
    layers = {}
    vias = {}
    skipped = {"PROPERTYDEFINITIONS", "UNITS", "SPACING", "VIARULE", "SITE", "NONDEFAULTRULE", "BEGINEXT"}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error}")
        block = None
        name = None
        pin = None
        via_layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if block is None:
                if key in ("MACRO", "LAYER", "VIA") and len(words) > 1:
                    block, name = key.lower(), words[1]
                    if key == "MACRO":
                        macros[name] = {"width": None, "height": None, "class": "", "pins": {}}
                    elif key == "LAYER":
                        layers[name] = {"type": "", "width": None, "rpersq": None, "resistance": None}
                    else:
                        vias[name] = {"layers": [], "cuts": Counter()}
                elif key in skipped:
                    block = "skip"
                    name = words[1] if key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1 else key
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = name = None
                continue
            if block == "macro":
                macro = macros[name]
                if pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1].lower()
                    elif key == "USE" and "use" not in macro["pins"][pin]:
                        macro["pins"][pin]["use"] = words[1].lower()
                    continue
                if key == "CLASS":
                    macro["class"] = " ".join(word.upper() for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {}
            elif block == "layer":
                layer = layers[name]
                if key == "TYPE":
                    layer["type"] = words[1].upper()
                elif key == "WIDTH" and layer["width"] is None and len(words) >= 3 and words[2] == ";":
                    layer["width"] = float(words[1])
                elif key == "RESISTANCE" and words[1].upper() == "RPERSQ":
                    layer["rpersq"] = float(words[2])
                elif key == "RESISTANCE":
                    layer["resistance"] = float(words[1])
            elif block == "via":
                via = vias[name]
                if key == "LAYER":
                    via_layer = words[1]
                    via["layers"].append(via_layer)
                elif key in ("RECT", "POLYGON") and via_layer is not None:
                    via["cuts"][via_layer] += 1
    return macros, layers, vias


def macro_of(macros, master):
    if master not in macros:
        raise InputError(f"cell {master} is in no LEF")
    macro = macros[master]
    if macro["width"] is None:
        raise InputError(f"cell {master} has no SIZE in its LEF")
    return macro


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    return re.findall(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"\[]+(?:\[[^\]\s]*\])?|[^\s{}();:,"]+', text)


def liberty_group(tokens, index, path):
    """Attributes and subgroups up to the closing brace; a simple attribute ends at ';' or the line's end."""
    group = {"attributes": {}, "groups": []}
    while True:
        while tokens[index] == "\n":
            index += 1
        if tokens[index] == "}":
            break
        name = tokens[index]
        index += 1
        while tokens[index] == "\n":
            index += 1
        if tokens[index] == ":":
            index += 1
            value = []
            while tokens[index] not in (";", "}", "\n"):
                value.append(tokens[index])
                index += 1
            if tokens[index] == ";":
                index += 1
            group["attributes"][name] = " ".join(value).strip('"')
        elif tokens[index] == "(":
            index += 1
            arguments = []
            while tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            while tokens[index] == "\n":
                index += 1
            if tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1, path)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                if tokens[index] == ";":
                    index += 1
        else:
            raise InputError(f"{path}: unparsed Liberty statement at '{name} {tokens[index]}'")
    return group, index + 1


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates, path):
        attributes = group["attributes"]
        template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
        rows = [numbers(text) for text in attributes.get("values", [])]
        index_1 = numbers(attributes["index_1"][0]) if "index_1" in attributes else template.get("index_1", [])
        index_2 = numbers(attributes["index_2"][0]) if "index_2" in attributes else template.get("index_2", [])
        variable = template.get("variable_1", "input_net_transition")
        if not rows:
            raise InputError(f"{path}: table {group['type']} without values")
        if len(rows) == 1 and len(rows[0]) == 1:
            self.slews, self.loads, self.values = [0.0], [0.0], [[rows[0][0]]]
            return
        if len(rows) == 1:
            rows = [[value] for value in rows[0]] if not index_2 else rows
        if variable.startswith("total_output"):
            index_1, index_2 = index_2, index_1
            rows = [list(column) for column in zip(*rows)] if index_1 else rows
        if not index_2:
            index_2 = [0.0]
            rows = [[row[0]] for row in rows] if rows and len(rows[0]) == 1 else [[value] for value in rows[0]]
        self.slews, self.loads, self.values = index_1 or [0.0], index_2, rows

    @staticmethod
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    def __call__(self, slew, load):
        row_0, row_1, along_slew = self.bracket(self.slews, slew)
        column_0, column_1, along_load = self.bracket(self.loads, load)
        values = self.values
        low = values[row_0][column_0] + (values[row_0][column_1] - values[row_0][column_0]) * along_load
        high = values[row_1][column_0] + (values[row_1][column_1] - values[row_1][column_0]) * along_load
        return low + (high - low) * along_slew


class Arc:
    def __init__(self, tables):
        self.tables = tables

    def delay(self, slew, load):
        return max(self.tables[name](slew, load) for name in ("cell_rise", "cell_fall") if name in self.tables)

    def transition(self, slew, load):
        return max(self.tables[name](slew, load) for name in ("rise_transition", "fall_transition")
                   if name in self.tables)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.arcs = defaultdict(list)
        self.sequential = False
        self.clock_gate = False

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        bus = name.split("[")[0]
        return self.buses.get(bus)

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def arcs_to(self, output, related=None):
        return [arc for (source, target), arcs in self.arcs.items() for arc in arcs
                if target == output and (related is None or source == related)]


def read_liberty(paths):
    cells = {}
    default_transition = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error}")
        tokens = liberty_tokens(text)
        while tokens and tokens[0] == "\n":
            tokens.pop(0)
        start = tokens.index("{") if "{" in tokens else -1
        if start < 0 or tokens[0] != "library":
            raise InputError(f"{path}: no library group")
        library, _ = liberty_group(tokens, start + 1, path)

        # The SRAM's Liberty closes one pin group twice, so the pins after it land outside their cell.
        # They are given back to the cell before them.
        cell_group = None
        for group in library["groups"]:
            if group["type"] == "cell":
                cell_group = group
            elif group["type"] in ("pin", "bus") and cell_group is not None:
                cell_group["groups"].append(group)
        file_transition = None
        if "default_max_transition" in library["attributes"]:
            file_transition = float(library["attributes"]["default_max_transition"])
            if default_transition is None:
                default_transition = file_transition
        templates = {}
        for group in library["groups"]:
            if group["type"] == "lu_table_template" and group["arguments"]:
                template = {}
                for key in ("variable_1", "variable_2"):
                    if key in group["attributes"]:
                        template[key] = group["attributes"][key]
                for key in ("index_1", "index_2"):
                    if key in group["attributes"]:
                        template[key] = numbers(group["attributes"][key][0])
                templates[group["arguments"][0]] = template
        for group in library["groups"]:
            if group["type"] == "cell" and group["arguments"]:
                cell = liberty_cell(group, templates, path)
                cells[cell.name] = cell
                for pin in list(cell.pins.values()) + list(cell.buses.values()):
                    if pin["direction"] == "input" and pin["max_transition"] is None:
                        pin["max_transition"] = file_transition
    if default_transition is None:
        raise InputError("no default_max_transition in the Liberty files")
    return cells, default_transition


def liberty_pin(group, inherited=None):
    attributes = dict(inherited or {})
    attributes.update(group["attributes"])
    pin = {"direction": attributes.get("direction", "").strip(), "capacitance": 0.0,
           "max_transition": None, "max_capacitance": None,
           "clock": attributes.get("clock", "").lower() == "true"
           or attributes.get("clock_gate_clock_pin", "").lower() == "true"}
    for key in ("capacitance", "max_transition", "max_capacitance"):
        if key in attributes and isinstance(attributes[key], str):
            pin[key] = float(attributes[key])
    return pin, attributes


def liberty_cell(group, templates, path):
    cell = LibertyCell(group["arguments"][0])
    if "clock_gating_integrated_cell" in group["attributes"]:
        cell.clock_gate = True
    pin_groups = []
    for child in group["groups"]:
        if child["type"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            cell.sequential = True
        elif child["type"] == "pin":
            for name in child["arguments"]:
                pin, _ = liberty_pin(child)
                cell.pins[name] = pin
                pin_groups.append((name, child))
        elif child["type"] == "bus":
            name = child["arguments"][0]
            bus, attributes = liberty_pin(child)
            cell.buses[name] = bus
            pin_groups.append((name, child))
            inherited = {key: value for key, value in attributes.items() if isinstance(value, str)}
            for member in child["groups"]:
                if member["type"] != "pin":
                    continue
                for member_name in member["arguments"]:
                    pin, _ = liberty_pin(member, inherited)
                    bits = re.match(r"^(\w+)\[([0-9]+):([0-9]+)\]$", member_name)
                    if not bits:
                        cell.pins[member_name] = pin
                        continue
                    first, last = sorted((int(bits.group(2)), int(bits.group(3))))
                    for bit in range(first, last + 1):
                        cell.pins.setdefault(f"{bits.group(1)}[{bit}]", pin)
    for name, pin_group in pin_groups:
        for timing in pin_group["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind not in ("combinational", "rising_edge", "falling_edge", "combinational_rise",
                            "combinational_fall"):
                continue
            tables = {table["type"]: Table(table, templates, path) for table in timing["groups"]
                      if table["type"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            if "cell_rise" not in tables and "cell_fall" not in tables:
                continue
            related = timing["attributes"].get("related_pin", "").split()
            for source in related:
                cell.arcs[(source, name)].append(Arc(tables))
    return cell


# DEF

class Net:
    __slots__ = ("connections", "use", "rule", "length", "vias")

    def __init__(self):
        self.connections = []
        self.use = ""
        self.rule = ""
        self.length = None
        self.vias = None


def read_def(path, via_layers):
    """Units, die, components, ports and nets, with each net's wire length by layer and its vias."""
    via_layers = dict(via_layers)
    design = {"units": None, "die": None, "components": {}, "declared": None, "ports": {}, "port_directions": {},
              "nets": {}, "unknown_vias": Counter()}
    components = design["components"]
    nets = design["nets"]
    section = None
    statement = []
    statement_line = 0
    net = None
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("VIAS", "COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                    if words[0] == "COMPONENTS":
                        design["declared"] = int(words[1])
                    statement = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise InputError(f"{path}:{statement_line}: unterminated statement in {section}")
                section = None
                net = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    net = Net()
                    net.length = Counter()
                    net.vias = Counter()
                    nets[plain(words[1])] = net
                    wiring = (0, None, None)
                    words = words[2:]
                elif net is None:
                    raise InputError(f"{path}:{number}: net wiring outside a net")
                try:
                    wiring = read_net_words(net, words, wiring, via_layers, design["unknown_vias"])
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: unparsed net line: {line.strip()[:120]}")
                continue
            if not statement:
                statement_line = number
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, components, f"{path}:{statement_line}")
            elif section == "PINS":
                read_port(statement, design)
            elif section == "VIAS" and "LAYERS" in statement:
                read_via(statement, via_layers)
            statement = []
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS line")
    if design["declared"] is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != design["declared"]:
        raise InputError(f"{path}: {len(components)} components read, {design['declared']} declared")
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return design


COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3,
                     "PROPERTY": 2}


def read_component(words, components, where):
    if words[0] != "-" or len(words) < 4 or words[3] not in ("+", ";"):
        raise InputError(f"{where}: unparsed component statement: {' '.join(words)[:120]}")
    name = plain(words[1])
    master = words[2]
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise InputError(f"{where}: unparsed component statement: {' '.join(words)[:120]}")
        option = words[index + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise InputError(f"{where}: unparsed place of component {name}")
            try:
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6], option)
            except ValueError:
                raise InputError(f"{where}: unparsed place of component {name}")
            index += 7
        elif option == "UNPLACED":
            index += 2
        elif option == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif option in COMPONENT_OPTIONS:
            index += 2 + COMPONENT_OPTIONS[option]
        else:
            raise InputError(f"{where}: unparsed component option '+ {option}' of {name}")
    if index != len(words) - 1 or words[-1] != ";":
        raise InputError(f"{where}: unparsed component statement: {' '.join(words)[:120]}")
    if place is None:
        raise InputError(f"{where}: component {name} is not placed")
    if place[2] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
        raise InputError(f"{where}: component {name} has orientation {place[2]}")
    if name in components:
        raise InputError(f"{where}: component {name} appears twice")
    components[name] = (master,) + place


def read_port(words, design):
    if words[0] != "-":
        return
    name = plain(words[1])
    if "NET" in words:
        design["ports"][name] = plain(words[words.index("NET") + 1])
    if "DIRECTION" in words:
        design["port_directions"][name] = words[words.index("DIRECTION") + 1].lower()


def read_via(words, via_layers):
    at = words.index("LAYERS")
    bottom, cut, top = words[at + 1:at + 4]
    rows = columns = 1
    if "ROWCOL" in words:
        at = words.index("ROWCOL")
        rows, columns = int(words[at + 1]), int(words[at + 2])
    via_layers[plain(words[1])] = (cut, bottom, top, rows * columns)


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_net_words(net, words, where, via_layers, unknown):
    """One line of a net statement: connections first, then options and wiring.

    The state (0 connections, 1 options, 2 wiring, 3 done), the wiring's layer and its last point carry
    over from line to line.
    """
    state, layer, previous = where
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == ";":
            state = 3
            index += 1
            continue
        if state == 0:
            if word == "(":
                if index + 3 >= count or words[index + 3] != ")":
                    raise InputError(f"net connection not understood: {' '.join(words)[:120]}")
                net.connections.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
                continue
            if word == "+":
                state = 1
                continue
            raise InputError(f"net statement not understood: {' '.join(words)[:120]}")
        if state in (1, 2) and word == "+":
            option = words[index + 1] if index + 1 < count else ""
            if option == "USE":
                net.use = words[index + 2]
                index += 3
            elif option == "NONDEFAULTRULE":
                net.rule = words[index + 2]
                index += 3
            elif option in ROUTE_STARTS:
                state = 2
                layer = words[index + 2]
                previous = None
                index += 3
            else:
                state = 1
                index += 2
            continue
        if state == 2:
            if word == "NEW":
                layer = words[index + 1]
                previous = None
                index += 2
            elif word == "(":
                x = words[index + 1]
                y = words[index + 2]
                end = words.index(")", index)
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    net.length[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = end + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                end = words.index(")", index)
                x = words[index + 2]
                y = words[index + 3]
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                index = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                if word in via_layers:
                    cut, bottom, top, cuts = via_layers[word]
                    net.vias[cut] += cuts
                    layer = top if layer == bottom else bottom
                else:
                    unknown[word] += 1
                index += 1
            continue
        index += 1
    return state, layer, previous


def via_table(lef_vias, layers):
    """Cut layer, bottom and top layer and cut count of every via."""
    table = {}
    for name, via in lef_vias.items():
        routing = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "ROUTING"]
        cuts = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "CUT"]
        if len(routing) == 2 and len(cuts) == 1:
            table[name] = (cuts[0], routing[0], routing[1], max(1, via["cuts"][cuts[0]]))
    return table


# SPEF

def read_spef(path, wanted):
    """Total capacitance (pF, with the header's scale) and total resistance (ohm) of the wanted nets."""
    scale_c = None
    scale_r = None
    names = {}
    totals = {}
    current = None
    section = None
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with source:
        for line in source:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*D_NET":
                    name = plain(names.get(words[1], words[1]))
                    current = [float(words[2]) * scale_c, 0.0] if name in wanted else None
                    if current is not None:
                        totals[name] = current
                    section = None
                elif key == "*RES":
                    section = "res"
                elif key in ("*CAP", "*CONN", "*END", "*INDUC"):
                    section = None
                elif key == "*C_UNIT":
                    scale_c = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                elif key == "*R_UNIT":
                    scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                elif section is None and current is None and len(words) == 2 and key[1:].isdigit():
                    names[key] = words[1]
                continue
            if section == "res" and current is not None:
                words = line.split()
                if len(words) >= 4:
                    current[1] += float(words[3]) * scale_r
    if scale_c is None or scale_r is None:
        raise InputError(f"{path}: no C_UNIT or R_UNIT line")
    return totals


# Extraction rules

def read_rules(path, layer_names):
    """Resistance and capacitance per micron of each routing layer by the rules' tables."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    tables = {}
    header = None
    rows = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) >= 4 and words[2] in ("RESOVER", "OVER", "UNDER") \
                and words[-1].isdigit():
            header = tuple(words[1:])
            rows = []
        elif words[0] == "END" and words[1:2] == ["DIST"] and header is not None:
            tables[header] = rows
            header = None
        elif header is not None and words[0] != "DIST":
            rows.append([float(word) for word in words])
    result = {}
    for number, name in enumerate(layer_names, 1):
        resistance = tables.get((str(number), "RESOVER", "0"))
        context = (str(number), "OVER", str(number - 1), "UNDER", str(number + 1))
        if context not in tables:
            context = (str(number), "OVER", str(number - 1))
        capacitance = tables.get(context)
        if not resistance or not capacitance:
            continue
        # Both neighbours at the same spacing, each side adding its coupling and fringe
        nearest = capacitance[0]
        open_track = capacitance[1] if len(capacitance) > 1 else nearest
        far = capacitance[-1]
        result[name] = {"r": resistance[0][-1] * 1e3, "c_nearest": 2 * (nearest[1] + nearest[2]),
                        "c_open": 2 * (open_track[1] + open_track[2]), "c_far": 2 * (far[1] + far[2]),
                        "context": " ".join(context)}
    return result


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def least_squares(samples, keys):
    """Coefficients of keys that fit sum(coefficient * sample[key]) to each sample's value."""
    size = len(keys)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for values, target in samples:
        row = [values.get(key, 0.0) for key in keys]
        for i in range(size):
            if row[i] == 0.0:
                continue
            vector[i] += row[i] * target
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    return solve(matrix, vector)


def measure_parasitics(design, spef_path, lef_layers, minimum_length):
    """Wire R and C per micron of the routed signal nets, overall and by layer."""
    units = design["units"]
    wanted = {}
    for name, net in design["nets"].items():
        if net.use not in ("", "SIGNAL") or net.rule or SPARE_NET.match(name):
            continue
        length = sum(net.length.values()) / units
        if length >= minimum_length:
            wanted[name] = net
    totals = read_spef(spef_path, wanted)
    if not totals:
        raise InputError(f"{spef_path}: none of the DEF's routed signal nets is in the SPEF")
    cut_resistance = {name: layer["resistance"] for name, layer in lef_layers.items()
                      if layer["type"] == "CUT" and layer["resistance"] is not None}
    length_sum = 0.0
    r_sum = 0.0
    c_sum = 0.0
    via_r_sum = 0.0
    connections = 0
    layer_length = Counter()
    c_samples = []
    r_samples = []
    for name, (capacitance, resistance) in totals.items():
        net = wanted[name]
        lengths = {layer: value / units for layer, value in net.length.items()}
        via_r = 0.0
        for cut, count in net.vias.items():
            if cut not in cut_resistance:
                raise InputError(f"cut layer {cut} has no resistance in the technology LEF")
            via_r += cut_resistance[cut] * count
        length = sum(lengths.values())
        length_sum += length
        r_sum += resistance
        c_sum += capacitance
        via_r_sum += via_r
        connections += max(1, len(net.connections) - 1)
        layer_length.update(lengths)
        c_samples.append((lengths, capacitance))
        r_samples.append((lengths, resistance - via_r))
    keys = sorted(layer_length, key=natural)
    c_fit = least_squares(c_samples, keys)
    r_fit = least_squares(r_samples, keys)
    by_layer = {}
    for position, key in enumerate(keys):
        by_layer[key] = {"share": layer_length[key] / length_sum,
                         "c": c_fit[position] if c_fit else None, "r": r_fit[position] if r_fit else None}
    return {"nets": len(totals), "missing": len(wanted) - len(totals), "length": length_sum,
            "r": (r_sum - via_r_sum) / length_sum, "r_total": r_sum / length_sum, "c": c_sum / length_sum,
            "via": via_r_sum / connections, "via_share": via_r_sum / r_sum if r_sum else 0.0,
            "by_layer": by_layer, "minimum_length": minimum_length}


# Design graph

class Cell:
    __slots__ = ("name", "master", "x", "y", "cls", "unit", "region_unit", "pins")

    def __init__(self, name, master, x, y):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.cls = ""
        self.unit = ""
        self.region_unit = ""
        self.pins = {}


def build_cells(design, macros):
    units = design["units"]
    cells = {}
    for name, (master, x, y, orient, _) in design["components"].items():
        macro = macro_of(macros, master)
        width, height = macro["width"], macro["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = Cell(name, master, x / units + width / 2, y / units + height / 2)
    for net_name, net in design["nets"].items():
        for instance, pin in net.connections:
            if instance == "PIN" or instance == "*":
                continue
            if instance not in cells:
                raise InputError(f"net {net_name} connects {instance}, which is no component")
            cells[instance].pins[pin] = net_name
    return cells


def pin_direction(cell, pin, library, macros):
    liberty = library.get(cell.master)
    if liberty is not None:
        info = liberty.pin(pin)
        if info is not None and info["direction"]:
            return info["direction"]
    lef_pin = macros[cell.master]["pins"].get(pin) or macros[cell.master]["pins"].get(pin.split("[")[0])
    if lef_pin:
        return lef_pin.get("direction", "")
    return ""


def net_ends(design, cells, library, macros):
    """Drivers and loads of every net, as (instance, pin) with "PIN" for ports."""
    drivers = {}
    loads = {}
    for name, net in design["nets"].items():
        net_drivers = []
        net_loads = []
        for instance, pin in net.connections:
            if instance == "*":
                continue
            if instance == "PIN":
                direction = design["port_directions"].get(pin, "input")
                (net_drivers if direction == "input" else net_loads).append((instance, pin))
                continue
            direction = pin_direction(cells[instance], pin, library, macros)
            if direction == "output":
                net_drivers.append((instance, pin))
            elif direction in ("input", "inout"):
                net_loads.append((instance, pin))
        drivers[name] = net_drivers
        loads[name] = net_loads
    return drivers, loads


# Clock trees

def clock_upstream(cells, library, drivers, loads):
    """Nets from which a clock pin is reached through combinational cells alone."""
    queue = deque()
    upstream = set()
    for net, ends in loads.items():
        for instance, pin in ends:
            if instance != "PIN" and pin_is_clock(cells[instance], pin, library):
                upstream.add(net)
                queue.append(net)
                break
    while queue:
        net = queue.popleft()
        for instance, pin in drivers.get(net, []):
            if instance == "PIN":
                continue
            cell = cells[instance]
            liberty = library.get(cell.master)
            if cell.cls == "macro" or liberty is None or liberty.sequential:
                continue
            for (source, target) in liberty.arcs:
                if target != pin:
                    continue
                in_net = cell.pins.get(source)
                if in_net is not None and in_net not in upstream:
                    upstream.add(in_net)
                    queue.append(in_net)
    return upstream


def pin_is_clock(cell, pin, library):
    liberty = library.get(cell.master)
    if liberty is None:
        return False
    info = liberty.pin(pin)
    return bool(info and info["clock"])


def trace_clock_tree(ports, design, cells, library, drivers, loads):
    """Cells that carry a clock from the clock ports to clock pins, through dividers."""
    upstream = clock_upstream(cells, library, drivers, loads)
    start = []
    for port in ports:
        net = design["ports"].get(port)
        if net is None:
            raise InputError(f"clock port {port} is not in the DEF's PINS")
        start.append(net)

    # Forward from the ports through buffers, gates, clock gates and dividers
    reached = set()
    dividers = set()
    leaves = set()
    edges = defaultdict(set)
    feeds_clock_pin = set()
    queue = deque(start)
    seen_nets = set(start)
    while queue:
        net = queue.popleft()
        driver = next((instance for instance, _ in drivers.get(net, []) if instance != "PIN"), None)
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            cell = cells[instance]
            liberty = library.get(cell.master)
            if liberty is None:
                continue
            info = liberty.pin(pin)
            if info is None or info["direction"] != "input":
                continue
            if cell.cls == "macro" or (liberty.sequential and not liberty.clock_gate):
                if not info["clock"]:
                    continue
                leaves.add(instance)
                if driver is not None:
                    feeds_clock_pin.add(driver)
                outputs = [output for output in liberty.outputs() if cell.pins.get(output) in upstream]
                if cell.cls == "macro" or not outputs:
                    continue
                dividers.add(instance)
            elif liberty.clock_gate:
                if not info["clock"]:
                    continue
                outputs = liberty.outputs()
            else:
                outputs = [output for output in liberty.outputs() if liberty.arcs_to(output, pin)]
            if driver is not None:
                edges[driver].add(instance)
            reached.add(instance)
            for output in outputs:
                out_net = cell.pins.get(output)
                if out_net is not None and out_net not in seen_nets:
                    seen_nets.add(out_net)
                    queue.append(out_net)

    # Keep the cells from which a clock pin is reached, and those that drive a net the DEF marks as a
    # clock (leaf buffers left without loads)
    tree = {instance for instance in feeds_clock_pin if instance in reached}
    for name, net in design["nets"].items():
        if net.use == "CLOCK":
            tree.update(instance for instance, _ in drivers.get(name, []) if instance in reached)
    backward = defaultdict(set)
    for source, targets in edges.items():
        for target in targets:
            backward[target].add(source)
    queue = deque(tree)
    while queue:
        instance = queue.popleft()
        for source in backward.get(instance, ()):
            if source in reached and source not in tree:
                tree.add(source)
                queue.append(source)
    return tree, reached - tree, leaves - dividers, dividers


# Classes and units

def classify(cells, macros, library, tree):
    for cell in cells.values():
        macro = macros[cell.master]
        cls = macro["class"].split()
        if cls and cls[0] in ("BLOCK", "PAD", "RING", "COVER"):
            cell.cls = "macro"
        elif FILL_CELL.match(cell.master) or cls[1:2] == ["SPACER"]:
            cell.cls = "fill"
        elif cell.master in ANTENNA_CELLS or cls[1:2] == ["ANTENNACELL"]:
            cell.cls = "antenna"
        elif cell.name.startswith("spare_"):
            cell.cls = "spare tie" if cell.master in TIE_CELLS else "spare gate"
        elif cell.master in TIE_CELLS:
            cell.cls = "tie"
        elif cell.name in tree:
            cell.cls = "clock tree"
        elif DELAY_CELL.match(cell.master) or HOLD_NAME.match(cell.name):
            cell.cls = "hold delay"
        elif cell.master not in library:
            raise InputError(f"cell {cell.master} of {cell.name} is in no Liberty file")
        elif library[cell.master].sequential:
            cell.cls = "sequential"
        else:
            cell.cls = "logic"


def assign_units(cells, library, macros):
    """Unit by name, else by driven net; and the placement's search from named cells and nets."""
    unnamed = 0
    for cell in cells.values():
        if cell.cls in ("fill", "macro"):
            continue
        unit = unit_of(cell.name)
        if not unit:
            for pin, net in sorted(cell.pins.items()):
                if pin_direction(cell, pin, library, macros) == "output":
                    unit = unit_of(net)
                    if unit:
                        break
        if not unit and cell.cls == "logic":
            unnamed += 1
        cell.unit = unit or "other"
    return unnamed


def search_units(cells, library, macros):
    """The placement's attribution: a cell joins the unit it feeds, failing that the one feeding it."""
    members = [cell for cell in cells.values() if cell.cls not in ("macro", "fill")]
    region = {}
    inputs = {}
    outputs = {}
    for cell in members:
        region[cell.name] = unit_of(cell.name)
        inputs[cell.name] = []
        outputs[cell.name] = []
        for pin, net in cell.pins.items():
            direction = pin_direction(cell, pin, library, macros)
            if direction == "output":
                outputs[cell.name].append(net)
                if not region[cell.name]:
                    region[cell.name] = unit_of(net)
            elif direction == "input":
                inputs[cell.name].append(net)
    readers = defaultdict(list)
    writers = defaultdict(list)
    for cell in members:
        for net in inputs[cell.name]:
            readers[net].append(cell.name)
        for net in outputs[cell.name]:
            writers[net].append(cell.name)
    for side, across in ((inputs, writers), (outputs, readers)):
        queue = [name for name in region if region[name]]
        while queue:
            following = []
            for name in queue:
                for net in side[name]:
                    if len(readers.get(net, ())) > WIDE_NET or net not in across:
                        continue
                    for other in across[net]:
                        if not region[other]:
                            region[other] = region[name]
                            following.append(other)
            queue = following
    for cell in members:
        cell.region_unit = region[cell.name] or "other"


# Spares and distances

def collect_spares(cells):
    spares = defaultdict(list)
    groups = set()
    for cell in cells.values():
        if cell.cls != "spare gate":
            continue
        match = SPARE_NAME.match(cell.name)
        if not match:
            raise InputError(f"spare {cell.name} does not follow spare_<region>_<n>_<member>")
        region, index, kind, _ = match.groups()
        if kind not in KINDS:
            raise InputError(f"spare {cell.name} is of no known kind")
        expected = f"sg13g2_{kind}_1"
        if cell.master != expected:
            raise InputError(f"spare {cell.name} is a {cell.master}, expected {expected}")
        spares[kind].append(cell)
        groups.add(f"spare_{region}_{index}")
    if not spares:
        raise InputError("the DEF holds no spare gates (no component named spare_<region>_<n>_<member>)")
    missing = [kind for kind in KINDS if kind not in spares]
    if missing:
        raise InputError(f"no spare of kind {', '.join(missing)}")
    return spares, groups


class Nearest:
    """Nearest point of a set by Manhattan distance, over a grid of tiles with exact candidate lists."""

    def __init__(self, points, tile):
        self.points = points
        self.tile = tile
        self.cache = {}

    def candidates(self, column, row):
        key = (column, row)
        if key not in self.cache:
            x0, y0 = column * self.tile, row * self.tile
            x1, y1 = x0 + self.tile, y0 + self.tile
            lower = []
            best_upper = float("inf")
            for point in self.points:
                px, py = point.x, point.y
                near = max(x0 - px, 0.0, px - x1) + max(y0 - py, 0.0, py - y1)
                far = max(abs(px - x0), abs(px - x1)) + max(abs(py - y0), abs(py - y1))
                lower.append((near, point))
                best_upper = min(best_upper, far)
            self.cache[key] = [point for near, point in lower if near <= best_upper]
        return self.cache[key]

    def __call__(self, x, y):
        best = None
        distance = float("inf")
        for point in self.candidates(int(x // self.tile), int(y // self.tile)):
            value = abs(point.x - x) + abs(point.y - y)
            if value < distance:
                best, distance = point, value
        return best, distance


def gate_kind(master):
    match = CELL_NAME.match(master)
    if match and match.group(1) in KINDS:
        return match.group(1), int(match.group(2))
    return None, None


# Timing of a detour

class Detour:
    def __init__(self, library, r_per_um, via_resistance, c_per_um, input_slew, default_transition):
        self.library = library
        self.r = r_per_um / 1000.0
        self.via = via_resistance / 1000.0
        self.c = c_per_um
        self.slew = input_slew
        self.limit = default_transition

    def driver_figures(self, liberty, pin, load):
        arcs = liberty.arcs_to(pin) if liberty is not None else []
        if not arcs:
            return 0.0, self.slew
        return (max(arc.delay(self.slew, load) for arc in arcs),
                max(arc.transition(self.slew, load) for arc in arcs))

    def cost(self, old, spare, output, inputs, distance):
        """Cost (ns), worst slew ratio to its limit and whether every capacitance limit holds.

        Resistance is kept in kohm and capacitance in pF, so that their product is in ns.
        """
        c, d = self.c, distance
        resistance = self.r * d + (self.via if d > 0 else 0.0)
        out_pin = output["pin"]
        load_old = output["load"]
        load_new = load_old + c * d
        wire_out = resistance * (c * d / 2 + load_old)
        spare_out = spare.pin(out_pin)
        cap_ok = spare_out["max_capacitance"] is None or load_new <= spare_out["max_capacitance"]
        slew_ratio = 0.0
        worst = None
        for entry in inputs:
            pin = entry["pin"]
            spare_pin = spare.pin(pin)
            old_pin = old.pin(pin)
            if spare_pin is None or old_pin is None:
                raise InputError(f"pin {pin} is not on both {old.name} and {spare.name}")
            in_old = entry["load"]
            in_new = in_old + c * d - old_pin["capacitance"] + spare_pin["capacitance"]
            driver = entry["driver"]
            delay_old, slew_old = self.driver_figures(driver, entry["driver_pin"], in_old)
            delay_new, slew_driver = self.driver_figures(driver, entry["driver_pin"], in_new)
            if driver is not None:
                limit = driver.pin(entry["driver_pin"])["max_capacitance"]
                if limit is not None and in_new > limit:
                    cap_ok = False
            wire_in = resistance * (c * d / 2 + spare_pin["capacitance"])
            slew_new = math.hypot(slew_driver, SLEW_FACTOR * wire_in)
            in_limit = spare_pin["max_transition"] or self.limit
            slew_ratio = max(slew_ratio, slew_new / in_limit)
            new_arcs = spare.arcs_to(out_pin, pin)
            old_arcs = old.arcs_to(out_pin, pin)
            if not new_arcs or not old_arcs:
                raise InputError(f"no timing arc {pin} to {out_pin} in {old.name} or {spare.name}")
            spare_delay = max(arc.delay(slew_new, load_new) for arc in new_arcs)
            old_delay = max(arc.delay(slew_old, load_old) for arc in old_arcs)
            out_slew = math.hypot(max(arc.transition(slew_new, load_new) for arc in new_arcs),
                                  SLEW_FACTOR * wire_out)
            slew_ratio = max(slew_ratio, out_slew / output["limit"])
            path = (delay_new - delay_old) + wire_in + spare_delay + wire_out - old_delay
            worst = path if worst is None else max(worst, path)
        if worst is None:
            arcs_new = [arc for arc in spare.arcs_to(out_pin)]
            arcs_old = [arc for arc in old.arcs_to(out_pin)]
            worst = (max(arc.delay(self.slew, load_new) for arc in arcs_new) + wire_out
                     - max(arc.delay(self.slew, load_old) for arc in arcs_old))
            out_slew = math.hypot(max(arc.transition(self.slew, load_new) for arc in arcs_new),
                                  SLEW_FACTOR * wire_out)
            slew_ratio = max(slew_ratio, out_slew / output["limit"])
        return worst, slew_ratio, cap_ok


def pin_capacitance(cell, pin, library):
    liberty = library.get(cell.master)
    if liberty is None:
        return None
    info = liberty.pin(pin)
    return None if info is None else info["capacitance"]


def net_length_um(net, units, cells):
    length = sum(net.length.values()) / units
    if length > 0:
        return length, True
    places = [(cells[instance].x, cells[instance].y) for instance, _ in net.connections
              if instance not in ("PIN", "*")]
    if len(places) < 2:
        return 0.0, True
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    return (max(xs) - min(xs)) + (max(ys) - min(ys)), False


class Context:
    """Loads and drivers of the gates' nets, for the detour model."""

    def __init__(self, design, cells, library, drivers, loads, default_transition, c_per_um):
        self.design = design
        self.cells = cells
        self.library = library
        self.drivers = drivers
        self.loads = loads
        self.default_transition = default_transition
        self.c = c_per_um
        self.net_cache = {}
        self.unrouted = set()
        self.missing_caps = Counter()
        self.inputs = Counter()

    def net(self, name):
        if name not in self.net_cache:
            net = self.design["nets"][name]
            length, routed = net_length_um(net, self.design["units"], self.cells)
            if not routed:
                self.unrouted.add(name)
            pins = 0.0
            limit = self.default_transition
            for instance, pin in self.loads[name]:
                if instance == "PIN":
                    continue
                cell = self.cells[instance]
                capacitance = pin_capacitance(cell, pin, self.library)
                if capacitance is None:
                    self.missing_caps[cell.master] += 1
                    continue
                pins += capacitance
                transition = self.library[cell.master].pin(pin)["max_transition"]
                if transition is not None:
                    limit = min(limit, transition)
            self.net_cache[name] = (length, pins, limit)
        return self.net_cache[name]

    def gate(self, cell, liberty):
        outputs = [pin for pin in liberty.outputs() if pin in cell.pins]
        if len(outputs) != 1:
            return None, None
        out_pin = outputs[0]
        length, pins, limit = self.net(cell.pins[out_pin])
        output = {"pin": out_pin, "load": self.c * length + pins, "limit": limit, "wire": length, "pins": pins}
        inputs = []
        for pin, info in liberty.pins.items():
            if info["direction"] != "input" or pin not in cell.pins:
                continue
            net_name = cell.pins[pin]
            net_drivers = self.drivers[net_name]
            if not net_drivers:
                continue
            instance, driver_pin = net_drivers[0]
            driver = None
            if instance == "PIN":
                self.inputs["an input port (ideal)"] += 1
            else:
                driver_cell = self.cells[instance]
                if driver_cell.master in TIE_CELLS:
                    self.inputs["a tie cell (constant, no path)"] += 1
                    continue
                driver = self.library.get(driver_cell.master)
                if driver is None or not driver.arcs_to(driver_pin):
                    self.inputs["a cell without a Liberty arc to the pin (ideal)"] += 1
                else:
                    self.inputs["a cell with its Liberty arcs"] += 1
            length, pins, _ = self.net(net_name)
            inputs.append({"pin": pin, "load": self.c * length + pins, "driver": driver,
                           "driver_pin": driver_pin})
        return output, inputs


def bisect_reach(check, high=20000.0):
    if check(high):
        return None
    low = 0.0
    if not check(low):
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if check(middle):
            low = middle
        else:
            high = middle
        if high - low < 0.5:
            break
    return low


def median(values):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    return ordered[len(ordered) // 2]


# Report

def table(rows, header, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def reach_text(value):
    return "> 20000" if value is None else f"{value:.0f}"


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Reach of the spare gates of a routed block, from its DEF, LEFs, Liberty and SPEF.",
        epilog=MODEL, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="the routed block's DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs, in order")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files of the corner (standard cells first)")
    parser.add_argument("--spef", help="the corner's SPEF, to measure R and C per micron of routed wire")
    parser.add_argument("--rules", help="extraction rules, for comparison with the measured figures")
    parser.add_argument("--r-per-um", type=float, help="wire resistance per micron (ohm), instead of the SPEF's")
    parser.add_argument("--c-per-um", type=float, help="wire capacitance per micron (fF), instead of the SPEF's")
    parser.add_argument("--via-ohm", type=float,
                        help="via resistance of one added connection (ohm), instead of the SPEF's mean")
    parser.add_argument("--budget", type=float, action="append",
                        help="slack budget S in ns (repeatable; default 0.1, 0.25, 0.5 and 1.0)")
    parser.add_argument("--input-slew", type=float, default=0.1,
                        help="assumed input slew of every driver in ns (default 0.1)")
    parser.add_argument("--reference-driver", default="sg13g2_buf_1",
                        help="driver of the reference net's inputs (default sg13g2_buf_1)")
    parser.add_argument("--clock-port", action="append", help="clock ports (default core_clk and scan_clk)")
    parser.add_argument("--minimum-length", type=float, default=20.0,
                        help="shortest routed net (um) that the R and C measurement takes (default 20)")
    parser.add_argument("--report", required=True, help="the text report to write")
    parser.add_argument("--csv", help="the CSV of every logic gate to write")
    parser.add_argument("--farthest", type=int, default=20, help="farthest gates listed (default 20)")
    args = parser.parse_args(argv)
    if args.spef is None and None in (args.r_per_um, args.c_per_um, args.via_ohm):
        parser.error("give --spef, or all of --r-per-um, --c-per-um and --via-ohm")
    args.budget = sorted(set(args.budget or [0.1, 0.25, 0.5, 1.0]))
    args.clock_port = args.clock_port or ["core_clk", "scan_clk"]
    return args


def run(args):
    macros, lef_layers, lef_vias = read_lefs(args.lef)
    library, default_transition = read_liberty(args.liberty)
    design = read_def(args.def_file, via_table(lef_vias, lef_layers))
    if design["unknown_vias"]:
        names = ", ".join(sorted(design["unknown_vias"])[:5])
        raise InputError(f"{args.def_file}: vias of no LEF or DEF definition in the wiring: {names}")

    cells = build_cells(design, macros)
    drivers, loads = net_ends(design, cells, library, macros)
    for cell in cells.values():
        cls = macros[cell.master]["class"].split()
        if cls and cls[0] == "BLOCK":
            cell.cls = "macro"

    tree, clock_logic, leaves, dividers = trace_clock_tree(args.clock_port, design, cells, library, drivers, loads)
    classify(cells, macros, library, tree)
    unnamed = assign_units(cells, library, macros)
    search_units(cells, library, macros)
    spares, groups = collect_spares(cells)

    # Parasitics per micron
    measured = None
    if args.spef:
        measured = measure_parasitics(design, args.spef, lef_layers, args.minimum_length)
    r_per_um = args.r_per_um if args.r_per_um is not None else measured["r"]
    c_per_um = args.c_per_um / 1000.0 if args.c_per_um is not None else measured["c"]
    via_ohm = args.via_ohm if args.via_ohm is not None else measured["via"]
    routing = [name for name, layer in lef_layers.items() if layer["type"] == "ROUTING"]
    rules = read_rules(args.rules, routing) if args.rules else None

    detour = Detour(library, r_per_um, via_ohm, c_per_um, args.input_slew, default_transition)
    context = Context(design, cells, library, drivers, loads, default_transition, c_per_um)

    # Distances and costs of the logic gates
    finders = {kind: Nearest(points, 50.0) for kind, points in spares.items()}
    every_spare = Nearest([cell for points in spares.values() for cell in points], 50.0)
    logic = [cell for cell in cells.values() if cell.cls == "logic"]
    rows = []
    skipped = Counter()
    for cell in sorted(logic, key=lambda item: natural(item.name)):
        distances = {kind: finders[kind](cell.x, cell.y) for kind in KINDS}
        nearest_any, distance_any = every_spare(cell.x, cell.y)
        kind, drive = gate_kind(cell.master)
        row = {"cell": cell, "kind": kind, "drive": drive, "distances": distances, "nearest_any": nearest_any,
               "distance_any": distance_any, "cost": None, "slew_ratio": None, "cap_ok": None}
        if kind is not None:
            liberty = library[cell.master]
            spare_liberty = library.get(f"sg13g2_{kind}_1")
            if spare_liberty is None:
                raise InputError(f"sg13g2_{kind}_1 is in no Liberty file")
            output, inputs = context.gate(cell, liberty)
            if output is None:
                skipped["no single connected output"] += 1
            else:
                spare, distance = distances[kind]
                row["cost"], row["slew_ratio"], row["cap_ok"] = detour.cost(liberty, spare_liberty, output,
                                                                            inputs, distance)
        rows.append(row)
    if context.missing_caps:
        names = ", ".join(sorted(context.missing_caps))
        raise InputError(f"load pins without a Liberty capacitance, on cells {names}")

    # Reference net and the reach of each kind
    output_wires = []
    output_pins = []
    for row in rows:
        cell = row["cell"]
        liberty = library[cell.master]
        for pin in liberty.outputs():
            if pin in cell.pins:
                length, pins, _ = context.net(cell.pins[pin])
                output_wires.append(length)
                output_pins.append(pins)
    reference_wire = median(output_wires)
    reference_pins = median(output_pins)
    reference_driver = library.get(args.reference_driver)
    if reference_driver is None or len(reference_driver.outputs()) != 1:
        raise InputError(f"reference driver {args.reference_driver} is in no Liberty file")
    reference_driver_pin = reference_driver.outputs()[0]
    reach = {}
    for kind in KINDS:
        spare = library[f"sg13g2_{kind}_1"]
        out_pin = [pin for pin in spare.outputs()][0]
        spare_out = spare.pin(out_pin)

        def check_slew(length, spare=spare, out_pin=out_pin):
            load = c_per_um * length + reference_pins
            wire = (r_per_um * length + via_ohm) / 1000.0 * (c_per_um * length / 2 + reference_pins)
            arcs = spare.arcs_to(out_pin)
            slew = math.hypot(max(arc.transition(args.input_slew, load) for arc in arcs), SLEW_FACTOR * wire)
            return slew <= default_transition

        def check_cap(length, spare_out=spare_out):
            return c_per_um * length + reference_pins <= (spare_out["max_capacitance"] or float("inf"))

        output = {"pin": out_pin, "load": c_per_um * reference_wire + reference_pins, "limit": default_transition}
        inputs = [{"pin": pin, "load": c_per_um * reference_wire + reference_pins, "driver": reference_driver,
                   "driver_pin": reference_driver_pin}
                  for pin, info in spare.pins.items() if info["direction"] == "input"]
        entry = {"slew": bisect_reach(check_slew), "cap": bisect_reach(check_cap)}
        entry["slew_detour"] = bisect_reach(lambda d: detour.cost(spare, spare, output, inputs, d)[1] <= 1.0)
        for budget in args.budget:
            entry[budget] = bisect_reach(lambda d: detour.cost(spare, spare, output, inputs, d)[0] <= budget)
        reach[kind] = entry

    lines = report_lines(args, design, cells, rows, groups, tree, dividers, clock_logic, leaves, unnamed, measured,
                         rules, (r_per_um, via_ohm, c_per_um), reach, (reference_wire, reference_pins),
                         default_transition, context, skipped, library)
    with open(args.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    if args.csv:
        write_csv(args.csv, rows, args.budget)
    print(f"spare_reach: {len(logic)} logic gates, {sum(len(points) for points in spares.values())} spare gates "
          f"in {len(groups)} groups, report in {args.report}")


def paragraph(text, width=100):
    return textwrap.wrap(" ".join(text.split()), width) + [""]


def report_lines(args, design, cells, rows, groups, tree, dividers, clock_logic, leaves, unnamed, measured, rules,
                 parasitics, reach, reference, default_transition, context, skipped, library):
    budgets = args.budget
    r_per_um, via_ohm, c_per_um = parasitics
    reference_wire, reference_pins = reference
    lines = [f"Reach of the spare gates, {os.path.basename(args.def_file)}", ""]
    x0, y0, x1, y1 = (value / design["units"] for value in design["die"])
    lines += paragraph(f"The layout ({args.def_file}, die {x1 - x0:.2f} by {y1 - y0:.2f} um) holds {len(cells)} "
                       f"components with {len(groups)} spare groups. Every logic gate is measured against the nearest spare of each kind, and the gates "
                       "of a kind that a spare has are timed at their nearest spare of that kind by the detour "
                       "model given at the end. Distances are Manhattan, between cell centres, in um.")

    # Classes
    counts = Counter(cell.cls for cell in cells.values())
    revision = sum(1 for cell in cells.values() if cell.cls == "tie" and cell.name.startswith(REVISION_PREFIX))
    hold_named = sum(1 for cell in cells.values() if cell.cls == "hold delay" and not DELAY_CELL.match(cell.master))
    clock_named = sum(1 for name in tree if name.startswith("clkbuf_"))
    clkbuf_outside = sum(1 for cell in cells.values() if cell.name.startswith("clkbuf_") and cell.name not in tree)
    unloaded = sum(1 for name in tree
                   if not any(context.loads.get(cells[name].pins.get(pin), []) for pin in
                              library[cells[name].master].outputs()))
    clock_nets = [name for name, net in design["nets"].items() if net.use == "CLOCK"]
    clock_drivers = {instance for name in clock_nets for instance, _ in context.drivers[name] if instance != "PIN"}
    lines += ["Cells by class", ""]
    class_rows = [[cls, counts.get(cls, 0)] for cls in CLASSES]
    class_rows.append(["total", len(cells)])
    lines += table(class_rows, ["class", "cells"], "lr")
    lines.append("")
    logic_masters = Counter(cell.master for cell in cells.values() if cell.cls == "logic")
    buffers = sum(count for master, count in logic_masters.items() if master.startswith("sg13g2_buf_"))
    of_kind = sum(1 for row in rows if row["kind"] is not None)
    lines += paragraph(f"Logic gates are the standard cells of no other class. Of the {len(rows)}, {of_kind} are of "
                       f"a kind that a spare has and {buffers} are buffers, most of them added by the repairs "
                       "(rebuffer, fanout, load_slew, max_cap, input and output cells).")
    lines += paragraph(f"The clock trees are traced from the ports {' and '.join(args.clock_port)} through "
                       "buffers, inverters, muxes, delay cells, clock gates (by their clock pin) and the registers "
                       "whose output reaches a clock pin through combinational cells, which are the dividers "
                       f"({', '.join(sorted(dividers))}). A traced cell belongs to the tree when a clock pin is "
                       "reached from it or it drives a net that the DEF marks USE CLOCK. This gives "
                       f"{len(tree)} cells ending at {len(leaves)} clock pins. Of these cells {clock_named} are "
                       f"named clkbuf_* by the tree builder and {unloaded} have no loads, and "
                       + (f"{clkbuf_outside} clkbuf_* cells lie" if clkbuf_outside else "no clkbuf_* cell lies")
                       + " outside the tree. The DEF marks"
                       f" {len(clock_nets)} nets USE CLOCK, and their {len(clock_drivers)} drivers are "
                       f"{len(clock_drivers & tree)} tree cells and "
                       f"{len(clock_drivers - tree)} others.")
    if clock_logic:
        sample = ", ".join(sorted(clock_logic, key=natural)[:4])
        lines += paragraph(f"{len(clock_logic)} further cells are reached from the clocks but lead to no clock pin "
                           f"(the dividers' data and phase logic, for example {sample}). They keep their own "
                           "class.")
    lines += paragraph(f"Ties include the {revision} cells of the revision pairs ({REVISION_PREFIX}*). Hold delays "
                       f"are the sg13g2_dlygate* cells off the clock tree and {hold_named} buffers that the hold "
                       "repair named hold<N>. Sequential cells are the registers, latches and clock gates off the "
                       "tree, and are only counted, since no spare is a register.")

    # Parasitics
    lines += ["Wire resistance and capacitance per micron", ""]
    if measured:
        lines += paragraph(
            f"Measured on {args.spef} over {measured['nets']} routed signal nets of at least "
            f"{measured['minimum_length']:.0f} um, {measured['length'] / 1000:.0f} mm of wire in all, leaving out "
            "the clock nets of the tree's wider rule and the spare tie nets. The SPEF's total R and C of each net "
            "(C with the header's C_UNIT scale) are summed and divided by the routed length from the DEF. "
            f"This gives {measured['r_total']:.3f} ohm/um with the vias, {measured['r']:.3f} ohm/um of wire alone "
            f"and {measured['c'] * 1000:.4f} fF/um. The vias, at the technology LEF's cut resistance, are "
            f"{100 * measured['via_share']:.0f} per cent of the resistance, or {measured['via']:.1f} ohm for each "
            "connection of a net (its pins less one). A detour gains vias at its ends and not along its length, "
            "so the model takes the wire's resistance per micron plus the vias of one connection.")
        if measured["missing"]:
            lines += paragraph(f"{measured['missing']} of the selected nets are not in the SPEF and are left out.")
        lines += paragraph("By layer, R (after the vias) and C are fitted by least squares over the same nets. The "
                           "rules columns read the extraction rules at nominal (no corner scale) for a wire over "
                           "the layer below and under the one above, with both neighbours at the minimum spacing "
                           "(near), one track free (open) and at the table's widest spacing (far).")
        layer_rows = []
        for layer, values in measured["by_layer"].items():
            rule = rules.get(layer) if rules else None
            layer_rows.append([layer, f"{100 * values['share']:.1f}",
                               "-" if values["r"] is None else f"{values['r']:.3f}",
                               "-" if values["c"] is None else f"{values['c'] * 1000:.4f}",
                               f"{rule['r']:.3f}" if rule else "-",
                               f"{rule['c_nearest'] * 1000:.4f}" if rule else "-",
                               f"{rule['c_open'] * 1000:.4f}" if rule else "-",
                               f"{rule['c_far'] * 1000:.4f}" if rule else "-"])
        lines += table(layer_rows, ["layer", "length %", "R ohm/um", "C fF/um", "rules R", "rules C near",
                                    "C open", "C far"], "lrrrrrrr")
        lines.append("")
    given = [f"{label} {value}" for label, value in (("r (ohm/um)", args.r_per_um), ("c (fF/um)", args.c_per_um),
                                                     ("R_via (ohm)", args.via_ohm)) if value is not None]
    if given:
        lines += paragraph("Given on the command line instead of the measurement: " + ", ".join(given) + ".")
    lines += paragraph(f"The model uses r = {r_per_um:.3f} ohm/um, R_via = {via_ohm:.1f} ohm and "
                       f"c = {c_per_um * 1000:.4f} fF/um.")

    # Reach
    lines += ["Reach by spare kind", ""]
    lines += paragraph(f"The reference net has {reference_wire:.1f} um of wire and {reference_pins * 1000:.2f} fF "
                       "of pins, the medians over the logic gates' output nets. Inputs are driven by "
                       f"{args.reference_driver} at an input slew of {args.input_slew} ns, and the slew limit is "
                       f"the Liberty's max_transition of {default_transition} ns. The first two columns give the "
                       "whole wire that the spare can drive, the others the detour d from the old gate's place.")
    header = ["kind", "wire in slew", "wire in cap", "detour in slew"] + \
        [f"detour S={budget:g}" for budget in budgets]
    reach_rows = []
    for kind in KINDS:
        entry = reach[kind]
        reach_rows.append([kind, reach_text(entry["slew"]), reach_text(entry["cap"]),
                           reach_text(entry["slew_detour"])] + [reach_text(entry[budget]) for budget in budgets])
    lines += table(reach_rows, header, "l" + "r" * (len(header) - 1))
    lines.append("")
    lines += paragraph(f"The Liberty tables end at 0.3 pF of load, {0.3 / c_per_um:.0f} um of wire alone, and "
                       "longer reaches are extrapolated. The max_capacitance of a _1 spare is 0.3 pF.")

    # By unit
    lines += ["Logic gates by unit", ""]
    lines += paragraph("For each unit: its logic gates, those of a spare's kind, and the share of the latter (per "
                       "cent) within slew, within capacitance and within each budget S at their nearest spare of "
                       "that kind, with the median and largest distance d to it. Units are those of the "
                       "placement's search, which shared out the spare groups: a cell joins the unit that it "
                       "feeds, failing that the unit that feeds it, starting from the cells and nets that carry a "
                       "unit in their names (nets of more than 64 loads are not followed).")
    header = ["unit", "logic", "of kind", "in slew", "in cap"] + [f"S={budget:g}" for budget in budgets] + \
        ["median d", "max d"]
    by_unit = defaultdict(list)
    for row in rows:
        by_unit[row["cell"].region_unit].append(row)
    unit_rows = [unit_row(unit, by_unit[unit], budgets)
                 for unit in sorted(by_unit, key=lambda name: (name == "other", natural(name)))]
    unit_rows.append(unit_row("total", rows, budgets))
    lines += table(unit_rows, header, "l" + "r" * (len(header) - 1))
    lines.append("")
    lines += paragraph(f"By the unit of the cell's own name, or failing that of the net it drives, {unnamed} of "
                       f"the {len(rows)} logic gates have none and count as other, because synthesis names only "
                       "registers and hand-placed cells. The same table by that rule:")
    by_name = defaultdict(list)
    for row in rows:
        by_name[row["cell"].unit].append(row)
    name_rows = [unit_row(unit, by_name[unit], budgets)
                 for unit in sorted(by_name, key=lambda name: (name == "other", natural(name)))]
    lines += table(name_rows, header, "l" + "r" * (len(header) - 1))
    lines.append("")
    notes = ["Inputs of the timed gates are driven by " + ", ".join(
        f"{reason} on {count}" for reason, count in context.inputs.most_common()) + "."]
    if skipped:
        notes.append("Not timed: " + ", ".join(f"{count} gates with {reason}" for reason, count in skipped.items())
                     + ".")
    if context.unrouted:
        notes.append(f"{len(context.unrouted)} nets without wiring in the DEF are taken at their half perimeter.")
    if notes:
        lines += paragraph(" ".join(notes))

    # Farthest
    lines += [f"Logic gates farthest from any spare", ""]
    farthest = sorted(rows, key=lambda row: (-row["distance_any"], natural(row["cell"].name)))[:args.farthest]
    far_rows = []
    for row in farthest:
        cell = row["cell"]
        far_rows.append([cell.name, cell.master, f"{cell.x:.1f}", f"{cell.y:.1f}", f"{row['distance_any']:.1f}",
                         row["nearest_any"].name, cell.region_unit])
    lines += table(far_rows, ["gate", "cell", "x", "y", "d", "nearest spare", "unit"], "lllrrrll")
    lines.append("")
    top = farthest[0]
    lines += paragraph(f"The farthest is {top['cell'].name} ({top['cell'].master}) at {top['cell'].x:.1f}, "
                       f"{top['cell'].y:.1f}, {top['distance_any']:.1f} um from {top['nearest_any'].name} at "
                       f"{top['nearest_any'].x:.1f}, {top['nearest_any'].y:.1f}.")
    lines += ["Model", ""]
    lines += MODEL.splitlines()
    return lines


def unit_row(unit, rows, budgets):
    timed = [row for row in rows if row["cost"] is not None]
    distances = sorted(row["distances"][row["kind"]][1] for row in timed)
    values = [unit, len(rows), len(timed),
              percent(sum(1 for row in timed if row["slew_ratio"] <= 1.0), len(timed)),
              percent(sum(1 for row in timed if row["cap_ok"]), len(timed))]
    values += [percent(sum(1 for row in timed if row["cost"] <= budget), len(timed)) for budget in budgets]
    values += [f"{median(distances):.0f}" if distances else "-", f"{distances[-1]:.0f}" if distances else "-"]
    return values


def write_csv(path, rows, budgets):
    columns = ["instance", "cell", "unit", "search_unit", "x_um", "y_um", "kind", "drive", "nearest_spare",
               "distance_um", "cost_ns", "slew_ratio", "within_slew", "within_cap"]
    columns += [f"within_{budget:g}ns" for budget in budgets]
    columns += ["nearest_any_spare", "distance_any_um"] + [f"distance_{kind}_um" for kind in KINDS]
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(columns)
        for row in rows:
            cell = row["cell"]
            values = [cell.name, cell.master, cell.unit, cell.region_unit, f"{cell.x:.2f}", f"{cell.y:.2f}",
                      row["kind"] or "", row["drive"] or ""]
            if row["cost"] is not None:
                spare, distance = row["distances"][row["kind"]]
                values += [spare.name, f"{distance:.1f}", f"{row['cost']:.4f}", f"{row['slew_ratio']:.3f}",
                           "yes" if row["slew_ratio"] <= 1.0 else "no", "yes" if row["cap_ok"] else "no"]
                values += ["yes" if row["cost"] <= budget else "no" for budget in budgets]
            else:
                values += [""] * (6 + len(budgets))
            values += [row["nearest_any"].name, f"{row['distance_any']:.1f}"]
            values += [f"{row['distances'][kind][1]:.1f}" for kind in KINDS]
            writer.writerow(values)


def main(argv=None):
    args = parse_arguments(argv)
    try:
        run(args)
    except InputError as error:
        sys.exit(f"spare_reach: error: {error}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"spare_reach: error: {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
