#!/usr/bin/env python3
# Placed cells by class

import argparse
import collections
import re
import sys

sys.path.insert(0, sys.path[0])
import layout_def  # noqa: E402

CLASSES = [
    ("taps", "Taps"),
    ("fill", "Fill and decap"),
    ("macro", "Register-file macros"),
    ("hold", "Hold buffers"),
    ("port", "Port buffers"),
    ("clock tree", "Clock-tree buffers and inverters"),
    ("clock gate", "Clock gates and muxes"),
    ("rest", "Other cells"),
]
LEFT_OUT = {"taps", "fill"}


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def classify(name, master, clock_drivers):
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"^(FILLER|DECAP)", master):
        return "fill"
    if master.startswith("fakeregfile_"):
        return "macro"
    if re.match(r"^(input|output|scan_input)\d+$", name):
        return "port"
    if name.startswith("hold") or re.match(r"^HB\d+xp67_", master):
        return "hold"
    if re.match(r"^(clkbuf|clkload)", name):
        return "clock tree"
    if name in clock_drivers:
        return "clock tree" if re.match(r"^(BUF|INV)", master) else "clock gate"
    return "rest"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    # Read the components, the clock nets and the pin directions
    print(f"cell_classes: reading {arguments.def_path}")
    try:
        components = layout_def.read_components(arguments.def_path)
        nets = layout_def.read_nets(arguments.def_path)
        directions = layout_def.read_pin_directions(arguments.lef)
    except (layout_def.FormatError, OSError) as error:
        fail(str(error))
    masters = {name: master for name, master, _ in components}

    # Find every cell that drives a net that the DEF marks as a clock net
    clock_drivers = set()
    for net, (use, connections) in nets.items():
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in masters:
                fail(f"clock net {net} connects {instance}, which is not in COMPONENTS")
            pins = directions.get(masters[instance])
            if pins is None:
                fail(f"master {masters[instance]} of {instance} is in no LEF")
            if pins.get(pin) == "OUTPUT":
                clock_drivers.add(instance)

    # Count the classes. A port buffer stays in its class whatever its cell,
    # and those that are hold buffers are counted apart as well.
    counts = collections.Counter()
    port_hold = 0
    for name, master, _ in components:
        key = classify(name, master, clock_drivers)
        counts[key] += 1
        if key == "port" and re.match(r"^HB\d+xp67_", master):
            port_hold += 1
    if sum(counts.values()) != len(components):
        fail("a component was left unclassified")

    # Print the table and the totals
    width = max(len(title) for _, title in CLASSES)
    for key, title in CLASSES:
        note = "  (left out of placed cells)" if key in LEFT_OUT else ""
        print(f"{title:<{width}}  {counts[key]:>7,}{note}")
        if key == "port":
            print(f"{'  of them hold buffers':<{width}}  {port_hold:>7,}")
    placed = sum(count for key, count in counts.items() if key not in LEFT_OUT)
    standard = placed - counts["macro"]
    print(f"{'Placed cells without taps':<{width}}  {placed:>7,}")
    print(f"{'Standard cells without taps':<{width}}  {standard:>7,}")
    print(f"{'Standard cells with taps':<{width}}  {standard + counts['taps']:>7,}")
    print(f"{'Components in the DEF':<{width}}  {len(components):>7,}")


if __name__ == "__main__":
    main()
