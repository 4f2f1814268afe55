#!/usr/bin/env python3
"""Pin table of a layout, the PINS section of its DEF."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout whose pins are kept")
    parser.add_argument("--source", required=True, help="the release and commit that the DEF was built from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Copy the PINS section
    lines = []
    inside = False
    units = None
    with open(arguments.def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = line
            if line.startswith("PINS "):
                inside = True
            if inside:
                lines.append(line)
            if line.startswith("END PINS"):
                break
    if not lines or not lines[-1].startswith("END PINS") or units is None:
        print(f"pins table: {arguments.def_file} has no complete PINS section or no units")
        return 1

    with open(arguments.output, "w") as table:
        table.write(f"# Pins of {arguments.source}, written by scripts/pins_table.py from its floorplan DEF\n")
        table.write(units)
        table.writelines(lines)
    print(f"pins table: {len(lines) - 2} lines of pins from {arguments.def_file} to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
