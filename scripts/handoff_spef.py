#!/usr/bin/env python3
"""Parasitics of each RC corner."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SCALE", "OUTPUT"))
    arguments = parser.parse_args()

    with open(arguments.extracted) as spef:
        text = spef.read()

    # Find the capacitance unit in the header
    header_end = text.find("*NAME_MAP")
    header = text[: header_end if header_end >= 0 else 4096]
    units = re.findall(r"^\*C_UNIT 1 PF$", header, flags=re.M)
    if len(units) != 1:
        print(f"handoff spef: {arguments.extracted} has {len(units)} lines '*C_UNIT 1 PF' in its header, expected 1")
        return 1

    # Scale the unit, which scales every capacitance of the file, as sign-off does for its RC corners
    for name, scale, output in arguments.corner:
        if float(scale) <= 0:
            print(f"handoff spef: scale {scale} of the {name} corner is not positive")
            return 1
        scaled = re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale} PF", text, count=1, flags=re.M)
        with open(output, "w") as spef:
            spef.write(scaled)
        print(f"handoff spef: {name} corner, capacitance unit {scale} PF, wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
