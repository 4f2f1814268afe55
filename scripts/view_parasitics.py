#!/usr/bin/env python3
"""Parasitics of the hand-off views against the sign-off figures."""

import argparse
import collections
import csv
import sys


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--unit", choices=("ps", "ns"), required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "ANNOTATION", "SLACKS"))
    arguments = parser.parse_args()
    scale = 1000.0 if arguments.unit == "ps" else 1.0

    with open(arguments.figures) as table:
        figures = {(row["mode"], row["corner"], row["check"]): float(row["slack_ns"]) * scale
                   for row in csv.DictReader(line for line in table if not line.startswith("#"))
                   if row["level"] == arguments.level}
    failures = 0

    # Count the drivers without parasitics, set apart those whose nets have no load
    for mode, corner, annotation, _ in arguments.run:
        unloaded = collections.defaultdict(list)
        loaded = []
        for row in read_table(annotation):
            if int(row["loads"]) == 0:
                unloaded[row["cell"]].append(row["driver"])
            else:
                loaded.append(row)
        for cell, drivers in sorted(unloaded.items()):
            kind = "input ports" if cell == "port" else f"{cell} outputs"
            names = f" ({', '.join(drivers)})" if len(drivers) <= 4 else ""
            print(f"view parasitics: {arguments.level} {mode} {corner}: {len(drivers)} {kind}{names} drive nets with no load, "
                  "left out")
        for row in loaded:
            print(f"view parasitics: {arguments.level} {mode} {corner}: {row['driver']} ({row['cell']}) drives "
                  f"{row['loads']} loads without parasitics FAIL")
        print(f"view parasitics: {arguments.level} {mode} {corner}: {len(loaded)} loaded nets without parasitics "
              f"(must be 0) {'PASS' if not loaded else 'FAIL'}")
        failures += len(loaded) > 0

    # Compare the worst slacks with those of the sign-off run
    print(f"view parasitics: mode corner check views signoff difference tolerance ({arguments.unit})")
    seen = set()
    counted = set()
    for mode, corner, _, slacks in arguments.run:
        for row in read_table(slacks):
            # Sign-off's constrained item passes only with no unconstrained endpoint in any mode or corner
            if row["check"] == "unconstrained":
                counted.add((mode, corner))
                count = int(row["slack"])
                verdict = "PASS" if count == 0 else "FAIL"
                failures += verdict == "FAIL"
                print(f"view parasitics: {mode} {corner}: {count} endpoints unconstrained, which sign-off constrains "
                      f"(must be 0) {verdict}")
                continue
            if row["check"] == "extra":
                print(f"view parasitics: {mode} {corner}: {row['slack']} extra endpoints that sign-off holds at a "
                      "constant, left out of the worst slacks")
                continue
            key = (mode, corner, row["check"])
            seen.add(key)
            if key not in figures:
                print(f"view parasitics: {arguments.level} has no sign-off figure for {' '.join(key)} FAIL")
                failures += 1
                continue
            views = float(row["slack"])
            difference = views - figures[key]
            verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            failures += verdict == "FAIL"
            digits = 3 if arguments.unit == "ps" else 6
            print(f"view parasitics: {mode} {corner} {row['check']} {views:.{digits}f} {figures[key]:.{digits}f} "
                  f"{difference:+.{digits}f} {arguments.tolerance} {verdict}")
    for mode, corner, _, _ in arguments.run:
        if (mode, corner) not in counted:
            print(f"view parasitics: {arguments.level} {mode} {corner} has no count of unconstrained endpoints FAIL")
            failures += 1
    for key in sorted(set(figures) - seen):
        print(f"view parasitics: {arguments.level} was not timed for the sign-off figure {' '.join(key)} FAIL")
        failures += 1

    print(f"view parasitics: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
