#!/usr/bin/env python3
# Hold-cell chains by class, stage and check

import argparse
import collections
import csv
import math
import re
import sys

sys.path.insert(0, sys.path[0])
import layout_def  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeregfile_")
TIE = re.compile(r"^TIE")
SCAN_PORTS = re.compile(r"^(scan_in(\[\d+\])?|scan_en)$")
CONE_LIMIT = 20000

SIGNOFF_CHECKS = [f"{mode}.{corner}" for mode in ("func", "capture", "shift") for corner in ("slow", "fast")]
FLOW_CHECKS = ["flow.slow", "flow.fast", "flow_twice.slow", "flow_twice.fast"]
CHECKS = SIGNOFF_CHECKS + FLOW_CHECKS
CLASSES = ["port", "scan port", "flop to SI", "register file", "logic"]
STAGES = ["cts", "route_global", "route", "eco"]
SKEW_CHECK = "shift.fast"
REASONS = ["sign-off mode", "flow SDC", "doubled flow SDC", "margin", "none"]


def fail(message):
    print(f"hold_cells: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--timing", action="append", required=True, help="SET.CORNER=CSV")
    parser.add_argument("--before-eco", action="append", required=True,
                        help="NAME=CSV of register pin slack on the routed stage")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


def split_pairs(pairs, option):
    result = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not path:
            fail(f"--{option} {pair} is not NAME=PATH")
        result[name] = path
    return result


