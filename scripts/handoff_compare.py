#!/usr/bin/env python3
"""Readback of the stand-alone constraints."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        next(table)
        for line in table:
            check, name, slack = line.rstrip("\n").split("\t")
            slacks[(check, name)] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in the time unit of the constraints")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--pair", nargs=5, action="append", required=True, metavar=("MODE", "CORNER", "JUDGED", "COMMITTED", "STANDALONE"),
                        help="JUDGED is yes, or no for a pair that is only reported")
    arguments = parser.parse_args()

    failures = 0
    print(f"handoff compare: tolerance {arguments.tolerance} {arguments.unit}")
    print("mode\tcorner\tfile\tcommitted setup\tstand-alone setup\tcommitted hold\tstand-alone hold\tports over tolerance\tlargest difference\tverdict")
    for mode, corner, judged, committed_path, standalone_path in arguments.pair:
        committed = read_slacks(committed_path)
        standalone = read_slacks(standalone_path)
        over = []
        largest = 0.0
        for key in sorted(set(committed) | set(standalone)):
            if key[1] == "worst":
                continue
            if key not in committed or key not in standalone:
                over.append((key, None, None))
                continue
            before = committed[key]
            after = standalone[key]
            if before == after:
                continue
            difference = abs(after - before)
            largest = max(largest, difference)
            if difference > arguments.tolerance:
                over.append((key, before, after))
        verdict = "pass" if not over else "FAIL"
        if judged != "yes":
            verdict = "reported" if over else "pass"
        elif over:
            failures += 1
        label = standalone_path.rsplit("/", 1)[-1]
        print(f"{mode}\t{corner}\t{label}\t{committed[('setup', 'worst')]:.3f}\t{standalone[('setup', 'worst')]:.3f}\t"
              f"{committed[('hold', 'worst')]:.3f}\t{standalone[('hold', 'worst')]:.3f}\t{len(over)}\t{largest:.3f}\t{verdict}")
        for key, before, after in over[:10]:
            if before is None:
                print(f"  {key[0]} {key[1]}: in one table only")
            else:
                print(f"  {key[0]} {key[1]}: committed {before:.3f}, stand-alone {after:.3f}")
        if len(over) > 10:
            print(f"  and {len(over) - 10} more")
    print(f"handoff compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
