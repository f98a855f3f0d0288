#!/usr/bin/env python3
"""Slack of a routed stage in every mode"""

import argparse
import fnmatch
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
LINE = re.compile(r"^(\S+) (\S+) (slow|fast) setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, "
                  r"hold WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps$")


def pending_items(path, design):
    items = []
    with open(path) as rows:
        for row in rows:
            name = row.split(None, 1)[0] if row.strip() else ""
            if name.startswith(design + ":slack:"):
                items.append(name.split(":", 2)[2])
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True, help="mode reports of one stage")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", default="treehopper_sq")
    args = parser.parse_args()

    listed = pending_items(args.pending, args.design)
    seen = set()
    failed = 0

    # Read each line of each report; an unread line fails
    for path in args.reports:
        with open(path) as report:
            for line in report:
                line = line.rstrip("\n")
                if not line:
                    continue
                match = LINE.match(line)
                if not match:
                    print(f"check_slack: FAIL unread line in {path}: {line}")
                    failed = 1
                    continue
                mode, corner = match.group(2), CORNERS[match.group(3)]
                seen.add((mode, corner))
                for kind, wns in (("setup", float(match.group(4))), ("hold", float(match.group(6)))):
                    item = f"{kind}/{mode}/{corner}"
                    if wns >= 0:
                        print(f"check_slack: {item} {wns:+.1f} ps")
                    elif any(fnmatch.fnmatchcase(item, pattern) for pattern in listed):
                        print(f"check_slack: {item} {wns:+.1f} ps, listed in {args.pending}")
                    else:
                        print(f"check_slack: FAIL {item} {wns:+.1f} ps, not listed in {args.pending}")
                        failed = 1

    # Every mode needs both corners
    for mode in args.modes:
        for corner in CORNERS.values():
            if (mode, corner) not in seen:
                print(f"check_slack: FAIL no {mode} figure at {corner}")
                failed = 1

    print("check_slack: FAIL" if failed else "check_slack: pass")
    return failed


if __name__ == "__main__":
    sys.exit(main())
