#!/usr/bin/env python3
"""Mode SDC views against the flow's mode reports"""

import argparse
import os
import re
import sys

FIGURES = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
FIGURE_TEXT = rf"setup WNS {NUMBER} ps, TNS {NUMBER} ps, hold WNS {NUMBER} ps, TNS {NUMBER} ps"


def read_lines(path, pattern, label):
    """Figures of each (mode, corner) line of a file, and the faults met"""
    found = {}
    faults = []
    if not os.path.isfile(path):
        return found, [f"{label} {path} does not exist"]
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                faults.append(f"unread line in {path}: {line}")
                continue
            key = (match.group("mode"), match.group("corner"))
            if key in found:
                faults.append(f"{key[0]} {key[1]} given twice in {path}")
            found[key] = [float(value) for value in match.groups()[-4:]]
    return found, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--reports", required=True, help="folder of the flow's mode reports")
    parser.add_argument("--timing", required=True, help="folder of the view sessions' figures")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="in ps")
    parser.add_argument("--report", help="table of the comparison")
    args = parser.parse_args()

    flow_line = re.compile(rf"^{re.escape(args.stage)} (?P<mode>\w+) (?P<corner>\w+) {FIGURE_TEXT}$")
    view_line = re.compile(rf"^(?P<mode>\w+) (?P<corner>\w+) {FIGURE_TEXT}$")
    faults = []
    rows = []

    # Compare every figure of each mode and corner
    for mode in args.modes:
        report = os.path.join(args.reports, f"{args.stage}.{mode}.txt")
        flow, read_faults = read_lines(report, flow_line, "flow report")
        faults += read_faults
        for corner in args.corners:
            timing = os.path.join(args.timing, f"{mode}.{corner}.txt")
            view, view_faults = read_lines(timing, view_line, "view figures")
            faults += view_faults
            if (mode, corner) not in flow and os.path.isfile(report):
                faults.append(f"no {mode} {corner} line in {report}")
            if (mode, corner) not in view and os.path.isfile(timing):
                faults.append(f"no {mode} {corner} line in {timing}")
            if (mode, corner) not in flow or (mode, corner) not in view:
                continue
            for name, view_value, flow_value in zip(FIGURES, view[(mode, corner)], flow[(mode, corner)]):
                difference = view_value - flow_value
                verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
                rows.append((mode, corner, name, view_value, flow_value, difference, verdict))
                if verdict == "FAIL":
                    faults.append(f"{mode} {corner} {name} {view_value:.3f} ps with the view, "
                                  f"{flow_value:.1f} ps in the flow report, differs by {difference:+.3f} ps")

    # Print the table, then the faults
    table = [f"{'mode':8} {'corner':6} {'figure':10} {'view ps':>10} {'flow ps':>10} {'diff ps':>8}"]
    for mode, corner, name, view_value, flow_value, difference, verdict in rows:
        table.append(f"{mode:8} {corner:6} {name:10} {view_value:10.3f} {flow_value:10.1f} {difference:+8.3f} {verdict}")
    for line in table:
        print(f"check_mode_sdc: {line}")
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(table) + "\n")
            out.writelines(f"FAIL {fault}\n" for fault in faults)
    for fault in faults:
        print(f"check_mode_sdc: FAIL {fault}")
    expected = len(args.modes) * len(args.corners) * len(FIGURES)
    if faults or len(rows) != expected:
        print(f"check_mode_sdc: FAIL, {len(faults)} faults, {len(rows)} of {expected} figures compared "
              f"within {args.tolerance:g} ps")
        return 1
    print(f"check_mode_sdc: PASS, {len(rows)} figures of {' '.join(args.modes)} at {' '.join(args.corners)} "
          f"within {args.tolerance:g} ps of the flow reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
