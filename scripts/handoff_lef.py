#!/usr/bin/env python3
"""Abstract check."""

import argparse
import collections
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin]["shapes"].append((layer, [float(value) for value in words[1:5]]))
    return size, pins, obstructions


def used_layers(path):
    layers = set()
    wiring = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    with open(path) as design:
        section = None
        for line in design:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section:
                layers.update(wiring.findall(line))
    return layers


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if x1 <= 0.0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    if y1 <= 0.0:
        edges.append("south")
    if y2 >= height:
        edges.append("north")
    return edges


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--free", nargs="*", default=[], help="layers that the chip keeps and the abstract must leave open")
    arguments = parser.parse_args()

    size, pins, obstructions = read_lef(arguments.lef)
    layers = used_layers(arguments.design)
    failures = []
    print(f"handoff lef: {arguments.lef}, {size[0]} x {size[1]} um, {len(pins)} pins")

    # Check the obstructions against the layers that the layout uses
    metals = sorted(layers, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    print(f"handoff lef: layers in use {' '.join(metals)}")
    print(f"handoff lef: obstructed layers {' '.join(sorted(obstructions))}")
    for layer in metals:
        if layer not in obstructions:
            failures.append(f"layer {layer} is in use but has no obstruction")
    for layer in arguments.free:
        if layer in obstructions:
            failures.append(f"layer {layer} belongs to the chip but is obstructed")
        if layer in layers:
            failures.append(f"layer {layer} belongs to the chip but the layout uses it")

    # List the signal pins by edge and layer
    groups = collections.defaultdict(set)
    for pin, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        places = {(edge, layer) for layer, rect in entry["shapes"] for edge in edge_of(rect, size)}
        if not places:
            failures.append(f"pin {pin} lies on no edge")
        for edge, layer in places:
            groups[(edge, layer, entry["direction"].lower())].add(pin)
    print("edge\tlayer\tdirection\tpins\tports")
    for key in sorted(groups):
        ports = " ".join(sorted({bus_name(pin) for pin in groups[key]}))
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{len(groups[key])}\t{ports}")

    # List the supply pins
    for pin, entry in sorted(pins.items()):
        if entry["use"] in ("POWER", "GROUND"):
            layers_of_pin = sorted({layer for layer, rect in entry["shapes"]})
            print(f"supply\t{pin}\t{' '.join(layers_of_pin)}\t{len(entry['shapes'])} shapes")

    for failure in failures:
        print(f"handoff lef: {failure}")
    print(f"handoff lef: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
