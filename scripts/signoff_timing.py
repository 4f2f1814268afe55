#!/usr/bin/env python3
"""Worst slacks of a sign-off run by mode and corner."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    for level, report_file in arguments.report:
        with open(report_file) as report:
            figures = json.load(report)["checks"]["slack"]["figures"]

        # Name the slow and the fast corner of the sign-off run
        corners = sorted({match.group(2) for name in figures
                          if (match := re.fullmatch(r"(setup|hold)_slack_[a-z]+_(\w+)_ns", name))})
        kinds = {}
        for corner in corners:
            kind = "slow" if re.match(r"(SS|slow)", corner) else "fast" if re.match(r"(FF|fast)", corner) else None
            if kind:
                kinds[kind] = corner
        if set(kinds) != {"slow", "fast"}:
            print(f"signoff timing: {report_file} names no slow and fast corner in {corners}")
            return 1

        for name, figure in sorted(figures.items()):
            match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_(\w+)_ns", name)
            if not match or match.group(3) not in kinds.values():
                continue
            check, mode, corner = match.groups()
            kind = next(kind for kind, value in kinds.items() if value == corner)
            rows.append((level, mode, kind, corner, check, figure["value"]))
            print(f"signoff timing: {level} {mode} {kind} ({corner}) {check} {figure['value']:.6f} ns")

    with open(arguments.output, "w") as table:
        table.write(f"# Worst slacks of sign-off run {arguments.run}, written by scripts/signoff_timing.py from its reports\n")
        table.write("level,mode,corner,signoff_corner,check,slack_ns\n")
        for row in rows:
            table.write(",".join(str(value) for value in row[:-1]) + f",{row[-1]:.6f}\n")
    print(f"signoff timing: wrote {len(rows)} figures to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
