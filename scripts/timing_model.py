#!/usr/bin/env python3
# Timing model against flat timing

import argparse
import math
import re
import sys
from pathlib import Path

# Commands that name only ports and clocks, read by both sides
PORT_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_groups",
    "set_case_analysis", "set_load", "set_input_delay", "set_output_delay", "set_input_transition",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_timing_derate",
}

# Commands on the block's own cells and pins, read by the flat side alone
BLOCK_COMMANDS = {"set_sense", "set_disable_timing"}

INNER_OBJECTS = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells)\b")
REFERENCE_PIN = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")


def fail(message):
    print(f"timing_model: FAIL {message}")
    sys.exit(1)


def sdc_commands(path):
    """Yield (line number, command) with continuation lines joined."""
    pending = ""
    first = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if not pending:
            first = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield first, pending + stripped
        pending = ""
    if pending:
        fail(f"{path}:{first}: command runs past the end of the file")


def driver_lines(path):
    """Return the set_driving_cell lines of a constraint file."""
    lines = [command for _, command in sdc_commands(path) if command.split()[0] == "set_driving_cell"]
    if not lines:
        fail(f"{path}: no set_driving_cell line")
    return lines


def split_constraints(source, port_sdc, block_sdc, drivers):
    """Split the model constraints into a port-only file and the block's own."""
    port_lines, block_lines = [], []
    moved = 0
    for number, command in sdc_commands(source):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name == "set_driving_cell":
            fail(f"{source}:{number}: set_driving_cell is still in the model constraints")
        if name in PORT_COMMANDS:
            # Count a budget from the clock port where it counts from a
            # register's clock pin, which the model does not have. Both sides
            # get the same shift, so the slacks stay comparable.
            if REFERENCE_PIN.search(command):
                command = REFERENCE_PIN.sub("", command)
                moved += 1
            # Give the wrapper the block's derate where it names no object.
            # The model's delay arcs are written without it, and the top must
            # apply it, while its check arcs already hold the derated paths.
            if name == "set_timing_derate" and INNER_OBJECTS.search(command):
                block_lines.append(command)
            elif INNER_OBJECTS.search(command):
                fail(f"{source}:{number}: {name} names an inner object, which the model cannot see")
            else:
                port_lines.append(command)
        elif name in BLOCK_COMMANDS:
            block_lines.append(command)
        else:
            fail(f"{source}:{number}: no rule for {name}")
    port_lines += drivers
    port_sdc.write_text("\n".join(port_lines) + "\n")
    block_sdc.write_text("\n".join(block_lines) + "\n")
    print(f"timing_model: {len(port_lines)} port constraints, {moved} of them moved from a reference pin "
          f"to the clock port, {len(drivers)} of them input drivers, {len(block_lines)} block constraints")


def netlist_ports(netlist):
    """Return [(name, direction, msb, lsb)] from the module header of a netlist."""
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
    with netlist.open() as stream:
        for line in stream:
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((name, direction, msb, lsb))
            elif ports and re.match(r"^\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    if not ports:
        fail(f"{netlist}: no port declarations found")
    return ports


def write_wrapper(ports, design, wrapper, port_list):
    """Write a netlist that holds the design as one cell, each pin on a top port of its name."""
    lines = [f"module {design}_wrapper ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines += [f"  {design} u_block (\n    {connections});", "endmodule", ""]
    wrapper.write_text("\n".join(lines))
    with port_list.open("w") as stream:
        for name, direction, msb, lsb in ports:
            if msb is None:
                stream.write(f"{name} {direction}\n")
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    stream.write(f"{name}[{bit}] {direction}\n")
    print(f"timing_model: wrapper {design}_wrapper with {len(ports)} ports")


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    drivers = driver_lines(Path(arguments.driver)) if arguments.driver else []
    split_constraints(Path(arguments.sdc), work / "ports.sdc", work / "block.sdc", drivers)
    ports = netlist_ports(Path(arguments.netlist))
    write_wrapper(ports, arguments.design, work / "wrapper.v", work / "ports.txt")


def model_pins(library):
    """Return {pin: direction} of the one cell in a Liberty model."""
    text = Path(library).read_text()
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"{library}: no pins found")
    return pins


def load_name(text):
    """Return a load in fF as the report writes it, or None if it is no number."""
    try:
        load = float(text)
    except ValueError:
        return None
    return f"{load:g}" if math.isfinite(load) and load >= 0 else None


def read_arcs(path, side, loads):
    """Read one side's arc list, which must end with its count, with each output arc at one of the loads."""
    if not Path(path).is_file():
        raise ValueError(f"{path}: no {side} arc list, so its session did not run")
    arcs = {}
    bounds = {}
    count = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "arc" and len(fields) == 8 and fields[7] in ("clock", "bound"):
            check, load = fields[2], fields[5]
            if check in ("setup", "hold") and load != "-":
                raise ValueError(f"{path}:{number}: input arc with a load: {line}")
            if check in ("max", "min"):
                load = load_name(load)
                if load not in loads:
                    raise ValueError(f"{path}:{number}: output arc at a load the check does not ask for: {line}")
            elif check not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: check {check} not understood: {line}")
            try:
                slack = float(fields[6])
            except ValueError:
                slack = math.nan
            if not math.isfinite(slack):
                raise ValueError(f"{path}:{number}: slack {fields[6]} is no finite number")
            key = (fields[1], check, fields[3], fields[4], load)
            if key in arcs:
                raise ValueError(f"{path}:{number}: arc {' '.join(key)} is listed twice")
            arcs[key] = slack
            bounds[key] = fields[7] == "bound"
        elif fields and fields[0] == "arcs" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line}")
    if count is None:
        raise ValueError(f"{path}: the {side} arc list has no closing count, so its session did not finish")
    if count != len(arcs):
        raise ValueError(f"{path}: {len(arcs)} arcs read where its session counted {count}")
    return arcs, bounds