# Read the rows of a CSV table after checking its header and row length
def read_rows(path, fields):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != fields:
            fail(f"{path}: header {header} is not {fields}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(fields):
                fail(f"{path}:{number}: unparsed line {row}")
            yield number, row


# Read a number that may be left empty
def read_number(path, number, text):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{number}: unparsed number {text!r}")


# Read the timing tables of one check
def read_timing(path, holds):
    fields = ["cell", "master", "arrival_in", "arrival_out", "slack_out"]
    table = {}
    for number, row in read_rows(path, fields):
        table[row[0]] = [read_number(path, number, text) for text in row[2:]]
    missing = holds - table.keys()
    extra = table.keys() - holds
    if missing or extra:
        fail(f"{path}: {len(missing)} hold cells missing, {len(extra)} unknown, such as {sorted(missing | extra)[:3]}")
    return table


class Netlist:
    def __init__(self, def_path, lef_paths):
        self.masters = {name: master for name, master, _ in layout_def.read_components(def_path)}
        self.ports = layout_def.read_port_directions(def_path)
        self.directions = layout_def.read_pin_directions(lef_paths)
        self.nets = layout_def.read_nets(def_path)
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, (_, connections) in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if self.is_output(instance, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.instance_pins = collections.defaultdict(list)
        for instance, pin in self.pin_net:
            if instance != "PIN":
                self.instance_pins[instance].append((instance, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            direction = self.ports.get(pin)
            if direction is None:
                fail(f"port {pin} is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        master = self.masters.get(instance)
        if master is None:
            fail(f"instance {instance} is not in COMPONENTS")
        base = re.sub(r"\\?\[\d+\\?\]$", "", pin)
        pins = self.directions.get(master)
        if pins is None:
            fail(f"master {master} is in no LEF")
        direction = pins.get(pin, pins.get(base, pins.get(pin.replace("\\", ""))))
        if direction is None:
            fail(f"pin {pin} of {master} is in no LEF")
        return direction

    def is_output(self, instance, pin):
        return self.direction(instance, pin) == "OUTPUT"

    def pins_of(self, instance):
        return self.instance_pins.get(instance, [])


def port_name(pin):
    return pin.replace("\\", "")


# Find where the paths into a net start: ports, registers, macros, ties
def start_kinds(netlist, net, memo):
    if net in memo:
        return memo[net]
    kinds = set()
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        driver = netlist.driver.get(current)
        if driver is None:
            kinds.add("undriven")
            continue
        instance, pin = driver
        if instance == "PIN":
            name = port_name(pin)
            kinds.add("scan port" if SCAN_PORTS.match(name) else "port")
            if name == "test_mode":
                kinds.add("test_mode")
            continue
        master = netlist.masters[instance]
        if SEQUENTIAL.match(master):
            kinds.add("latch" if master.startswith(("DHL", "DLL")) else "flop")
            continue
        if MACRO.match(master):
            kinds.add("macro")
            continue
        if TIE.match(master):
            kinds.add("tie")
            continue
        for _, input_pin in netlist.pins_of(instance):
            if netlist.is_output(instance, input_pin):
                continue
            upstream = netlist.pin_net.get((instance, input_pin))
            if upstream and upstream not in seen:
                seen.add(upstream)
                queue.append(upstream)
        if len(seen) > CONE_LIMIT:
            kinds.add("cone cut")
            break
    memo[net] = frozenset(kinds)
    return memo[net]


# Find the checks that a net reaches: register pins, macro pins, ports
def end_kinds(netlist, nets, skip):
    kinds = set()
    seen = set(nets)
    queue = list(nets)
    while queue:
        current = queue.pop()
        for instance, pin in netlist.loads.get(current, []):
            if instance in skip:
                continue
            if instance == "PIN":
                kinds.add("output port")
                continue
            master = netlist.masters[instance]
            if SEQUENTIAL.match(master):
                if master.startswith("ICG"):
                    kinds.add("gate enable")
                elif master.startswith(("DHL", "DLL")):
                    kinds.add("latch")
                else:
                    kinds.add({"SI": "SI", "SE": "SE", "D": "D"}.get(pin, "register " + pin))
                continue
            if MACRO.match(master):
                kinds.add("macro")
                continue
            for _, output_pin in netlist.pins_of(instance):
                if not netlist.is_output(instance, output_pin):
                    continue
                downstream = netlist.pin_net.get((instance, output_pin))
                if downstream and downstream not in seen:
                    seen.add(downstream)
                    queue.append(downstream)
        if len(seen) > CONE_LIMIT:
            kinds.add("cone cut")
            break
    return frozenset(kinds)


# Find the register behind a net through buffers and inverters
def launch_register(netlist, net):
    for _ in range(4):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        instance = driver[0]
        master = netlist.masters[instance]
        if SEQUENTIAL.match(master):
            return instance
        if not re.match(r"^(BUF|INV|HB)", master):
            return None
        net = netlist.pin_net.get((instance, "A"))
    return None


def read_clock_arrivals(path):
    arrivals = {}
    for number, row in read_rows(path, ["pin", "arrival_early", "arrival_late"]):
        try:
            arrivals[row[0]] = (float(row[1]), float(row[2]))
        except ValueError:
            fail(f"{path}:{number}: unparsed number in {row}")
    if not arrivals:
        fail(f"{path}: no register clock pins")
    return arrivals


def read_end_slack(path):
    slacks = {}
    for number, row in read_rows(path, ["pin", "slack"]):
        slacks[row[0]] = read_number(path, number, row[1])
    if not slacks:
        fail(f"{path}: no register pins")
    return slacks


def classify(starts, ends):
    sources = starts - {"tie", "test_mode"}
    if sources == {"scan port"}:
        return "scan port"
    if sources and sources <= {"port", "scan port"}:
        return "port"
    if "macro" in ends:
        return "register file"
    if ends == {"SI"} and sources & {"flop", "latch"}:
        return "flop to SI"
    return "logic"


# Cells that a check needs, if the chain's delay is shared evenly among its
# cells and a removed cell takes exactly its share
def cells_needed(cells, slack, delay, margin=0.0):
    if slack is None:
        return 0
    if delay <= 0:
        return cells if slack < margin else 0
    spare = math.floor((slack - margin) * cells / delay + 1e-9)
    return max(0, min(cells, cells - spare))


def main():
    arguments = parse_arguments()
    stages = split_pairs(arguments.stage, "stage")
    tables = split_pairs(arguments.timing, "timing")
    for check in CHECKS:
        if check not in tables:
            fail(f"no timing table for {check}")

    # Read the final layout
    print("hold_cells: reading the final DEF and LEF")
    netlist = Netlist(arguments.final_def, arguments.lef)
    holds = {name for name in netlist.masters if name.startswith("hold")}
    if not holds:
        fail("no hold cells in the final DEF")
    for name in holds:
        if not re.match(r"^(BUFx|HB)\d+", netlist.masters[name]):
            fail(f"hold cell {name} is a {netlist.masters[name]}, not a buffer")
    print(f"hold_cells: {len(holds)} hold cells")

    # Find the stage of each cell
    stage_of = {}
    for stage, path in stages.items():
        print(f"hold_cells: reading {stage} components")
        names = {name for name, _, _ in layout_def.read_components(path)}
        for name in holds & names:
            stage_of.setdefault(name, stage)
    unplaced = holds - stage_of.keys()
    if unplaced:
        fail(f"{len(unplaced)} hold cells in no stage DEF, such as {sorted(unplaced)[:3]}")

    # Group the cells into chains
    parent = {}
    children = collections.defaultdict(list)
    for name in holds:
        driver = netlist.driver.get(netlist.pin_net.get((name, "A")))
        if driver is None:
            fail(f"hold cell {name} has an undriven input")
        if driver[0] in holds:
            parent[name] = driver[0]
            children[driver[0]].append(name)
    heads = sorted(holds - parent.keys())
    chains = []
    for head in heads:
        members = [head]
        index = 0
        while index < len(members):
            members.extend(sorted(children[members[index]]))
            index += 1
        chains.append(members)
    if sum(len(members) for members in chains) != len(holds):
        fail("chains do not cover every hold cell")
    print(f"hold_cells: {len(chains)} chains")

    # Read the timing of every check
    timing = {}
    for check in CHECKS:
        timing[check] = read_timing(tables[check], holds)

    # Read the register pin slack before the ECO
    before_eco = [read_end_slack(path) for path in split_pairs(arguments.before_eco, "before-eco").values()]

    # Read the register clock arrivals of the skew check
    clocks = read_clock_arrivals(re.sub(r"\.csv$", "", tables[SKEW_CHECK]) + ".clocks.csv")

    # Classify each chain and count the cells that each check needs
    memo = {}
    rows = []
    for members in chains:
        head = members[0]
        leaves = [name for name in members if not children[name]]
        member_set = set(members)
        starts = start_kinds(netlist, netlist.pin_net[(head, "A")], memo)
        outputs = [netlist.pin_net[(name, "Y")] for name in members]
        ends = end_kinds(netlist, outputs, member_set)
        chain_class = classify(starts, ends)
        row = {
            "head": head,
            "last": leaves[0] if len(leaves) == 1 else " ".join(leaves),
            "cells": len(members),
            "branches": len(leaves),
            "class": chain_class,
            "stage": min((stage_of[name] for name in members), key=STAGES.index),
            "starts": " ".join(sorted(starts)),
            "ends": " ".join(sorted(ends)),
        }
        # Note the clock leaves and the skew between the registers of a
        # register-to-register chain
        launch = launch_register(netlist, netlist.pin_net[(head, "A")])
        captures = sorted((instance, pin) for net in outputs for instance, pin in netlist.loads.get(net, [])
                          if instance not in member_set and instance != "PIN"
                          and SEQUENTIAL.match(netlist.masters[instance]) and pin in ("SI", "D"))
        row["launch"] = launch or ""
        row["capture"] = "/".join(captures[0]) if captures else ""
        row["slack before eco"] = ""
        if captures:
            before = [table.get(row["capture"].replace("\\", "")) for table in before_eco]
            before = [slack for slack in before if slack is not None]
            if before:
                row["slack before eco"] = f"{min(before):.2f}"
        captures = [instance for instance, _ in captures]
        row["leaves"] = ""
        row[f"skew {SKEW_CHECK}"] = ""
        row[f"late skew {SKEW_CHECK}"] = ""
        if launch and captures:
            launch_leaf = netlist.pin_net.get((launch, "CLK"))
            capture_leaf = netlist.pin_net.get((captures[0], "CLK"))
            row["leaves"] = "same" if launch_leaf == capture_leaf else "different"
            launch_pin = launch.replace("\\", "") + "/CLK"
            capture_pin = captures[0].replace("\\", "") + "/CLK"
            if launch_pin in clocks and capture_pin in clocks:
                launch_early, launch_late = clocks[launch_pin]
                capture_early, capture_late = clocks[capture_pin]
                skew = (capture_early + capture_late - launch_early - launch_late) / 2
                row[f"skew {SKEW_CHECK}"] = f"{skew:.2f}"
                row[f"late skew {SKEW_CHECK}"] = f"{capture_late - launch_early:.2f}"
        for stage in STAGES:
            row[f"cells {stage}"] = sum(1 for name in members if stage_of[name] == stage)

        # A branching chain keeps, on the path to each leaf, the cells
        # nearest its head that the leaf needs
        paths = []
        for leaf in leaves:
            path = [leaf]
            while path[-1] != head:
                path.append(parent[path[-1]])
            paths.append(path[::-1])
        for check in CHECKS:
            worst = None
            kept = set()
            kept_margin = set()
            for path in paths:
                arrival_in = timing[check][head][0]
                arrival_out, slack = timing[check][path[-1]][1], timing[check][path[-1]][2]
                if arrival_in is None or arrival_out is None:
                    delay = 0.0
                else:
                    delay = arrival_out - arrival_in
                kept.update(path[:cells_needed(len(path), slack, delay)])
                kept_margin.update(path[:cells_needed(len(path), slack, delay, arguments.margin)])
                if slack is not None and (worst is None or slack < worst[0]):
                    worst = (slack, delay)
            if worst is None:
                worst = (None, 0.0)
            row[f"slack {check}"] = "" if worst[0] is None else f"{worst[0]:.2f}"
            row[f"delay {check}"] = f"{worst[1]:.2f}"
            row[f"needed {check}"] = len(kept)
            if check.startswith("flow."):
                row[f"needed {check} margin"] = len(kept_margin)
        signoff = max(row[f"needed {check}"] for check in SIGNOFF_CHECKS)
        flow = max(row[f"needed {check}"] for check in ("flow.slow", "flow.fast"))
        twice = max(row[f"needed {check}"] for check in ("flow_twice.slow", "flow_twice.fast"))
        margin = max(row[f"needed {check} margin"] for check in ("flow.slow", "flow.fast"))
        row["needed sign-off"] = signoff
        if signoff:
            row["reason"] = "sign-off mode"
        elif flow:
            row["reason"] = "flow SDC"
        elif twice:
            row["reason"] = "doubled flow SDC"
        elif margin:
            row["reason"] = "margin"
        else:
            row["reason"] = "none"
        rows.append(row)

    # Write one line per chain
    with open(arguments.chains, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    print(f"hold_cells: {len(rows)} chains written to {arguments.chains}")

    write_summary(rows, arguments.summary, arguments.margin)
    print(f"hold_cells: summary written to {arguments.summary}")


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def write_summary(rows, path, margin):
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    classes = CLASSES + sorted(set(by_class) - set(CLASSES))

    def total_line(cells):
        return ["Total"] + [sum(line[index] for line in cells) for index in range(1, len(cells[0]))]

    # Class and stage
    body = []
    for name in classes:
        chains = by_class[name]
        line = [name, len(chains), sum(row["cells"] for row in chains)]
        line += [sum(row[f"cells {stage}"] for row in chains) for stage in STAGES]
        body.append(line)
    body.append(total_line(body))
    text = list_table("Chains and cells by class and inserting stage",
                      ["Class", "Chains", "Cells"] + [f"Cells at {stage}" for stage in STAGES], body)

    # Class and check
    body = []
    for name in classes:
        chains = by_class[name]
        line = [name]
        for check in CHECKS:
            line.append(sum(1 for row in chains if row[f"needed {check}"]))
        body.append(line)
    body.append(total_line(body))
    text += "\n" + list_table("Chains that each check needs, by class", ["Class"] + CHECKS, body)

    # Class and reason
    body = []
    for name in classes:
        chains = by_class[name]
        line = [name]
        for reason in REASONS:
            selected = [row for row in chains if row["reason"] == reason]
            line.append(f"{len(selected)} / {sum(row['cells'] for row in selected)}")
        body.append(line)
    line = ["Total"]
    for reason in REASONS:
        selected = [row for row in rows if row["reason"] == reason]
        line.append(f"{len(selected)} / {sum(row['cells'] for row in selected)}")
    body.append(line)
    text += "\n" + list_table("Chains / cells by the first check that needs them", ["Class"] + REASONS, body)

    # Cells needed against inserted
    body = []
    for name in classes:
        chains = by_class[name]
        line = [name, sum(row["cells"] for row in chains), sum(row["needed sign-off"] for row in chains)]
        line += [sum(max(row[f"needed {mode}.{corner}"] for corner in ("slow", "fast")) for row in chains)
                 for mode in ("func", "capture", "shift", "flow", "flow_twice")]
        line.append(sum(max(row[f"needed flow.{corner} margin"] for corner in ("slow", "fast")) for row in chains))
        body.append(line)
    body.append(total_line(body))
    text += "\n" + list_table("Cells needed against cells inserted",
                              ["Class", "Inserted", "Any sign-off mode", "func", "capture", "shift", "flow SDC",
                               "doubled flow SDC", f"flow SDC with {margin:g} ps margin"], body)

    # Register-to-SI chains by clock leaf
    body = []
    for leaves in ("same", "different", ""):
        chains = [row for row in by_class["flop to SI"] if row["leaves"] == leaves]
        skews = sorted(float(row[f"skew {SKEW_CHECK}"]) for row in chains if row[f"skew {SKEW_CHECK}"])
        late_skews = sorted(float(row[f"late skew {SKEW_CHECK}"]) for row in chains if row[f"late skew {SKEW_CHECK}"])
        spares = sorted(float(row[f"slack {SKEW_CHECK}"]) - float(row[f"delay {SKEW_CHECK}"])
                        for row in chains if row[f"slack {SKEW_CHECK}"])
        line = [{"same": "Same leaf", "different": "Different leaves", "": "Registers not found"}[leaves],
                len(chains), sum(row["cells"] for row in chains),
                f"{skews[len(skews) // 2]:.1f}" if skews else "",
                f"{late_skews[len(late_skews) // 2]:.1f}" if late_skews else "",
                f"{spares[len(spares) // 2]:.1f}" if spares else "",
                sum(1 for skew in skews if skew > 0),
                sum(row["needed sign-off"] for row in chains),
                sum(max(row[f"needed flow.{corner} margin"] for corner in ("slow", "fast")) for row in chains),
                sum(row["cells"] for row in chains if row["reason"] == "none")]
        body.append(line)
    text += "\n" + list_table(f"Register-to-SI chains by clock leaf ({SKEW_CHECK})",
                              ["Ends", "Chains", "Cells", "Median skew (ps)", "Median late capture less early launch (ps)",
                               "Median slack without the chain (ps)", "Chains with capture clock later",
                               "Cells needed by sign-off", f"Cells needed with {margin:g} ps margin",
                               "Cells of chains that nothing needs"], body)

    # Chains of the ECO against the slack that it found at their ends
    body = []
    for name in classes:
        chains = [row for row in by_class[name] if row["stage"] == "eco"]
        if not chains:
            continue
        slacks = sorted(float(row["slack before eco"]) for row in chains if row["slack before eco"])
        body.append([name, len(chains), sum(row["cells"] for row in chains), len(slacks),
                     f"{slacks[len(slacks) // 2]:.1f}" if slacks else "",
                     sum(1 for slack in slacks if slack < margin), sum(1 for slack in slacks if slack < 0)])
    eco_rows = [row for row in rows if row["stage"] == "eco"]
    slacks = sorted(float(row["slack before eco"]) for row in eco_rows if row["slack before eco"])
    body.append(["Total", len(eco_rows), sum(row["cells"] for row in eco_rows), len(slacks),
                 f"{slacks[len(slacks) // 2]:.1f}" if slacks else "",
                 sum(1 for slack in slacks if slack < margin), sum(1 for slack in slacks if slack < 0)])
    text += "\n" + list_table("Chains inserted by the ECO, against the routed stage's slack at their register",
                              ["Class", "Chains", "Cells", "Chains ending on a register", "Median slack before (ps)",
                               f"Under {margin:g} ps before", "Under 0 ps before"], body)
    with open(path, "w") as output:
        output.write(text)


if __name__ == "__main__":
    try:
        main()
    except (layout_def.FormatError, OSError) as error:
        fail(str(error))
