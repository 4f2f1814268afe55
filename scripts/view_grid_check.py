#!/usr/bin/env python3
"""Chip grid check."""

import argparse
import collections
import sys

import abstract_geometry as geometry


def apart(first, second):
    """Return the spacing of two boxes, 0 where they touch or overlap."""
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return int((dx * dx + dy * dy) ** 0.5) if dx and dy else max(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--shapes", required=True, help="listing of the grid shapes")
    arguments = parser.parse_args()

    rules = geometry.read_rules(arguments.tech)
    size, pins, obstructions, rule_widths = geometry.read_abstract(arguments.lef)
    margin = geometry.to_dbu(arguments.margin)
    failures = []

    def place(box):
        return (box[0] + margin, box[1] + margin, box[2] + margin, box[3] + margin)

    # Read the grid and the block's supply shapes
    shapes = []
    with open(arguments.shapes) as listing:
        next(listing)
        for line in listing:
            net, name, layer, *values = line.split()
            shapes.append({"net": net, "name": name, "layer": layer, "box": tuple(int(value) for value in values), "block": False})
    block_shapes = []
    for net in ("VDD", "VSS"):
        for index, (layer, box) in enumerate(pins.get(net, {"shapes": []})["shapes"]):
            block_shapes.append({"net": net, "name": f"{net} pin shape {index}", "layer": layer, "box": place(box), "block": True})
    print(f"view grid check: {len(shapes)} grid shapes, {len(block_shapes)} supply shapes of the abstract")

    # Keep every grid shape off the block's obstructions by the layer's spacing
    for shape in shapes:
        spacing = rules.get(shape["layer"], {}).get("spacing")
        for box in obstructions.get(shape["layer"], []):
            gap = apart(shape["box"], place(box))
            if gap == 0 or (spacing and gap < spacing):
                failures.append(f"{shape['name']} on {shape['layer']} lies {geometry.to_um(gap)} um from the block's obstruction")
                break

    # Look for shorts and spacing faults between the nets
    everything = shapes + block_shapes
    by_layer = collections.defaultdict(list)
    for shape in everything:
        by_layer[shape["layer"]].append(shape)
    for layer, group in by_layer.items():
        spacing = rules.get(layer, {}).get("spacing", 0)
        vdd = [shape for shape in group if shape["net"] == "VDD"]
        vss = [shape for shape in group if shape["net"] == "VSS"]
        for first in vdd:
            for second in vss:
                gap = apart(first["box"], second["box"])
                if gap == 0:
                    failures.append(f"short on {layer}: {first['name']} and {second['name']}")
                elif gap < spacing:
                    failures.append(f"{first['name']} and {second['name']} on {layer} are {geometry.to_um(gap)} um apart")

    # Join the shapes of each net that touch on a layer or belong to one via
    parent = list(range(len(everything)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for layer, group in by_layer.items():
        indices = [index for index, shape in enumerate(everything) if shape["layer"] == layer]
        for position, first in enumerate(indices):
            for second in indices[position + 1:]:
                if everything[first]["net"] == everything[second]["net"] and apart(everything[first]["box"], everything[second]["box"]) == 0:
                    parent[root(first)] = root(second)
    members = collections.defaultdict(list)
    for index, shape in enumerate(everything):
        if not shape["block"]:
            members[shape["name"]].append(index)
    for indices in members.values():
        for index in indices[1:]:
            parent[root(index)] = root(indices[0])

    # Count the supply shapes that reach the grid of their net
    print("net\tsupply shapes in the abstract\tjoined to the grid\tgrid parts")
    for net in ("VDD", "VSS"):
        grid = {root(index) for index, shape in enumerate(everything) if shape["net"] == net and not shape["block"]}
        own = [index for index, shape in enumerate(everything) if shape["net"] == net and shape["block"]]
        joined = [index for index in own if root(index) in grid]
        parts = {root(index) for index, shape in enumerate(everything) if shape["net"] == net}
        print(f"{net}\t{len(own)}\t{len(joined)}\t{len(parts)}")
        if not own:
            failures.append(f"the abstract has no {net} shape")
        for index in own:
            if index not in joined:
                failures.append(f"{everything[index]['name']} at {' '.join(geometry.to_um(value) for value in everything[index]['box'])} is not joined to the grid")
        if len(parts) != 1:
            failures.append(f"the {net} grid falls into {len(parts)} parts")

    for failure in failures[:40]:
        print(f"view grid check: {failure}")
    if len(failures) > 40:
        print(f"view grid check: {len(failures) - 40} more failures")
    print(f"view grid check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
