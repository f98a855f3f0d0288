#!/usr/bin/env python3
# IR drop reports of the workloads

import argparse
import json
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
SCALE = 3
BAR_HEIGHT = 16
WORST_POINTS = 10
PHYSICAL = re.compile(r"^(FILLER|TAP)_")


def log(message):
    print("ir_report: %s" % message, flush=True)


def fail(message):
    raise SystemExit("ir_report: FAIL %s" % message)


def read_die(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA in %s" % def_path)
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def read_bumps(path):
    pad = None
    bumps = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"# Supply bumps of \S+, each on a ([\d.]+) um pad", line)
            if found:
                pad = float(found.group(1))
            found = re.match(r"# (VDD|VSS) bump at ([\d.]+), ([\d.]+)", line)
            if found:
                bumps.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if pad is None or not bumps:
        fail("no pad size or bump sites in %s" % path)
    return pad, bumps


def read_run(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail("no sign-off report %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail("%s holds no %s check" % (path, name))
        if checks[name]["status"] not in ("pass", "fail"):
            fail("the %s check of %s ended %s" % (name, path, checks[name]["status"]))
    items = {item["name"]: item for item in checks["ir"]["items"]}
    power = {item["name"]: item for item in checks["power"]["items"]}
    if "total" not in power:
        fail("%s gives no total power" % path)
    drops = {}
    for rail in RAILS:
        item = items.get("drop/%s" % rail)
        if item is None:
            fail("%s gives no drop of %s" % (path, rail))
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not found:
            fail("unread drop item of %s in %s: %s" % (rail, path, item["text"]))
        drops[rail] = {
            "status": item["status"],
            "pct": float(found.group(1)),
            "limit_pct": float(found.group(2)),
            "mv": float(found.group(3)),
            "where": "%s (%s, %s)" % (found.group(4), found.group(5), found.group(6)),
        }
    figures = report.get("figures", {})
    return {
        "name": report["name"],
        "folder": folder,
        "power_total": power["total"]["text"],
        "power_mw": figures.get("power_mw"),
        "macro_mw": figures.get("macro_power_mw"),
        "drops": drops,
        "notes": checks["ir"].get("notes", []),
    }


def read_voltages(path):
    nodes = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail("unread header of %s: %s" % (path, ",".join(header)))
        for number, line in enumerate(handle, start=2):
            # A file cut inside its last field still splits into six
            # fields, so a line without its end is not read either
            if not line.endswith("\n"):
                fail("unread line %d of %s: it has no end of line" % (number, path))
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail("unread line %d of %s" % (number, path))
            nodes.append((fields[0], fields[1], float(fields[3]), float(fields[4]), float(fields[5])))
    if not nodes:
        fail("no nodes in %s" % path)
    return nodes


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 140)), (0.33, (0, 170, 200)), (0.66, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, die, drops_mv, full_scale_mv, pads, pad_size):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) + 0.999)
    rows = int((y1 - y0) + 0.999)
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops_mv:
        column = min(max(int(x - x0), 0), columns - 1)
        row = min(max(int(y - y0), 0), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    width = columns * SCALE
    height = rows * SCALE + BAR_HEIGHT
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            value = worst[row][column]
            line.extend(((40, 40, 40) if value is None else colour(value / full_scale_mv)) * SCALE)
        pixels.extend(list(line) for _ in range(SCALE))

    # Outline the rail's pads in white
    for x, y in pads:
        left = int((x - pad_size / 2 - x0) * SCALE)
        right = int((x + pad_size / 2 - x0) * SCALE)
        top = int((y1 - (y + pad_size / 2)) * SCALE)
        bottom = int((y1 - (y - pad_size / 2)) * SCALE)
        for column in range(max(left, 0), min(right, width - 1) + 1):
            for row in (top, bottom):
                if 0 <= row < rows * SCALE:
                    pixels[row][3 * column:3 * column + 3] = [255, 255, 255]
        for row in range(max(top, 0), min(bottom, rows * SCALE - 1) + 1):
            for column in (left, right):
                if 0 <= column < width:
                    pixels[row][3 * column:3 * column + 3] = [255, 255, 255]

    # Add the colour bar, from no drop at the left to full scale at the right
    bar = []
    for column in range(width):
        bar.extend(colour(column / (width - 1)))
    pixels.extend([list(bar) for _ in range(BAR_HEIGHT)])
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="IR drop reports and voltage maps from sign-off runs")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run folder with its power and ir checks")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--bumps", required=True, help="bump sites as the power grid stage wrote them")
    parser.add_argument("--out", required=True, help="folder of the reports")
    args = parser.parse_args()

    die = read_die(args.def_file)
    pad_size, bumps = read_bumps(args.bumps)
    os.makedirs(args.out, exist_ok=True)
    lines = ["treehopper_sq IR drop reports", ""]
    lines.append("die %.3f x %.3f um, %d bumps on %.1f um pads from %s" % (
        die[2] - die[0], die[3] - die[1], len(bumps), pad_size, args.bumps))

    for entry in args.run:
        label, _, folder = entry.partition("=")
        if not folder:
            fail("a run is given as LABEL=FOLDER, not %s" % entry)
        run = read_run(folder)
        log("%s: %s, %s" % (label, run["name"], run["power_total"]))
        lines += ["", "workload %s (sign-off configuration %s, run folder %s)" % (label, run["name"], folder)]
        lines.append("power %s" % run["power_total"])
        if run["macro_mw"] is not None:
            lines.append("power of the register files %.2f mW" % run["macro_mw"])
        for note in run["notes"]:
            lines.append("note %s" % note)

        for rail in RAILS:
            drop = run["drops"][rail]
            nodes = read_voltages(os.path.join(folder, "ir", "%s.voltage.csv" % rail))
            if rail == "VDD":
                lowest = min(node[4] for node in nodes)
                nominal = lowest / (1.0 - drop["pct"] / 100.0)
                drops_mv = [(node[2], node[3], (nominal - node[4]) * 1000.0) for node in nodes]
            else:
                highest = max(node[4] for node in nodes)
                nominal = highest / (drop["pct"] / 100.0)
                drops_mv = [(node[2], node[3], node[4] * 1000.0) for node in nodes]
            if abs(nominal - 0.7) > 0.005:
                fail("%s %s: the drop and the node voltages give a supply of %.4f V" % (label, rail, nominal))
            worst_mv = max(value for _, _, value in drops_mv)
            if abs(worst_mv - drop["mv"]) > 0.1:
                fail("%s %s: worst node %.2f mV, the sign-off item gives %.2f mV" % (label, rail, worst_mv, drop["mv"]))
            full_scale_mv = drop["limit_pct"] / 100.0 * nominal * 1000.0
            picture = os.path.join(args.out, "%s_%s.png" % (label, rail))
            pads = [(x, y) for name, x, y in bumps if name == rail]
            draw_map(picture, die, drops_mv, full_scale_mv, pads, pad_size)
            log("%s %s: %.4f %% (%.2f mV) worst of %d nodes, map %s" % (
                label, rail, drop["pct"], worst_mv, len(nodes), picture))

            lines.append("")
            lines.append("rail %s %s: drop %.4f %% of %.3f V (%.2f mV), limit %.1f %%, at %s" % (
                rail, drop["status"], drop["pct"], nominal, worst_mv, drop["limit_pct"], drop["where"]))
            lines.append("map %s: worst drop per 1 um square, colour bar from 0 to %.2f mV (the limit), %s pads outlined" % (
                os.path.basename(picture), full_scale_mv, rail))
            lines.append("worst %d logic and macro pins, fill and tap cells left out" % WORST_POINTS)
            lines.append("%-8s %-48s %-8s %10s %10s %9s %8s" % ("rank", "instance", "pin", "x (um)", "y (um)", "drop mV", "drop %"))
            order = sorted((index for index in range(len(nodes)) if not PHYSICAL.match(nodes[index][0])),
                           key=lambda index: -drops_mv[index][2])
            for rank, index in enumerate(order[:WORST_POINTS], start=1):
                instance, terminal, x, y, _ = nodes[index]
                instance = instance.replace("\\", "")
                value = drops_mv[index][2]
                lines.append("%-8d %-48s %-8s %10.3f %10.3f %9.2f %8.3f" % (
                    rank, instance, terminal, x, y, value, value / (nominal * 10.0)))

    report = os.path.join(args.out, "treehopper_sq_ir.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("wrote %s" % report)


if __name__ == "__main__":
    sys.exit(main())
