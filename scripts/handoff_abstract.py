#!/usr/bin/env python3
"""Obstructions of the abstract."""

import argparse
import sys

import abstract_geometry as geometry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--lef", required=True, help="abstract to rewrite in place")
    parser.add_argument("--open-strap-ends", action="store_true",
                        help="open the cut-out of every power strap to both ends of the die, where the chip continues it")
    arguments = parser.parse_args()

    rules = geometry.read_rules(arguments.tech)
    size, pins, written, _ = geometry.read_abstract(arguments.lef)
    print(f"handoff abstract: {arguments.lef}, {geometry.to_um(size[0])} x {geometry.to_um(size[1])} um")

    # Keep the routing layers of the written obstructions and drop the rest
    layers = sorted((layer for layer in written if layer in rules), key=lambda name: list(rules).index(name))
    dropped = sorted(layer for layer in written if layer not in rules)
    print(f"handoff abstract: obstruct {' '.join(layers)}")
    print(f"handoff abstract: drop the obstructions of {' '.join(dropped) or 'no layer'}, which are not routing layers")
    if not layers:
        print("handoff abstract: FAIL the written abstract obstructs no routing layer")
        return 1

    # Cut every pin shape out of its own layer with the minimum spacing of that layer
    # The obstruction is given the minimum width for spacing, because as a shape of the whole die it would take the
    # wide-metal spacing, which on ASAP7's M4 and M5 is larger than the cut-out may be, and no wire could reach a pin.
    lines = ["  OBS\n"]
    for layer in layers:
        clearance = rules[layer]["spacing"]
        holes = geometry.cutouts(pins, layer, clearance, size, arguments.open_strap_ends)
        boxes = geometry.subtract((0, 0, size[0], size[1]), holes)
        print(f"handoff abstract: {layer} clearance {geometry.to_um(clearance)} um, {len(holes)} cut-outs, "
              f"{len(boxes)} rectangles")
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {geometry.to_um(rules[layer]['width'])} ;\n")
        for box in boxes:
            lines.append(f"      RECT  {' '.join(geometry.to_um(value) for value in box)} ;\n")
    lines.append("  END\n")

    # Replace the obstruction section of the file
    with open(arguments.lef) as lef:
        text = lef.readlines()
    starts = [index for index, line in enumerate(text) if line.strip() == "OBS"]
    if len(starts) != 1:
        print(f"handoff abstract: FAIL expected one OBS section, found {len(starts)}")
        return 1
    end = next(index for index in range(starts[0] + 1, len(text)) if text[index].strip() == "END")
    text[starts[0]:end + 1] = lines
    with open(arguments.lef, "w") as lef:
        lef.writelines(text)
    print(f"handoff abstract: wrote {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