def arc_name(key):
    port, check, launch, capture, load = key
    where = f"{port}" if load == "-" else f"{port} at {load} fF"
    return f"{check} arc {launch} to {capture} at {where}"


def arc_row(key, flat, model, difference):
    port, check, launch, capture, load = key
    return (f"{port:28s} {check:6s} {load:>5s} {launch:9s} {capture:9s} {flat[key]:10.2f} {model[key]:10.2f} "
            f"{difference:+8.2f}")


def compare(arguments):
    failures = []
    ports = {}
    for line in Path(arguments.ports).read_text().splitlines():
        name, direction = line.split()
        ports[name] = direction
    pins = model_pins(arguments.model)
    for name, direction in ports.items():
        if name not in pins:
            failures.append(f"port {name} is missing from the model")
        elif pins[name] != direction:
            failures.append(f"port {name} is an {direction} of the design but an {pins[name]} of the model")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"model pin {name} is no port of the design")

    loads = [load_name(load) for load in arguments.loads.split()]
    if not loads or None in loads:
        fail(f"loads '{arguments.loads}' are not a list of numbers")
    try:
        flat, bounded = read_arcs(arguments.flat, "flat", loads)
        model, _ = read_arcs(arguments.abstract, "model", loads)
        if not flat:
            raise ValueError(f"{arguments.flat}: no arcs")
    except ValueError as error:
        failures.append(str(error))
        flat, bounded, model = {}, {}, {}
    rows = []
    for key in sorted(set(flat) | set(model)):
        if key not in model:
            failures.append(f"{arc_name(key)} is missing from the model")
        elif key not in flat:
            failures.append(f"{arc_name(key)} is in the model but not in flat timing")
        else:
            rows.append((model[key] - flat[key], key))
    # Leave out of the verdict the arcs whose flat path a max or min delay
    # bounds. The crossings' bounds ignore clock latency, which a Liberty
    # arc always counts, so no model can hold them. They are still listed.
    over = [(difference, key) for difference, key in rows if abs(difference) > arguments.tolerance]
    unmodelled = [(difference, key) for difference, key in over if bounded[key]]
    for difference, key in over:
        if not bounded[key]:
            failures.append(f"{arc_name(key)} differs by {difference:+.2f} ps")

    report = [f"Timing model against flat timing, {arguments.corner} corner, {arguments.drive} inputs",
              f"Model {arguments.model}, {len(pins)} pins, {len(ports)} design ports",
              f"Arcs compared {len(rows)}, tolerance {arguments.tolerance:.1f} ps, beyond it {len(over)}, "
              f"{len(unmodelled)} of them bounded by a max or min delay", "",
              f"{'check':6s} {'load':>5s} {'arcs':>5s} {'lowest':>8s} {'highest':>8s} {'worst':>8s}"]
    # Count each check at each load, and fail a load that has no arcs
    for check, load in [("setup", "-"), ("hold", "-")] + [(check, load) for load in loads for check in ("max", "min")]:
        differences = [difference for difference, key in rows if key[1] == check and key[4] == load]
        label = load if load == "-" else f"{load} fF"
        if not differences:
            report.append(f"{check:6s} {label:>5s} {0:5d}")
            failures.append(f"no {check} arcs compared" + ("" if load == "-" else f" at {label}"))
            continue
        worst = max(differences, key=abs)
        report.append(f"{check:6s} {label:>5s} {len(differences):5d} {min(differences):+8.2f} "
                      f"{max(differences):+8.2f} {worst:+8.2f}")
    report += ["", "Largest differences (model slack less flat slack, ps)",
               f"{'port':28s} {'check':6s} {'load':>5s} {'launch':9s} {'capture':9s} {'flat':>10s} {'model':>10s} "
               f"{'diff':>8s}"]
    for difference, key in sorted(rows, key=lambda row: -abs(row[0]))[:arguments.largest]:
        report.append(arc_row(key, flat, model, difference))
    if unmodelled:
        report += ["", "Arcs beyond the tolerance whose flat path a max or min delay bounds, not judged"]
        for difference, key in unmodelled:
            report.append(arc_row(key, flat, model, difference))
    report += [""] + [f"FAIL {failure}" for failure in failures]
    report.append(f"timing_model: {arguments.corner} {arguments.drive} {'FAIL' if failures else 'PASS'}, "
                  f"{len(failures)} faults")
    text = "\n".join(report) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--sdc", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--design", default="treehopper_sq")
    setup.add_argument("--work", required=True)
    setup.add_argument("--driver", help="constraint file whose set_driving_cell lines drive the inputs")
    check = commands.add_parser("compare")
    check.add_argument("--corner", required=True)
    check.add_argument("--drive", default="ideal")
    check.add_argument("--ports", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--abstract", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--loads", required=True, help="output loads in fF, as the sessions applied them")
    check.add_argument("--largest", type=int, default=12)
    check.add_argument("--report")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
