#!/usr/bin/env python3
# Scan-chain description

import argparse
import glob
import json
import os
import re
import sys
import time

from verilog_netlist import NetlistError, net_name, read_netlist

FORMAT_TITLE = "treehopper_sq scan-chain description"
FORMAT_VERSION = 1
TREE_PHASE = {"group0": 0, "group1": 1, "group2": 2, "group3": 3, "rp": 3}
TREE_ORDER = ("group0", "group1", "group2", "group3", "rp")
CHAIN_COUNT = 16
LIMIT = 20


def log(message):
    print("scan_description: %s" % message, flush=True)


def fail(message):
    log("FAIL %s" % message)
    sys.exit(1)


class TraceError(Exception):
    pass


def family(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def read_directions(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))
    if not paths:
        fail("no cell LEF in %s" % lef_dir)
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and words[1] == master:
                    master = pin = None
    return directions, paths


class Design:
    def __init__(self, ports, instances, aliases, directions):
        self.ports = ports
        self.instances = instances
        self.aliases = aliases
        self.drivers = {}
        unknown = set()
        for name, (master, pins) in instances.items():
            if master not in directions:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail("%s has no pin %s in the LEF" % (master, pin))
                if direction == "OUTPUT":
                    for net in nets:
                        self.drivers[net] = (name, pin)
        if unknown:
            fail("no LEF for %s" % ", ".join(sorted(unknown)))
        self.clock_tree = {}
        self.buffers = 0
        self.inverters = 0

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise TraceError("%s pin %s is not connected" % (name, pin))
        return nets[0]

    def source(self, net):
        """Step back from a net through buffers and inverters to the stage
        that drives it. Give the stage's kind and name and the inversions on
        the way."""
        inversion = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError("loop through %s" % net)
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if self.ports.get(net) == "input":
                return "port", net, inversion
            if net not in self.drivers:
                raise TraceError("net %s has no driver" % net)
            name, pin = self.drivers[net]
            kind = family(self.instances[name][0])
            if re.match(r"^(BUF|HB)", kind):
                self.buffers += 1
                net = self.pin_net(name, "A")
            elif re.match(r"^(INV|CKINV)", kind):
                self.inverters += 1
                inversion ^= 1
                net = self.pin_net(name, "A")
            elif kind.startswith("SDFH") and pin == "QN":
                return "flop", name, inversion
            elif kind.startswith("DLL") and pin == "Q":
                return "latch", name, inversion
            else:
                raise TraceError("net %s is driven by %s (%s) pin %s" % (net, name, kind, pin))

    def tree_of(self, name, gates):
        """Follow a clock pin up through buffers and clock gates to its group
        gate."""
        net = self.pin_net(name, "CLK")
        path = []
        tree = None
        while tree is None:
            if net in self.clock_tree:
                tree = self.clock_tree[net]
                break
            if net in path:
                raise TraceError("clock loop through %s" % net)
            path.append(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                raise TraceError("clock net %s of %s has no group gate" % (net, name))
            driver, _ = self.drivers[net]
            if driver in gates:
                tree = gates[driver]
                break
            kind = family(self.instances[driver][0])
            if kind.startswith("ICG"):
                net = self.pin_net(driver, "CLK")
            elif re.match(r"^(BUF|HB)", kind):
                net = self.pin_net(driver, "A")
            else:
                raise TraceError("clock net %s of %s is driven by %s (%s)" % (net, name, driver, kind))
        for step in path:
            self.clock_tree[step] = tree
        return tree


def find_gates(design):
    gates = {}
    for name, (master, _) in design.instances.items():
        if not family(master).startswith("ICG"):
            continue
        group = re.match(r"^u_test_ctrl\.g_group\[([0-3])\]\.", name)
        if group:
            gates[name] = "group" + group.group(1)
        elif name.startswith("u_test_ctrl.u_rp_gate."):
            gates[name] = "rp"
    if sorted(gates.values()) != sorted(TREE_ORDER):
        fail("found the group gates %s" % sorted(gates.values()))
    return gates


def trace_chains(design, gates):
    """Trace every chain back from its scan_out port, stage by stage, and
    give it in order from scan_in."""
    chains = []
    failures = []
    placed = {}
    for index in range(CHAIN_COUNT):
        scan_out = "scan_out[%d]" % index
        if design.ports.get(scan_out) != "output":
            failures.append("no output port %s" % scan_out)
            continue
        stages = []
        try:
            kind, name, inversion = design.source(scan_out)
            out_inversion = inversion
            while kind != "port":
                if name in placed:
                    raise TraceError("%s is on chain %d as well" % (name, placed[name]))
                placed[name] = index
                pin = "SI" if kind == "flop" else "D"
                previous_kind, previous, inversion = design.source(design.pin_net(name, pin))
                stages.append({"kind": kind, "name": name, "in_inversion": inversion,
                               "tree": design.tree_of(name, gates)})
                kind, name = previous_kind, previous
            scan_in = name
        except TraceError as error:
            failures.append("chain %d cannot be traced from %s: %s" % (index, scan_out, error))
            continue
        stages.reverse()

        # Parity of the bit that each stage holds, from scan_in on. A flop
        # drives the next stage from QN, and a latch passes its bit through.
        parity = 0
        for stage in stages:
            held = parity ^ stage["in_inversion"]
            stage["parity"] = held
            parity = held ^ 1 if stage["kind"] == "flop" else held
        flops = [s for s in stages if s["kind"] == "flop"]
        latches = []
        position = 0
        for stage in stages:
            if stage["kind"] == "flop":
                position += 1
            else:
                latches.append(dict(stage, before=position))
        trees = []
        for flop in flops:
            if not trees or trees[-1] != flop["tree"]:
                trees.append(flop["tree"])
        chains.append({"chain": index, "scan_in": scan_in, "scan_out": scan_out, "stages": stages,
                       "flops": flops, "latches": latches, "trees": trees,
                       "inversion": parity ^ out_inversion})

    # Every scan flop must sit on a chain
    loose = sorted(name for name, (master, _) in design.instances.items()
                   if family(master).startswith("SDFH") and name not in placed)
    if loose:
        failures.append("%d scan flops are on no chain, such as %s" % (len(loose), ", ".join(loose[:5])))
    return chains, failures


def compare(chains, reference, gates):
    """List every difference between the traced chains and the flow's own
    record of them."""
    differences = []
    expected = {c["chain"]: c for c in reference["chains"]}
    for tree, entry in reference["trees"].items():
        gate = [g for g, t in gates.items() if t == tree]
        if tree not in TREE_PHASE or entry["phase"] != TREE_PHASE[tree]:
            differences.append("tree %s phase %s, traced %s" % (tree, entry["phase"], TREE_PHASE.get(tree)))
        if gate != [entry["gate"]]:
            differences.append("tree %s gate %s, traced %s" % (tree, entry["gate"], gate))
        traced = sum(1 for c in chains for f in c["flops"] if f["tree"] == tree)
        if entry["flops"] != traced:
            differences.append("tree %s has %d flops, traced %d" % (tree, entry["flops"], traced))
    if sorted(expected) != [c["chain"] for c in chains]:
        differences.append("chains %s, traced %s" % (sorted(expected), [c["chain"] for c in chains]))
    for chain in chains:
        record = expected.get(chain["chain"])
        if record is None:
            continue
        label = "chain %d" % chain["chain"]
        for key in ("scan_in", "scan_out", "inversion", "trees"):
            if record[key] != chain[key]:
                differences.append("%s %s %s, traced %s" % (label, key, record[key], chain[key]))
        if record["length"] != len(chain["flops"]):
            differences.append("%s length %d, traced %d" % (label, record["length"], len(chain["flops"])))
        cells = record["cells"]
        for position in range(max(len(cells), len(chain["flops"]))):
            if position >= len(cells) or position >= len(chain["flops"]):
                differences.append("%s ends at position %d in one and not the other" % (label, position))
                break
            cell = cells[position]
            flop = chain["flops"][position]
            if cell["name"] != flop["name"]:
                differences.append("%s position %d is %s, traced %s" % (label, position, cell["name"], flop["name"]))
            elif cell["tree"] != flop["tree"]:
                differences.append("%s %s tree %s, traced %s" % (label, flop["name"], cell["tree"], flop["tree"]))
            elif cell["parity"] != flop["parity"]:
                differences.append("%s %s parity %d, traced %d" % (label, flop["name"], cell["parity"], flop["parity"]))
        listed = [(l["name"], l["before"], l["clock_tree"]) for l in record["lockup_latches"]]
        traced = [(l["name"], l["before"], l["tree"]) for l in chain["latches"]]
        if listed != traced:
            differences.append("%s lockup latches %s, traced %s" % (label, listed, traced))
    return differences


def write_description(path, chains, gates):
    lines = []
    add = lines.append
    add(FORMAT_TITLE)
    add("version %d" % FORMAT_VERSION)
    add("# tree NAME phase EDGE gate CELL flops COUNT")
    add("# chain INDEX SCAN_IN SCAN_OUT length FLOPS latches LATCHES inversion PARITY trees TREE,...")
    add("# flop POSITION TREE PARITY NAME")
    add("# latch POSITION TREE PARITY NAME, where POSITION is the flop that it feeds")
    add("design treehopper_sq")
    add("scan_enable scan_en 1")
    add("test_mode test_mode 1")
    add("test_clock test_clk rise")
    add("shift_phases 4")
    counts = {tree: 0 for tree in TREE_ORDER}
    for chain in chains:
        for flop in chain["flops"]:
            counts[flop["tree"]] += 1
    for tree in TREE_ORDER:
        gate = [g for g, t in gates.items() if t == tree][0]
        add("tree %s phase %d gate %s flops %d" % (tree, TREE_PHASE[tree], gate, counts[tree]))
    add("chains %d flops %d latches %d" % (len(chains), sum(len(c["flops"]) for c in chains),
                                            sum(len(c["latches"]) for c in chains)))
    for chain in chains:
        add("")
        add("chain %d %s %s length %d latches %d inversion %d trees %s" % (
            chain["chain"], chain["scan_in"], chain["scan_out"], len(chain["flops"]), len(chain["latches"]),
            chain["inversion"], ",".join(chain["trees"])))
        position = 0
        for stage in chain["stages"]:
            add("%s %d %s %d %s" % (stage["kind"], position, stage["tree"], stage["parity"], stage["name"]))
            if stage["kind"] == "flop":
                position += 1
        add("end %d" % chain["chain"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their description")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's record of the chains that it stitched (JSON)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="treehopper_sq")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()
    started = time.time()

    # Read the pin directions and the netlist
    directions, lefs = read_directions(args.lef_dir)
    log("pin directions of %d cells from %d LEF files in %s" % (len(directions), len(lefs), args.lef_dir))
    try:
        ports, instances, aliases = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        fail(str(error))
    log("%d instances, %d port bits and %d assignments in %s" % (len(instances), len(ports), len(aliases), args.netlist))
    design = Design(ports, instances, aliases, directions)
    gates = find_gates(design)

    # Trace the chains
    chains, failures = trace_chains(design, gates)
    for chain in chains:
        log("chain %d %s to %s, %d flops, %d lockup latches, inversion %d, trees %s" % (
            chain["chain"], chain["scan_in"], chain["scan_out"], len(chain["flops"]), len(chain["latches"]),
            chain["inversion"], " -> ".join(chain["trees"])))
    log("scan paths traced through %d buffers and %d inverters" % (design.buffers, design.inverters))
    if failures:
        for failure in failures[:LIMIT]:
            log("FAIL %s" % failure)
        return 1

    # Compare with the flow's record
    with open(args.chains) as handle:
        reference = json.load(handle)
    differences = compare(chains, reference, gates)
    if differences:
        for difference in differences[:LIMIT]:
            log("FAIL %s" % difference)
        log("FAIL %d differences from %s" % (len(differences), args.chains))
        return 1
    log("order, trees, lockup latches and parities agree with %s" % args.chains)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    write_description(args.output, chains, gates)
    log("wrote %s in %.1f s" % (args.output, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
