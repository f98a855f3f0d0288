#!/usr/bin/env python3
# Scan chain report

import argparse
import glob
import json
import os
import re
import sys

CHAIN_COUNT = 16
SPREAD_LIMIT_PCT = 2.0
EDGE_LIMIT_PCT = 26.0
EDGE_REQUIREMENT_PCT = 27.0
SLVT_LIMIT_PCT = 32.0

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNC_FIRST_STAGE = re.compile(r"_sync\.meta\b")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and len(words) > 1 and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and len(words) > 1 and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not outputs:
        raise InputError("no cells in the LEF files")
    return outputs


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise InputError("DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise InputError("%s is not a DEF file" % path)
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError("unreadable component: %s" % " ".join(words[:6]))
        components[plain(words[1])] = words[2]
    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise InputError("unreadable net: %s" % " ".join(words[:6]))
        pins = []
        body = statement.split("+")[0]
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins.append((plain(owner), plain(pin)))
        nets[plain(words[1])] = pins
    if not components or not nets:
        raise InputError("%s has no components or no nets" % path)
    return components, nets


class Netlist:
    def __init__(self, components, nets, outputs, gates):
        self.components = components
        self.gates = gates
        self.nets = nets
        self.outputs = outputs
        self.net_of = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net

    def master(self, inst):
        return self.components.get(inst, "")

    def is_output(self, owner, pin):
        if owner == "PIN":
            return False
        master = self.master(owner)
        if master not in self.outputs:
            raise InputError("cell %s of %s is not in the LEF files" % (master, owner))
        return pin in self.outputs[master]

    def driver(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                continue
            if self.is_output(owner, pin):
                return owner, pin
        return None

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, [])
                if owner == "PIN" or not self.is_output(owner, pin)]

    def scan_successor(self, net):
        """Scan endpoints reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads(current):
                master = self.master(owner)
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner, parity))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("latch", owner, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    inverts = 1 if INVERTER.match(master) else 0
                    output = self.net_of.get((owner, "Y"))
                    if output:
                        pending.append((output, parity ^ inverts))
        return found

    def clock_gate(self, net):
        """Group gate at the root of a clock net, through gates and buffers."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            owner, pin = driver
            master = self.master(owner)
            if GATE.match(master) and owner in self.gates:
                return owner
            if GATE.match(master):
                net = self.net_of.get((owner, "CLK"))
            elif BUFFER.match(master):
                net = self.net_of.get((owner, "A"))
            else:
                return None
            if net is None:
                return None
        return None


