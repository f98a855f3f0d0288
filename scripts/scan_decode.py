#!/usr/bin/env python3
# Scan phase decode

import argparse
import glob
import gzip
import os
import re
import sys
import time

from verilog_netlist import NetlistError, net_name, read_netlist

TITLE = "treehopper_sq scan-chain description"
LIMIT = 20
CONE_LIMIT = 2000


def log(message):
    print("scan_decode: %s" % message, flush=True)


class CheckError(Exception):
    pass


def parse_expression(text):
    """Parse a Liberty Boolean expression. Inversion binds first, then XOR,
    then AND, then OR, and adjacent operands are ANDed."""
    tokens = re.findall(r"\w+|[!'*&+|^()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = any_or()
            if take() != ")":
                raise CheckError("unbalanced expression '%s'" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"^\w+$", token):
            node = ("var", token)
        else:
            raise CheckError("unread expression '%s'" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def any_xor():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def any_and():
        node = any_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, any_xor())

    def any_or():
        node = any_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, any_and())
        return node

    node = any_or()
    if peek() is not None:
        raise CheckError("unread expression '%s'" % text)
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    """Evaluate an expression on 0, 1 or None (unknown)."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.state_functions = {}
        self.sequential = None
        self.gating = None
        self.gate_pins = {}
        self.statetable = None
        self.unread = []


def read_cell(name, block):
    """Read the pins, functions and state of one Liberty cell."""
    cell = Cell(name)
    pattern = re.compile(
        r"\b(pin|bus|pg_pin|ff|latch|statetable|test_cell)\s*\(([^)]*)\)"
        r"|\b(direction|function|state_function|clock|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin"
        r"|clock_gate_out_pin|clocked_on|next_state|data_in|enable|clear|preset|clock_gating_integrated_cell|table)"
        r"\s*:\s*(\"[^\"]*\"|[^;]*);")
    group = ("cell", name)
    for match in pattern.finditer(block):
        if match.group(1):
            kind = match.group(1)
            names = [n.strip().strip('"') for n in match.group(2).split(",")]
            group = (kind, names[0])
            if kind in ("ff", "latch"):
                cell.sequential = {"kind": kind, "state": names[0], "inverse": names[1] if len(names) > 1 else None}
            elif kind == "statetable":
                cell.statetable = {"inputs": match.group(2).split(",")[0].strip().strip('"').split(),
                                   "outputs": match.group(2).split(",")[1].strip().strip('"').split(), "rows": []}
            elif kind == "test_cell":
                cell.unread.append("test_cell")
            continue
        key, value = match.group(3), match.group(4).strip()
        text = value.strip('"')
        kind, owner = group
        if key == "clock_gating_integrated_cell" and kind == "cell":
            cell.gating = text
        elif kind in ("pin", "bus"):
            if key == "direction":
                if text in ("input", "output", "inout"):
                    cell.pins[owner] = text
            elif key == "function":
                cell.functions[owner] = parse_expression(text)
            elif key == "state_function":
                cell.state_functions[owner] = parse_expression(text)
            elif key == "clock" and text == "true":
                cell.clock_pins.add(owner)
            elif key.startswith("clock_gate_") and text == "true":
                cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = owner
        elif kind in ("ff", "latch"):
            if key in ("clear", "preset"):
                cell.unread.append(key)
            elif key in ("clocked_on", "next_state", "data_in", "enable"):
                cell.sequential[key] = parse_expression(text)
        elif kind == "statetable" and key == "table":
            for row in text.replace("\\", " ").split(","):
                fields = [part.split() for part in row.split(":")]
                if len(fields) != 3:
                    raise CheckError("unread statetable row '%s' of %s" % (row.strip(), name))
                cell.statetable["rows"].append(fields)
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end])
    return cells


class Design:
    def __init__(self, ports, instances, aliases, cells):
        self.ports = ports
        self.instances = instances
        self.aliases = aliases
        self.cells = cells
        self.drivers = {}
        self.doubles = set()
        for name, (master, pins) in instances.items():
            cell = cells[master]
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise CheckError("%s (%s) has no pin %s in the Liberty" % (name, master, pin))
                if direction == "output":
                    for net in nets:
                        if net in self.drivers:
                            self.doubles.add(net)
                        self.drivers[net] = (name, pin)
        self.clock_memo = {}

    def cell_of(self, name):
        return self.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise CheckError("%s pin %s is not connected" % (name, pin))
        return nets[0]

    def source(self, net):
        """Name what drives a net: an input port, a combinational output, the
        state of a flop or latch, a clock gate or something unread."""
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise CheckError("assignment loop through %s" % net)
            seen.add(net)
            net = self.aliases[net]
        if self.ports.get(net) == "input":
            return ("port", net, None)
        if net in self.doubles:
            raise CheckError("net %s has more than one driver" % net)
        if net not in self.drivers:
            raise CheckError("net %s has no driver" % net)
        name, pin = self.drivers[net]
        cell = self.cell_of(name)
        if pin in cell.functions:
            used = variables(cell.functions[pin])
            if used <= set(cell.pins):
                return ("logic", name, pin)
            state = cell.sequential and {cell.sequential["state"], cell.sequential["inverse"]}
            if state and used <= state:
                return ("state", name, pin)
        if pin in cell.state_functions:
            return ("gate", name, pin)
        return ("unread", name, pin)

    def cone(self, net):
        """Walk the combinational cone of a net and give its leaves."""
        leaves = {}
        done = set()
        active = set()
        cells = [0]

        def walk(net, path):
            kind, name, pin = self.source(net)
            if kind != "logic":
                leaves[(kind, name, pin)] = path
                return
            if name in done:
                return
            if name in active:
                raise CheckError("combinational loop through %s" % name)
            cells[0] += 1
            if cells[0] > CONE_LIMIT:
                raise CheckError("cone of %s has more than %d cells" % (path[0], CONE_LIMIT))
            active.add(name)
            for used in sorted(variables(self.cell_of(name).functions[pin])):
                walk(self.pin_net(name, used), path + [name])
            active.discard(name)
            done.add(name)

        walk(net, [net])
        return leaves, cells[0]

    def value(self, net, leaf_value, memo):
        """Evaluate a net from the values of its cone's leaves."""
        if net in memo:
            return memo[net]
        kind, name, pin = self.source(net)
        if kind == "logic":
            function = self.cell_of(name).functions[pin]
            inputs = {used: self.value(self.pin_net(name, used), leaf_value, memo) for used in variables(function)}
            result = evaluate(function, inputs)
        else:
            result = leaf_value((kind, name, pin))
        memo[net] = result
        return result


