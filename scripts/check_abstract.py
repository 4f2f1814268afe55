#!/usr/bin/env python3
"""Abstract geometry check."""

import argparse
import sys

import abstract_geometry as geometry


def distance(first, second):
    """Return the spacing of two boxes, 0 where they touch or overlap."""
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    if dx and dy:
        return int((dx * dx + dy * dy) ** 0.5)
    return max(dx, dy)


def sides(box, open_edges, open_ends):
    """Yield the sides of a pin shape that face into the block."""
    x1, y1, x2, y2 = box
    vertical = y2 - y1 >= x2 - x1
    for name, edge in (("west", "west"), ("east", "east"), ("south", "south"), ("north", "north")):
        if edge in open_edges:
            continue
        if open_ends and ((vertical and name in ("south", "north")) or (not vertical and name in ("west", "east"))):
            continue
        yield name


def gap_beside(box, side, blockers, depth):
    """Return the smallest and the largest distance from one side of a box to the blockers in front of it."""
    x1, y1, x2, y2 = box
    if side == "west":
        strip, low, high = (x1 - depth, y1, x1, y2), y1, y2
    elif side == "east":
        strip, low, high = (x2, y1, x2 + depth, y2), y1, y2
    elif side == "south":
        strip, low, high = (x1, y1 - depth, x2, y1), x1, x2
    else:
        strip, low, high = (x1, y2, x2, y2 + depth), x1, x2
    across = side in ("west", "east")
    found = []
    for blocker in blockers:
        if blocker[0] >= strip[2] or blocker[2] <= strip[0] or blocker[1] >= strip[3] or blocker[3] <= strip[1]:
            continue
        if side == "west":
            gap = x1 - blocker[2]
        elif side == "east":
            gap = blocker[0] - x2
        elif side == "south":
            gap = y1 - blocker[3]
        else:
            gap = blocker[1] - y2
        span = (blocker[1], blocker[3]) if across else (blocker[0], blocker[2])
        found.append((max(gap, 0), max(span[0], low), min(span[1], high)))

    # Walk the side in pieces between the ends of the blockers
    cuts = sorted({low, high} | {start for gap, start, end in found} | {end for gap, start, end in found})
    cuts = [cut for cut in cuts if low <= cut <= high]
    smallest, largest = None, 0
    for start, end in zip(cuts, cuts[1:]):
        gaps = [gap for gap, first, last in found if first <= start and last >= end]
        piece = min(gaps) if gaps else depth
        smallest = piece if smallest is None else min(smallest, piece)
        largest = max(largest, piece)
    return smallest if smallest is not None else depth, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--wiring", nargs="+", required=True, help="layers that the block wires on, which must be obstructed")
    parser.add_argument("--free", nargs="*", default=[], help="layers that the chip keeps, which must stay open")
    parser.add_argument("--open-strap-ends", action="store_true", help="power straps must be open to both ends of the die")
    arguments = parser.parse_args()

    rules = geometry.read_rules(arguments.tech)
    size, pins, obstructions, rule_widths = geometry.read_abstract(arguments.lef)
    failures = []
    print(f"abstract check: {arguments.lef}, {geometry.to_um(size[0])} x {geometry.to_um(size[1])} um, {len(pins)} pins")

    # Check the obstructed layers
    for layer in arguments.wiring:
        if layer not in obstructions:
            failures.append(f"the wiring layer {layer} has no obstruction")
    for layer in sorted(obstructions, key=geometry.natural_key):
        if layer not in arguments.wiring:
            failures.append(f"{layer} is obstructed but is no wiring layer of the block")
    for layer in arguments.free:
        if layer in obstructions:
            failures.append(f"{layer} belongs to the chip but is obstructed")

    print("layer\tminimum width\tminimum spacing\tallowed clearance\tpin shapes\tsmallest clearance\tlargest gap\tfree area outside cut-outs")
    for layer in arguments.wiring:
        if layer not in obstructions or layer not in rules:
            continue
        width = rules[layer]["width"]
        spacing = rules[layer]["spacing"]
        depth = 2 * spacing + width
        boxes = obstructions[layer]
        if rule_widths.get(layer) != width:
            failures.append(f"the obstruction of {layer} is not given the minimum width {geometry.to_um(width)} um for spacing")

        # Measure the clearance and the gap beside every pin shape of the layer
        shapes = [(pin, entry, box) for pin, entry in pins.items() for shape_layer, box in entry["shapes"] if shape_layer == layer]
        smallest_clearance = None
        largest_gap = 0
        for pin, entry, box in shapes:
            supply = geometry.is_supply(entry)
            clearance = min((distance(box, obstruction) for obstruction in boxes), default=depth)
            smallest_clearance = clearance if smallest_clearance is None else min(smallest_clearance, clearance)
            if clearance == 0:
                failures.append(f"pin {pin} on {layer} is covered by the obstruction")
            elif clearance < spacing:
                failures.append(f"pin {pin} on {layer} is {geometry.to_um(clearance)} um from the obstruction, "
                                f"under the spacing of {geometry.to_um(spacing)} um")
            others = [other for name, other_entry, other in shapes if other is not box]
            open_edges = [] if supply else geometry.edges_of(box, size)
            for side in sides(box, open_edges, supply and arguments.open_strap_ends):
                low, high = gap_beside(box, side, boxes + others, depth)
                largest_gap = max(largest_gap, high)
                if high >= depth:
                    failures.append(f"a wire fits beside pin {pin} on {layer}: the {side} gap reaches "
                                    f"{geometry.to_um(high)} um, the room for a wire is {geometry.to_um(depth)} um")

        # Find open area that no cut-out allows
        allowed = geometry.cutouts(pins, layer, depth, size, arguments.open_strap_ends)
        free = geometry.subtract((0, 0, size[0], size[1]), boxes)
        stray = []
        for box in free:
            stray.extend(geometry.subtract(box, allowed))
        stray_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in stray)
        if stray:
            largest = max(stray, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
            failures.append(f"{layer} is open outside the cut-outs over {stray_area / geometry.SCALE ** 2:.4f} um2, "
                            f"largest at {' '.join(geometry.to_um(value) for value in largest)}")
        print(f"{layer}\t{geometry.to_um(width)}\t{geometry.to_um(spacing)}\t{geometry.to_um(spacing)} to under "
              f"{geometry.to_um(depth)}\t{len(shapes)}\t{geometry.to_um(smallest_clearance) if shapes else '-'}\t"
              f"{geometry.to_um(largest_gap) if shapes else '-'}\t{stray_area / geometry.SCALE ** 2:.4f} um2")

    for failure in failures[:40]:
        print(f"abstract check: {failure}")
    if len(failures) > 40:
        print(f"abstract check: {len(failures) - 40} more failures")
    print(f"abstract check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
