#!/usr/bin/env python3
"""Find where the bank map ECO cuts into the routed netlist.

Bank bit 1 of map M234 is x1^y0^y1. M274 adds y2. In the flat netlist every
place that forms x1^y0^y1 (or its complement) from registers is found by
simulation. Each net first gets a signature over 512 random states of the
registers, macro outputs and input ports, which finds the candidates. Random
states rarely reach the top of a carry chain, so each candidate is then
checked exactly: the registers that the function reads take every one of
their 2^k states, and the rest stay random. The nets that pass are the
function's copies. The one copy whose driver takes no other copy as input is
where the function is first formed. That driver is a two-input XOR or XNOR,
so XOR-ing y2 into one of its inputs changes bank bit 1 and nothing else. The
script checks the driver's kind and lists every register that the copies
reach, and writes a Tcl list of edits for the ECO stage: the driver, its input
pin, and every net that carries y2 or its complement, so that the stage can
take the nearest.
"""

import argparse
import collections
import random
import re
import sys

WIDTH = 512

# Registers are inputs of the search; clock gates and macros too
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "RM_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}

# Fields of a merge operation (package nzara_pkg, merge_op_t), 44 bits a stream
OPERATION_BITS = 44
CELL_X = 32
CELL_Y = 38
STREAMS = 4


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(expression):
    # Liberty precedence: ! before * (or juxtaposition) before ^ before +
    tokens = re.findall(r"\w+|[!*+^()']", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            inner = either()
            take()
            text = "(%s)" % inner
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "MASK"
        else:
            text = "v['%s']" % token
        while peek() == "'":
            take()
            text = "(MASK ^ %s)" % text
        return text

    def both():
        text = primary()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            text = "(%s & %s)" % (text, primary())
        return text

    def exclusive():
        text = both()
        while peek() == "^":
            take()
            text = "(%s ^ %s)" % (text, both())
        return text

    def either():
        text = exclusive()
        while peek() == "+":
            take()
            text = "(%s | %s)" % (text, exclusive())
        return text

    return eval("lambda v, MASK: " + either())


def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        sys.exit("find_cuts: no cell read from %s" % path)
    return cells, drivers, loads


class Signatures:
    """Values of nets over WIDTH random states, or over every state of the
    registers in EXACT (a list of register names) with the rest random."""

    def __init__(self, cells, drivers, functions, seed, exact=()):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.random = random.Random(seed)
        self.width = 1 << len(exact) if exact else WIDTH
        self.mask = (1 << self.width) - 1
        self.value = {"1'b0": 0, "1'b1": self.mask}
        for index, name in enumerate(exact):
            net = "\\" + name
            self.check_register(net, name)
            self.value[net] = int("".join("1" if state >> index & 1 else "0"
                                          for state in reversed(range(self.width))), 2)

    def check_register(self, net, name):
        driver = self.drivers.get(net)
        if driver is None or not self.cells[driver[0]][0].startswith(SEQUENTIAL):
            sys.exit("find_cuts: no register drives %s" % name)

    def is_input(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return True
        master = self.cells[driver[0]][0]
        return master.startswith(SEQUENTIAL) or master not in self.functions

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if self.is_input(current):
                self.value[current] = self.random.getrandbits(self.width)
                stack.pop()
                continue
            name, _ = self.drivers[current]
            master, pins = self.cells[name]
            outputs = self.functions[master]
            missing = [n for p, n in pins.items() if p not in outputs and n not in self.value
                       and p not in ("VDD", "VSS")]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.value[n] for p, n in pins.items() if p not in outputs and p not in ("VDD", "VSS")}
            for pin, function in outputs.items():
                if pin in pins:
                    self.value[pins[pin]] = function(inputs, self.mask)
            stack.pop()
        return self.value[net]

    def register(self, name):
        net = "\\" + name
        self.check_register(net, name)
        return self.of(net)


def copies(signatures, target, nets=None):
    """Nets equal to the target (1) or to its complement (0)."""
    found = {}
    for net in (list(signatures.drivers) if nets is None else nets):
        value = signatures.of(net)
        if value == target:
            found[net] = 1
        elif value == signatures.mask ^ target:
            found[net] = 0
    return found


def registers_reached(cells, loads, nets):
    reached = collections.Counter()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith(SEQUENTIAL):
                if pin not in ("SCD", "SCE"):
                    reached[re.sub(r"\[.*", "", name.lstrip("\\")) + "." + pin] += 1
                continue
            for output in ("X", "Y"):
                if output in pins:
                    stack.append(pins[output])
    return reached


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat netlist of the start database")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--tcl", required=True, help="list of edits for the ECO stage")
    parser.add_argument("--report", required=True, help="what was found, for the record")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells, drivers, loads = read_netlist(args.netlist)
    signatures = Signatures(cells, drivers, functions, args.seed)

    # Bank bit 1 of M234, and the term that M274 adds, for each place that
    # computes a bank: the crossbar's four streams and the readout's beat.
    # Each is given by the registers that it reads and a function of their
    # values.
    targets = []
    for stream in range(STREAMS):
        names = ["u_serializer.stream_operation[%d]" % (OPERATION_BITS * stream + offset)
                 for offset in (CELL_X + 1, CELL_Y, CELL_Y + 1, CELL_Y + 2)]
        targets.append(("stream%d" % stream, names,
                        lambda v, mask: v[0] ^ v[1] ^ v[2],
                        lambda v, mask: v[3],
                        ("u_crossbar.g_queue", "u_crossbar.dropped")))

    # Readout: the beat whose cells are selected is beat + loaded, and its
    # cell_y is source_beat[8:4]
    names = ["u_readout.beat[%d]" % index for index in range(10)] + \
        ["u_readout.valid_seen", "u_readout.ready_seen", "u_readout.source_seen"]

    def source_beat(v, mask):
        loaded = ((mask ^ v[10]) | v[11]) & v[12]
        bits = []
        carry = loaded
        for value in v[:10]:
            bits.append(value ^ carry)
            carry = value & carry
        return bits

    targets.append(("readout", names,
                    lambda v, mask: source_beat(v, mask)[4] ^ source_beat(v, mask)[5],
                    lambda v, mask: source_beat(v, mask)[6],
                    ("u_readout.swath_data",)))

    report = open(args.report, "w")
    edits = []
    failed = False
    for name, names, function, extra, expected in targets:
        values = [signatures.register(register) for register in names]
        exact = Signatures(cells, drivers, functions, args.seed, exact=names)
        exact_values = [exact.register(register) for register in names]

        # Candidates by random states, kept only if equal in every state
        candidates = copies(signatures, function(values, signatures.mask))
        found = copies(exact, function(exact_values, exact.mask), candidates)
        source_candidates = copies(signatures, extra(values, signatures.mask))
        sources = copies(exact, extra(exact_values, exact.mask), source_candidates)
        print("%s: %d nets equal bank bit 1 in random states, %d in all %d states of its %d registers"
              % (name, len(candidates), len(found), exact.width, len(names)), file=report)
        print("  y2: %d nets in random states, %d in all states" % (len(source_candidates), len(sources)),
              file=report)

        roots = []
        for net in found:
            driver, _ = drivers[net]
            master, pins = cells[driver]
            if not any(pins[pin] in found for pin in pins if pin not in OUTPUT_PINS):
                roots.append(net)
        reached = registers_reached(cells, loads, found)
        print("  formed at %s" % ", ".join(roots), file=report)
        for register, count in sorted(reached.items()):
            print("  reaches %s (%d pins)" % (register, count), file=report)
        stray = [register for register in reached if not register.startswith(expected)]
        if len(roots) != 1:
            print("FAIL %s: bank bit 1 is formed at %d places" % (name, len(roots)), file=report)
            failed = True
            continue
        if stray:
            print("FAIL %s: bank bit 1 reaches %s" % (name, ", ".join(stray)), file=report)
            failed = True
        driver, _ = drivers[roots[0]]
        master, pins = cells[driver]
        if not re.match(r"sg13g2_x(n?)or2_\d+$", master):
            print("FAIL %s: bank bit 1 is formed by %s, not a two-input XOR" % (name, master), file=report)
            failed = True
            continue
        if not sources:
            print("FAIL %s: no net carries y2" % name, file=report)
            failed = True
            continue
        print("  formed by %s %s" % (master, driver), file=report)
        edits.append((name, driver, "A", pins["A"], sources))

    with open(args.tcl, "w") as tcl:
        print("# Written by eco/find_cuts.py from %s" % args.netlist, file=tcl)
        print("# name instance pin net {y2 net, 1 if true or 0 if complement}", file=tcl)
        print("set bank_map_edits {", file=tcl)
        for name, driver, pin, net, sources in edits:
            listed = " ".join("{%s %d}" % (tcl_word(source.lstrip("\\")), polarity)
                              for source, polarity in sorted(sources.items()))
            print("  {%s %s %s %s {%s}}" % (name, tcl_word(driver.lstrip("\\")), pin, tcl_word(net.lstrip("\\")),
                                            listed), file=tcl)
        print("}", file=tcl)
    report.close()
    print(open(args.report).read(), end="")
    if failed or len(edits) != len(targets):
        sys.exit("find_cuts: failed, see %s" % args.report)


if __name__ == "__main__":
    main()