def describe_leaf(design, leaf):
    kind, name, pin = leaf
    if kind == "port":
        return "port %s" % name
    return "%s pin %s (%s)" % (name, pin, design.instances[name][0])


def latched_enable(design, gate, enable, test):
    """Value that a gate's latch holds while its clock is low, from the
    cell's statetable, with None for an unknown input."""
    cell = design.cell_of(gate)
    table = cell.statetable
    pins = {cell.gate_pins["clock"]: 0, cell.gate_pins["enable"]: enable, cell.gate_pins["test"]: test}
    results = set()
    choices = [[0, 1] if pins[p] is None else [pins[p]] for p in table["inputs"]]

    def expand(index, chosen):
        if index == len(choices):
            for inputs, _, output in table["rows"]:
                if all(level == "-" or level == "LH"[value] for level, value in zip(inputs, chosen)):
                    results.add(output[0])
                    return
            raise CheckError("no statetable row of %s for %s" % (cell.name, chosen))
        for value in choices[index]:
            expand(index + 1, chosen + [value])

    expand(0, [])
    if results == {"H"}:
        return 1
    if results == {"L"}:
        return 0
    if results <= {"H", "L"}:
        return None
    raise CheckError("statetable of %s gives %s with its clock low" % (cell.name, sorted(results)))