def load_chains(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("can't read %s: %s" % (path, error))
    try:
        trees = {name: (entry["gate"], int(entry["phase"])) for name, entry in data["trees"].items()}
        chains = []
        for chain in data["chains"]:
            cells = [(cell["name"], cell["tree"], int(cell["parity"])) for cell in chain["cells"]]
            latches = [(latch["name"], int(latch["before"]), latch["clock_tree"])
                       for latch in chain["lockup_latches"]]
            chains.append({
                "chain": int(chain["chain"]),
                "scan_in": chain["scan_in"],
                "scan_out": chain["scan_out"],
                "length": int(chain["length"]),
                "inversion": int(chain["inversion"]),
                "cells": cells,
                "latches": latches,
            })
    except (KeyError, TypeError, ValueError) as error:
        raise InputError("%s lacks or mistypes a field: %s" % (path, error))
    return trees, chains


def trace_chain(netlist, chain):
    """Follow one chain from its scan_in pin and list what it passes."""
    start = netlist.net_of.get(("PIN", chain["scan_in"]))
    if start is None:
        raise InputError("no net on %s" % chain["scan_in"])
    cells = []
    latches = []
    parity = 0
    net = start
    for _ in range(len(netlist.components) + 2):
        successors = netlist.scan_successor(net)
        if len(successors) != 1:
            where = cells[-1][0] if cells else chain["scan_in"]
            return cells, latches, "after %s the chain reaches %d scan endpoints" % (where, len(successors))
        kind, name, inverts = successors[0]
        parity ^= inverts
        if kind == "port":
            if name != chain["scan_out"]:
                return cells, latches, "ends on %s" % name
            return cells, latches, None
        if kind == "latch":
            latches.append((name, len(cells)))
            net = netlist.net_of.get((name, "Q"))
        else:
            cells.append((name, parity))
            parity ^= 1
            net = netlist.net_of.get((name, "QN"))
        if net is None:
            return cells, latches, "%s has no output net" % name
    return cells, latches, "the chain does not end"


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains against the layout")
    parser.add_argument("--chains", required=True, help="scan chain description (JSON)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("scan_report: FAIL %s" % message)

    try:
        lefs = args.lef
        if not lefs:
            flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
            lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
            lefs += sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/fakeregfile_*.lef")))
        print("scan_report: reading %d LEF files" % len(lefs))
        outputs = read_lef_outputs(lefs)
        print("scan_report: reading %s" % args.chains)
        trees, chains = load_chains(args.chains)
        print("scan_report: reading %s" % args.def_file)
        components, nets = read_def(args.def_file)
        gates = {plain(gate): tree for tree, (gate, phase) in trees.items()}
        netlist = Netlist(components, nets, outputs, gates)
        for gate in gates:
            if gate not in components:
                raise InputError("group gate %s is not in the DEF" % gate)
    except (InputError, OSError) as error:
        print("scan_report: FAIL input: %s" % error)
        return 1

    # Chain count and ports
    numbers = sorted(chain["chain"] for chain in chains)
    if numbers != list(range(CHAIN_COUNT)):
        fail("chains %s, expected 0 to %d" % (numbers, CHAIN_COUNT - 1))

    # Each chain as the layout connects it
    print("scan_report: tracing %d chains" % len(chains))
    described = set()
    for chain in chains:
        name = "chain %d" % chain["chain"]
        described.update(cell for cell, _, _ in chain["cells"])
        if chain["cells"] and SYNC_FIRST_STAGE.search(chain["cells"][-1][0]):
            fail("%s ends on the synchronizer first stage %s" % (name, chain["cells"][-1][0]))
        cells, latches, problem = trace_chain(netlist, chain)
        if problem:
            fail("%s: %s" % (name, problem))
            continue
        expected = [(cell, parity) for cell, _, parity in chain["cells"]]
        if cells != expected:
            index = next((i for i, (a, b) in enumerate(zip(cells, expected)) if a != b), min(len(cells), len(expected)))
            fail("%s: position %d is %s in the layout and %s in the description" % (
                name, index, cells[index] if index < len(cells) else "past the end",
                expected[index] if index < len(expected) else "past the end"))
        if chain["length"] != len(chain["cells"]):
            fail("%s: length %d but %d cells" % (name, chain["length"], len(chain["cells"])))
        if chain["inversion"] != len(cells) % 2:
            fail("%s: inversion %d, the layout gives %d" % (name, chain["inversion"], len(cells) % 2))
        if [(latch, before) for latch, before, _ in chain["latches"]] != latches:
            fail("%s: lockup latches %s in the layout, %s in the description" % (
                name, latches, [(latch, before) for latch, before, _ in chain["latches"]]))

        # Tree of each flop from its clock, and the direction of each crossing
        for position, (cell, tree, _) in enumerate(chain["cells"]):
            gate = netlist.clock_gate(netlist.net_of.get((cell, "CLK"), ""))
            if gate is None or netlist.gates[gate] != tree:
                fail("%s: %s is clocked from %s, described as %s" % (name, cell, gate, tree))
                break
            if position == 0:
                continue
            upstream = chain["cells"][position - 1][1]
            if upstream == tree:
                continue
            if trees[upstream][1] < trees[tree][1]:
                fail("%s: crossing at %s runs from %s to %s, which shifts later" % (name, cell, upstream, tree))
            latch = next((l for l in chain["latches"] if l[1] == position), None)
            if latch is None:
                fail("%s: crossing from %s to %s at %s has no lockup latch" % (name, upstream, tree, cell))
                continue
            clock = netlist.net_of.get((latch[0], "CLK"))
            if clock is None or clock != netlist.net_of.get((chain["cells"][position - 1][0], "CLK")):
                fail("%s: lockup latch %s is not on the clock of %s" % (name, latch[0], chain["cells"][position - 1][0]))

    # Every scan flop in exactly one chain
    scan_flops = {inst for inst, master in components.items() if SCAN_FLOP.match(master)}
    total = sum(len(chain["cells"]) for chain in chains)
    if total != len(described) or described != scan_flops:
        fail("%d scan flops in the DEF, %d in the chains (%d distinct)" % (len(scan_flops), total, len(described)))

    # Chain lengths
    lengths = [len(chain["cells"]) for chain in chains]
    if lengths:
        shortest = min(lengths)
        longest = max(lengths)
        spread = 100.0 * (longest - shortest) / max(shortest, 1)
        print("scan_report: chain lengths %d to %d, spread %.2f%% of the shortest (limit %.1f%%)" % (
            shortest, longest, spread, SPREAD_LIMIT_PCT))
        for chain in sorted(chains, key=lambda c: c["chain"]):
            order = []
            for _, tree, _ in chain["cells"]:
                if not order or order[-1] != tree:
                    order.append(tree)
            print("scan_report:   chain %2d  %5d flops  %s" % (chain["chain"], len(chain["cells"]), " -> ".join(order)))
        if spread > SPREAD_LIMIT_PCT:
            fail("chain length spread %.2f%% is over %.1f%%" % (spread, SPREAD_LIMIT_PCT))

    # Share of scan flops on each shift edge
    per_phase = {phase: 0 for phase in range(4)}
    for chain in chains:
        for _, tree, _ in chain["cells"]:
            per_phase[trees[tree][1]] += 1
    for phase in range(4):
        share = 100.0 * per_phase[phase] / max(total, 1)
        members = ", ".join(sorted(t for t, (_, p) in trees.items() if p == phase))
        print("scan_report: shift edge %d (%s) %d flops, %.2f%% (specification %.0f%%, requirement %.0f%%)" % (
            phase, members, per_phase[phase], share, EDGE_LIMIT_PCT, EDGE_REQUIREMENT_PCT))
        if share > EDGE_LIMIT_PCT:
            fail("shift edge %d clocks %.2f%% of scan flops, over %.0f%%" % (phase, share, EDGE_LIMIT_PCT))

    # Share of SLVT cells
    cells = [master for master in components.values()
             if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    print("scan_report: SLVT %d of %d cells, %.2f%% (limit %.0f%%; taps, fill and decap not counted)" % (
        slvt, len(cells), share, SLVT_LIMIT_PCT))
    if not cells:
        fail("no standard cells in the DEF")
    elif share > SLVT_LIMIT_PCT:
        fail("SLVT share %.2f%% is over %.0f%%" % (share, SLVT_LIMIT_PCT))

    if failures:
        print("scan_report: %d checks failed" % len(failures))
        return 1
    print("scan_report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