def check_gate_cell(cell):
    """Check from the Liberty that a gate latches its enable while the clock
    is low and passes the clock while the latch holds 1."""
    for role in ("clock", "enable", "test", "out"):
        if role not in cell.gate_pins:
            raise CheckError("%s has no clock-gate %s pin in the Liberty" % (cell.name, role))
    table = cell.statetable
    if not table or len(table["outputs"]) != 1:
        raise CheckError("%s has no statetable with one state" % cell.name)
    clock = table["inputs"].index(cell.gate_pins["clock"])
    for inputs, _, output in table["rows"]:
        if inputs[clock] == "H" and output != ["N"]:
            raise CheckError("%s changes its latch with the clock high" % cell.name)
    function = cell.state_functions.get(cell.gate_pins["out"])
    if function is None:
        raise CheckError("%s has no state function for %s" % (cell.name, cell.gate_pins["out"]))
    state = table["outputs"][0]
    passes = [evaluate(function, {cell.gate_pins["clock"]: c, state: s}) for c in (0, 1) for s in (0, 1)]
    if passes != [0, 0, 0, 1]:
        raise CheckError("%s does not give clock AND latch, %s" % (cell.name, passes))


def clock_follows(design, net, levels, clock, name):
    """Check that a clock net follows the test clock in test mode, with
    every other port but the levels given unknown."""
    leaves, _ = design.cone(net)
    for leaf in leaves:
        if leaf[0] != "port":
            return False
    follows = []
    for level in (0, 1):
        values = dict(levels, **{clock: level})
        follows.append(design.value(net, lambda leaf: values.get(leaf[1]), {}))
    if follows != [0, 1]:
        raise CheckError("clock of %s is %s for the test clock at 0 and 1" % (name, follows))
    return True


def read_description(path):
    """Read the scan-chain description, rejecting every line that its format
    does not define."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != TITLE:
        raise CheckError("%s does not begin with '%s'" % (path, TITLE))
    if len(lines) < 2 or lines[1] != "version 1":
        raise CheckError("%s is not version 1" % path)
    header = {}
    trees = {}
    stages = []
    chain = None
    patterns = {
        "design": r"^design (\S+)$",
        "scan_enable": r"^scan_enable (\S+) ([01])$",
        "test_mode": r"^test_mode (\S+) ([01])$",
        "test_clock": r"^test_clock (\S+) (rise|fall)$",
        "shift_phases": r"^shift_phases (\d+)$",
        "tree": r"^tree (\S+) phase (\d+) gate (\S+) flops (\d+)$",
        "chains": r"^chains (\d+) flops (\d+) latches (\d+)$",
        "chain": r"^chain (\d+) (\S+) (\S+) length (\d+) latches (\d+) inversion ([01]) trees (\S+)$",
        "flop": r"^flop (\d+) (\S+) ([01]) (\S+)$",
        "latch": r"^latch (\d+) (\S+) ([01]) (\S+)$",
        "end": r"^end (\d+)$",
    }
    for number, line in enumerate(lines[2:], 3):
        if not line or line.startswith("#"):
            continue
        key = line.split(" ", 1)[0]
        match = re.match(patterns[key], line) if key in patterns else None
        if not match:
            raise CheckError("unread line %d of %s: '%s'" % (number, path, line[:80]))
        fields = match.groups()
        if key in ("flop", "latch", "end") and chain is None:
            raise CheckError("line %d of %s is outside a chain" % (number, path))
        if key == "tree":
            trees[fields[0]] = {"phase": int(fields[1]), "gate": fields[2], "flops": int(fields[3])}
        elif key == "chain":
            if chain is not None:
                raise CheckError("chain %s opens inside chain %s, line %d" % (fields[0], chain, number))
            chain = int(fields[0])
        elif key == "end":
            if int(fields[0]) != chain:
                raise CheckError("end %s closes chain %s, line %d" % (fields[0], chain, number))
            chain = None
        elif key in ("flop", "latch"):
            stages.append({"kind": key, "chain": chain, "tree": fields[1], "name": fields[3]})
        else:
            header[key] = fields
    if chain is not None:
        raise CheckError("chain %d of %s has no end" % (chain, path))
    for key in ("design", "scan_enable", "test_mode", "test_clock", "shift_phases", "chains"):
        if key not in header:
            raise CheckError("%s has no %s record" % (path, key))
    if not trees:
        raise CheckError("%s has no tree record" % path)
    return header, trees, stages


def main():
    parser = argparse.ArgumentParser(description="Trace the shift phase decode of the group clock gates")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True, help="the scan-chain description of the netlist")
    parser.add_argument("--top", default="treehopper_sq")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    started = time.time()
    sys.setrecursionlimit(20000)
    try:
        return run(args, started)
    except (CheckError, NetlistError, OSError) as error:
        log("FAIL %s" % error)
        return 1


def run(args, started):
    # Read the description
    header, trees, stages = read_description(args.description)
    log("%d trees and %d stages in %s" % (len(trees), len(stages), args.description))
    scan_enable, scan_level = header["scan_enable"][0], int(header["scan_enable"][1])
    test_mode, test_level = header["test_mode"][0], int(header["test_mode"][1])
    test_clock, test_edge = header["test_clock"]
    if test_edge != "rise":
        raise CheckError("test clock edge %s, the check counts rising edges" % test_edge)
    if header["design"][0] != args.top:
        raise CheckError("description of %s, netlist top %s" % (header["design"][0], args.top))

    # Read the netlist
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    log("%d instances, %d port bits and %d assignments in %s (%.1f s)" % (
        len(instances), len(ports), len(aliases), args.netlist, time.time() - started))
    for port in (scan_enable, test_mode, test_clock):
        if ports.get(port) != "input":
            raise CheckError("no input port %s in %s" % (port, args.netlist))

    # Read the cells from the kit's Liberty
    masters = {master for master, _ in instances.values()}
    paths = sorted(path for path in glob.glob(os.path.join(args.liberty_dir, "asap7sc7p5t_*_TT_*.lib*"))
                   if re.search(r"_(RVT|LVT|SLVT)_TT_", os.path.basename(path)))
    paths += sorted(glob.glob(os.path.join(args.liberty_dir, "fakeregfile_*.lib")))
    if not paths:
        raise CheckError("no Liberty in %s" % args.liberty_dir)
    cells = read_liberty(paths, masters)
    missing = sorted(masters - set(cells))
    if missing:
        raise CheckError("no Liberty cell for %s" % ", ".join(missing[:LIMIT]))
    functions = sum(len(cell.functions) for cell in cells.values())
    log("%d cells with %d pin functions read from %d Liberty files in %s (%.1f s)" % (
        len(cells), functions, len(paths), args.liberty_dir, time.time() - started))
    design = Design(ports, instances, aliases, cells)

    # Find the group gates, the clock gates fed by the test clock through logic alone
    levels = {scan_enable: scan_level, test_mode: test_level}
    gates = sorted(name for name, (master, _) in instances.items() if cells[master].gating)
    for master in sorted({instances[name][0] for name in gates}):
        check_gate_cell(cells[master])
        if not cells[master].gating.startswith("latch_posedge"):
            raise CheckError("%s is a %s clock gate" % (master, cells[master].gating))
    roots = []
    for gate in gates:
        clock_pin = design.cell_of(gate).gate_pins["clock"]
        if clock_follows(design, design.pin_net(gate, clock_pin), levels, test_clock, gate):
            roots.append(gate)
    log("%d clock gates, %d of them fed by %s through logic alone: %s" % (
        len(gates), len(roots), test_clock, ", ".join(roots)))
    if not roots:
        raise CheckError("no clock gate is fed by %s" % test_clock)

    # Trace the enable cones of the group gates
    allowed = {("port", scan_enable, None), ("port", test_mode, None)}
    counter = set()
    bad = []
    for gate in roots:
        cell = design.cell_of(gate)
        for role in ("enable", "test"):
            pin = cell.gate_pins[role]
            leaves, size = design.cone(design.pin_net(gate, pin))
            log("%s pin %s: %d cells, inputs %s" % (gate, pin, size,
                ", ".join(sorted(describe_leaf(design, leaf) for leaf in leaves)) or "none"))
            for leaf, path in leaves.items():
                if leaf in allowed:
                    continue
                kind, name, _ = leaf
                if kind == "state" and design.cell_of(name).sequential["kind"] == "ff":
                    counter.add(name)
                else:
                    bad.append("%s pin %s depends on %s through %s" % (
                        gate, pin, describe_leaf(design, leaf), " <- ".join(path)))
    if bad:
        for line in bad[:LIMIT]:
            log("FAIL %s, which is neither the phase counter nor %s or %s" % (line, scan_enable, test_mode))
        return 1
    counter = sorted(counter)
    if len(counter) != 2:
        raise CheckError("the group gate enables read %d flops (%s), not the two of the phase counter" % (
            len(counter), ", ".join(counter)))
    log("phase counter flops %s" % ", ".join(counter))

    # Check the counter: raw test clock, next state from itself and the test ports
    for flop in counter:
        cell = design.cell_of(flop)
        if cell.unread:
            raise CheckError("%s (%s) has %s, which the check does not read" % (flop, cell.name, ", ".join(cell.unread)))
        clock_pins = sorted(variables(cell.sequential["clocked_on"]))
        if len(clock_pins) != 1 or [evaluate(cell.sequential["clocked_on"], {clock_pins[0]: v}) for v in (0, 1)] != [0, 1]:
            raise CheckError("%s (%s) is not clocked on a rising edge" % (flop, cell.name))
        clock_net = design.pin_net(flop, clock_pins[0])
        leaves, size = design.cone(clock_net)
        if set(leaves) != {("port", test_clock, None)} or not clock_follows(design, clock_net, levels, test_clock, flop):
            raise CheckError("%s is not clocked by %s alone" % (flop, test_clock))
        log("%s clocked by %s through %d cells" % (flop, test_clock, size))
        for pin in sorted(variables(cell.sequential["next_state"])):
            leaves, size = design.cone(design.pin_net(flop, pin))
            for leaf in leaves:
                if leaf not in allowed and not (leaf[0] == "state" and leaf[1] in counter):
                    raise CheckError("next state of %s depends on %s" % (flop, describe_leaf(design, leaf)))
            log("%s pin %s: %d cells, inputs %s" % (flop, pin, size,
                ", ".join(sorted(describe_leaf(design, leaf) for leaf in leaves))))

    def leaf_function(state, port_values):
        def leaf_value(leaf):
            kind, name, pin = leaf
            if kind == "port":
                return port_values[name]
            cell = design.cell_of(name)
            held = state[counter.index(name)]
            values = {cell.sequential["state"]: held}
            if cell.sequential["inverse"]:
                values[cell.sequential["inverse"]] = 1 - held
            return evaluate(cell.functions[pin], values)
        return leaf_value

    def next_state(state, port_values):
        memo = {}
        leaf_value = leaf_function(state, port_values)
        result = []
        for flop in counter:
            cell = design.cell_of(flop)
            inputs = {pin: design.value(design.pin_net(flop, pin), leaf_value, memo)
                      for pin in variables(cell.sequential["next_state"])}
            result.append(evaluate(cell.sequential["next_state"], inputs))
        return tuple(result)

    def opens(gate, state, port_values):
        memo = {}
        leaf_value = leaf_function(state, port_values)
        cell = design.cell_of(gate)
        enable = design.value(design.pin_net(gate, cell.gate_pins["enable"]), leaf_value, memo)
        test = design.value(design.pin_net(gate, cell.gate_pins["test"]), leaf_value, memo)
        return latched_enable(design, gate, enable, test)

    states = [(a, b) for a in (0, 1) for b in (0, 1)]
    shift = {scan_enable: scan_level, test_mode: test_level}
    others = [{scan_enable: 1 - scan_level, test_mode: test_level},
              {scan_enable: 1 - scan_level, test_mode: 1 - test_level},
              {scan_enable: scan_level, test_mode: 1 - test_level}]

    # Clear the counter with scan_en or test_mode off
    cleared = {next_state(state, values) for state in states for values in others}
    if len(cleared) != 1:
        raise CheckError("an edge outside shift leaves the counter in %s, not one state" % sorted(cleared))
    sequence = [cleared.pop()]
    log("an edge with %s or %s off clears the counter to state %s, as the Liberty state of each flop" % (
        scan_enable, test_mode, sequence[0]))

    # Step the counter through shift edges
    for _ in range(4):
        sequence.append(next_state(sequence[-1], shift))
    log("shift edges 0 to 4 see the counter in %s" % ", ".join(str(s) for s in sequence))
    if None in [bit for state in sequence for bit in state]:
        raise CheckError("the counter takes an unknown state in shift")
    period = int(header["shift_phases"][0])
    if len(set(sequence[:4])) != 4 or sequence[4] != sequence[0] or period != 4:
        raise CheckError("the counter does not repeat every 4 shift edges (description shift_phases %d)" % period)

    # Evaluate each group gate on the four shift edges, and in capture and operation
    failures = []
    phase = {}
    for gate in roots:
        edges = []
        for edge in range(4):
            result = opens(gate, sequence[edge], shift)
            if result is None:
                failures.append("%s is unknown on shift edge %d" % (gate, edge))
            elif result:
                edges.append(edge)
        if len(edges) != 1:
            failures.append("%s opens on %d of the 4 shift edges (%s)" % (
                gate, len(edges), ",".join(str(e) for e in edges) or "none"))
        else:
            phase[gate] = edges[0]
        for values in others:
            closed = [state for state in states if opens(gate, state, values) != 1]
            if closed:
                failures.append("%s is not open with %s %d and %s %d, counter %s" % (
                    gate, scan_enable, values[scan_enable], test_mode, values[test_mode], closed))

    # Every shift edge must open a group
    unopened = sorted(set(range(4)) - set(phase.values()))
    if unopened:
        failures.append("shift edge %s opens no group gate alone" % ",".join(str(e) for e in unopened))

    # Trace every flop and latch clock up to its group gate
    memo = {}

    def root_of(net, owner):
        path = []
        inversion = 0
        while True:
            if net in memo:
                gate, more = memo[net]
                inversion ^= more
                break
            path.append((net, inversion))
            kind, name, pin = design.source(net)
            if kind == "gate":
                if name in roots:
                    gate = name
                    break
                cell = design.cell_of(name)
                test_net = design.pin_net(name, cell.gate_pins["test"])
                design.cone(test_net)
                test = design.value(test_net, lambda leaf: shift.get(leaf[1]) if leaf[0] == "port" else None, {})
                if latched_enable(design, name, None, test) != 1:
                    raise CheckError("clock gate %s above %s is not held open in shift" % (name, owner))
                net = design.pin_net(name, cell.gate_pins["clock"])
                continue
            if kind != "logic":
                raise CheckError("clock of %s reaches %s without a group gate" % (owner, describe_leaf(design, (kind, name, pin))))
            function = design.cell_of(name).functions[pin]
            used = sorted(variables(function))
            if len(used) != 1:
                raise CheckError("clock of %s passes %s (%s)" % (owner, name, design.instances[name][0]))
            response = [evaluate(function, {used[0]: v}) for v in (0, 1)]
            if response == [1, 0]:
                inversion ^= 1
            elif response != [0, 1]:
                raise CheckError("clock of %s is stuck at %s" % (owner, name))
            net = design.pin_net(name, used[0])
        for step, before in path:
            memo[step] = (gate, inversion ^ before)
        return gate, inversion

    traced = {}
    behind = {gate: 0 for gate in roots}
    for name, (master, _) in instances.items():
        cell = cells[master]
        if not cell.sequential or name in counter:
            continue
        clocking = cell.sequential.get("clocked_on") or cell.sequential.get("enable")
        pins = sorted(variables(clocking)) if clocking else []
        if len(pins) != 1:
            raise CheckError("%s (%s) has no single clock pin" % (name, master))
        try:
            gate, inversion = root_of(design.pin_net(name, pins[0]), name)
        except CheckError as error:
            failures.append(str(error))
            continue

        # Count a falling-edge flop as an inverted clock
        if cell.sequential["kind"] == "ff" and [evaluate(clocking, {pins[0]: v}) for v in (0, 1)] == [1, 0]:
            inversion ^= 1
        if inversion:
            failures.append("clock of %s is inverted below %s" % (name, gate))
        traced[name] = gate
        behind[gate] += 1
    log("%d flops and latches traced to their group gates through %d clock nets" % (len(traced), len(memo)))

    # Compare with the description
    counts = {tree: 0 for tree in trees}
    for stage in stages:
        if stage["tree"] not in trees:
            failures.append("chain %d %s %s is on tree %s, which has no tree record" % (
                stage["chain"], stage["kind"], stage["name"], stage["tree"]))
            continue
        gate = trees[stage["tree"]]["gate"]
        found = traced.get(stage["name"])
        if found is None:
            failures.append("chain %d %s %s is not a traced flop or latch of the netlist" % (
                stage["chain"], stage["kind"], stage["name"]))
        elif found != gate:
            failures.append("chain %d %s %s is on tree %s (%s), traced behind %s" % (
                stage["chain"], stage["kind"], stage["name"], stage["tree"], gate, found))
        if stage["kind"] == "flop":
            counts[stage["tree"]] += 1
    described = {s["name"] for s in stages}
    loose = sorted(name for name in traced if name not in described)
    if loose:
        failures.append("%d flops and latches of the netlist are not in the description, such as %s" % (
            len(loose), ", ".join(loose[:5])))
    named = {entry["gate"] for entry in trees.values()}
    for gate in roots:
        if gate not in named:
            failures.append("group gate %s is the gate of no tree in the description" % gate)

    log("tree    gate                                  edge  stated  flops  latches  traced  result")
    for tree, entry in trees.items():
        gate = entry["gate"]
        differences = []
        if gate not in roots:
            differences.append("not a group gate")
        elif gate not in phase:
            differences.append("no single edge")
        elif phase[gate] != entry["phase"]:
            differences.append("opens on edge %d, description edge %d" % (phase[gate], entry["phase"]))
        if counts[tree] != entry["flops"]:
            differences.append("%d flop records, tree record %d" % (counts[tree], entry["flops"]))
        latches = sum(1 for s in stages if s["tree"] == tree and s["kind"] == "latch")
        if behind.get(gate, 0) != counts[tree] + latches:
            differences.append("%d cells behind the gate, %d described" % (behind.get(gate, 0), counts[tree] + latches))
        log("%-7s %-37s %4s  %6d  %5d  %7d  %6d  %s" % (
            tree, gate, phase.get(gate, "-"), entry["phase"], counts[tree], latches, behind.get(gate, 0),
            "; ".join(differences) or "agrees"))
        for difference in differences:
            failures.append("tree %s gate %s: %s" % (tree, gate, difference))

    if failures:
        for failure in failures[:LIMIT]:
            log("FAIL %s" % failure)
        log("FAIL %d disagreements in %.1f s" % (len(failures), time.time() - started))
        return 1
    log("PASS, %d group gates open on one shift edge each as the description states, %d flops and latches "
        "behind them, in %.1f s" % (len(roots), len(traced), time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
