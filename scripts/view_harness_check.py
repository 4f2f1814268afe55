#!/usr/bin/env python3
"""Routed harness check."""

import argparse
import collections
import re
import sys


def lef_statements(path):
    """Yield the words of each line of a LEF file, without comments and property texts."""
    quoted = False
    with open(path) as lef:
        for line in lef:
            if quoted or '"' in line:
                quoted = quoted != (line.count('"') % 2 == 1)
                continue
            words = line.split("#")[0].replace(";", " ").split()
            if words:
                yield words


def read_technology(path):
    widths = {}
    order = []
    wiring = []
    vias = {}
    layer = None
    via = None
    via_layer = None
    for words in lef_statements(path):
        keyword = words[0].upper()
        if via is not None:
            if keyword == "END" and len(words) == 2 and words[1] == via:
                via = None
            elif keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT":
                vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
            continue
        if keyword == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
            if layer not in order:
                order.append(layer)
        elif layer and keyword == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in wiring:
            wiring.append(layer)
        elif layer and keyword == "WIDTH" and len(words) == 2 and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and keyword == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths, order, wiring, vias


def read_block(path):
    name = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    for words in lef_statements(path):
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return name, size, pins, obstructions


def def_sections(path):
    """Return the header words and the statements of each section of a DEF file."""
    sections = {}
    header = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section = words[0]
                    sections[section] = []
                    statement = []
                else:
                    header[words[0]] = words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    if statement:
                        sections[section].append(statement)
                    statement = []
                else:
                    statement.append(word)
    return header, sections


def read_points(words, start):
    """Read the coordinates of '( x y [ext] )' at words[start]; return them and the next index."""
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def wire_shapes(words, widths, vias, scale):
    """Turn the words of a net's routing into (layer, rect, via number) in database units."""
    shapes = []
    index = 0
    via_count = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            index += 1
            continue
        index += 1
        layer = words[index]
        index += 1
        width = int(round(widths[layer] * scale))
        point = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in ("STYLE", "MASK", "TAPERRULE"):
                index += 2
            elif word == "(":
                values, index = read_points(words, index)
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    (x1, y1, e1), (x2, y2) = point, (x, y)
                    half = width // 2
                    if y1 == y2:
                        low, high = sorted((x1, x2))
                        rect = (low - (e1 if x1 <= x2 else extension), y1 - half,
                                high + (extension if x1 <= x2 else e1), y1 + half)
                    else:
                        low, high = sorted((y1, y2))
                        rect = (x1 - half, low - (e1 if y1 <= y2 else extension),
                                x1 + half, high + (extension if y1 <= y2 else e1))
                    shapes.append((layer, rect, None))
                point = (x, y, extension)
            elif word == "RECT":
                values, index = read_points(words, index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), None))
            else:
                if word not in vias:
                    raise SystemExit(f"view harness check: via {word} has no definition")
                via_count += 1
                for via_layer, (x1, y1, x2, y2) in vias[word]:
                    rect = tuple(int(round(value * scale)) for value in (x1, y1, x2, y2))
                    shapes.append((via_layer, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2],
                                               point[1] + rect[3]), via_count))
                index += 1
    return shapes


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap(first, second):
    rect = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return rect if rect[0] < rect[2] and rect[1] < rect[3] else None


def connected(shapes, terminals):
    """Group the shapes and terminals of one net by contact; return the group of each terminal."""
    items = [(layer, rect) for layer, rect, via in shapes] + terminals
    parent = list(range(len(items)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[root(first)] = root(second)

    by_via = collections.defaultdict(list)
    for index, (layer, rect, via) in enumerate(shapes):
        if via is not None:
            by_via[via].append(index)
    for members in by_via.values():
        for member in members[1:]:
            join(members[0], member)
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if items[first][0] == items[second][0] and touches(items[first][1], items[second][1]):
                join(first, second)
    return [root(len(shapes) + index) for index in range(len(terminals))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--free", nargs="*", default=[], help="layers on which the chip may cross the block")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--straight", type=float, default=0.05,
                        help="largest share by which the crossing net of a free layer may exceed the straight line")
    arguments = parser.parse_args()

    failures = []
    widths, layer_order, wiring, vias = read_technology(arguments.tech)
    macro, size, block_pins, obstructions = read_block(arguments.lef)
    try:
        header, sections = def_sections(arguments.design)
    except OSError:
        print(f"view harness check: the router wrote no routed DEF {arguments.design}")
        with open(arguments.log) as log:
            for line in log:
                if line.startswith(("[ERROR", "Error:")):
                    print(f"view harness check: router: {line.strip()}")
        print("view abstract: FAIL")
        return 1
    scale = int(header["UNITS"][3])
    for statement in sections.get("VIAS", []):
        name = statement[1]
        vias[name] = []
        for index, word in enumerate(statement):
            if word == "RECT":
                values = [value for value in statement[index + 2:index + 12] if value not in ("(", ")")][:4]
                vias[name].append((statement[index + 1], tuple(int(value) / scale for value in values)))
        if not vias[name]:
            failures.append(f"via {name} of the DEF is not given by its shapes")
    free = set(arguments.free)
    print(f"view harness check: {arguments.design}")
    print(f"view harness check: abstract {macro} {size[0]} x {size[1]} um, obstructed layers "
          f"{' '.join(layer for layer in layer_order if layer in obstructions)}")
    print(f"view harness check: layers open to the chip over the block: {' '.join(sorted(free)) or 'none'}")

    # Find the block and its outline
    components = [statement for statement in sections["COMPONENTS"] if statement[2] == macro]
    if len(components) != 1:
        raise SystemExit(f"view harness check: the harness holds {len(components)} instances of {macro}")
    words = components[0]
    place = words.index("FIXED") if "FIXED" in words else None
    if place is None or words[place + 5] != "N":
        failures.append(f"the block {words[1]} is not placed FIXED in orientation N")
        place = words.index("PLACED")
    origin = (int(words[place + 2]), int(words[place + 3]))
    instance = words[1]
    outline = (origin[0], origin[1], origin[0] + int(round(size[0] * scale)), origin[1] + int(round(size[1] * scale)))
    print(f"view harness check: block {words[1]} placed at {origin[0] / scale} {origin[1] / scale}, outline "
          f"{' '.join(str(value / scale) for value in outline)} um")

    # Read the harness pins from the routed DEF
    harness_pins = {}
    for statement in sections["PINS"]:
        name = statement[1]
        layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else None
        placed = [index for index, word in enumerate(statement) if word in ("FIXED", "PLACED")]
        if layer is None or not placed:
            failures.append(f"harness pin {name} is not placed")
            continue
        start = statement.index("LAYER") + 2
        box, start = read_points(statement, start)
        corner, start = read_points(statement, start)
        x, y = int(statement[placed[0] + 2]), int(statement[placed[0] + 3])
        harness_pins[name] = (layer, (x + int(box[0]), y + int(box[1]), x + int(corner[0]), y + int(corner[1])))

    # List the nets and the supply pins that the harness leaves out
    kinds = {}
    with open(arguments.pins) as listing:
        next(listing)
        for line in listing:
            kind, pin, net, layer, edge = line.rstrip("\n").split("\t")
            if kind == "supply":
                print(f"view harness check: supply pin {pin} on {layer} left out, the chip's grid joins it")
            else:
                kinds[net] = kind

    # Read the router's report and log
    violations = []
    try:
        with open(arguments.drc) as report:
            for line in report:
                if line.startswith("violation type:"):
                    violations.append({"type": line.split(":", 1)[1].strip(), "sources": [], "layer": ""})
                elif line.strip().startswith("srcs:") and violations:
                    violations[-1]["sources"] = line.split(":", 1)[1].split()
                elif " on Layer " in line and violations:
                    violations[-1]["layer"] = line.split(" on Layer ")[1].strip()
    except OSError:
        failures.append(f"cannot read the router's report {arguments.drc}")
    print(f"view harness check: {len(violations)} violations in {arguments.drc}")
    for kind, count in sorted(collections.Counter(violation["type"] for violation in violations).items()):
        print(f"view harness check:   {count} {kind}")
    with open(arguments.log) as log:
        log_lines = log.readlines()
    if not any("Complete detail routing" in line for line in log_lines):
        failures.append("the router's log has no end of detailed routing")
    errors = [line.strip() for line in log_lines if line.startswith("[ERROR") or line.startswith("Error:")]
    for line in log_lines:
        if line.startswith("[WARNING GRT") and "congestion" in line:
            print(f"view harness check: router: {line.strip()}")
    access = [line.strip() for line in log_lines if line.startswith("[WARNING")
              and re.search(r"access|unrouted|not routed|unconnected|dangling", line, re.IGNORECASE)]
    for line in errors + access:
        print(f"view harness check: router: {line}")

    # Note the nets that the router could only take across the block
    through_block = collections.defaultdict(set)
    # The router names the block, or an obstruction where the abstract gives it a design-rule width
    for violation in violations:
        if f"inst:{instance}" in violation["sources"] or any(source.startswith("obstruction") for source in violation["sources"]):
            for source in violation["sources"]:
                if source.startswith("net:"):
                    through_block[source[4:]].add(violation["layer"])

    # Follow every net from its harness pin to the block pin or the far harness pin
    nets = {statement[1]: statement for statement in sections["NETS"]}
    reached = 0
    routed = 0
    unreached = []
    intrusions = collections.defaultdict(list)
    crossings = collections.defaultdict(list)
    lengths = {}
    spans = {}
    astray = collections.defaultdict(list)
    for net in sorted(kinds):
        statement = nets.get(net)
        if statement is None:
            unreached.append(f"{net}: not in the routed DEF")
            continue
        shapes = wire_shapes(statement, widths, vias, scale)
        if shapes:
            routed += 1
        terminals = []
        pin_shapes = []
        connections = statement[:statement.index("+")] if "+" in statement else statement
        for index, word in enumerate(connections):
            if word != "(" or index + 3 >= len(connections) or connections[index + 3] != ")":
                continue
            owner, pin = connections[index + 1], connections[index + 2]
            if owner == "PIN" and pin in harness_pins:
                terminals.append((harness_pins[pin][0], harness_pins[pin][1], f"harness pin {pin}"))
            elif owner != "PIN":
                for layer, rect in block_pins[pin]["shapes"]:
                    box = tuple(int(round(value * scale)) for value in rect)
                    box = (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
                    terminals.append((layer, box, f"block pin {pin}"))
                    pin_shapes.append((layer, box))
        groups = connected(shapes, [(layer, rect) for layer, rect, label in terminals])
        lengths[net] = sum(max(rect[2] - rect[0], rect[3] - rect[1]) - min(rect[2] - rect[0], rect[3] - rect[1])
                           for layer, rect, via in shapes if via is None)
        centres = [((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) for layer, rect, label in terminals]
        if len(centres) == 2:
            spans[net] = abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])
        ends = collections.defaultdict(set)
        for (layer, rect, label), group in zip(terminals, groups):
            ends[label].add(group)
        labels = sorted(ends)
        if net in through_block:
            unreached.append(f"{net}: reached only through the block's obstruction on {' '.join(sorted(through_block[net]))}")
        elif len(labels) == 2 and ends[labels[0]] & ends[labels[1]]:
            reached += 1
        else:
            unreached.append(f"{net}: {' and '.join(labels)} are not joined by wire")

        # Look for metal of the net inside the outline, apart from the block pin itself
        for layer, rect, via in shapes:
            part = overlap(rect, outline)
            if part is None:
                continue
            if kinds[net] == "cross" and net[len("cross_"):] not in free:
                astray[net].append(layer)
            if layer in free:
                crossings[layer].append(net)
                continue
            if any(layer == pin_layer and inside(part, box) for pin_layer, box in pin_shapes):
                continue
            intrusions[layer].append((net, part))

    # Report the routing
    signal_nets = sum(1 for kind in kinds.values() if kind == "signal")
    crossing_nets = sum(1 for kind in kinds.values() if kind == "cross")
    print(f"view harness check: {signal_nets} pin nets and {crossing_nets} crossing nets, {routed} with wire, "
          f"{reached} joined end to end")
    for line in unreached:
        print(f"view harness check: unreached {line}")
    for layer in layer_order:
        if intrusions.get(layer):
            nets_in = sorted({net for net, part in intrusions[layer]})
            net, part = intrusions[layer][0]
            print(f"view harness check: {len(intrusions[layer])} harness shapes of {len(nets_in)} nets enter the block "
                  f"on {layer}, first {net} at {' '.join(str(value / scale) for value in part)}")
            failures.append(f"harness wires enter the block on {layer}, which the chip may not cross")
    # Keep the crossing net of every blocked layer outside the outline, on every layer
    for net in sorted(astray):
        failures.append(f"{net} of a blocked layer runs over the block on {' '.join(sorted(set(astray[net])))}")
    for layer in sorted(free):
        crossing = f"cross_{layer}"
        if crossing in kinds:
            if crossing in crossings.get(layer, []):
                print(f"view harness check: {crossing} passes over the block on {layer}, which the chip keeps")
            else:
                failures.append(f"{crossing} does not pass over the block on {layer}, which the chip keeps")

            # Hold the crossing net to the straight line between its pins
            if crossing in spans:
                excess = lengths[crossing] / spans[crossing] - 1
                print(f"view harness check: {crossing} is {lengths[crossing] / scale:.2f} um long, "
                      f"{100 * excess:+.2f}% against {spans[crossing] / scale:.2f} um between its pins")
                if excess > arguments.straight:
                    failures.append(f"{crossing} is {100 * excess:.2f}% longer than the straight line, "
                                    f"more than {100 * arguments.straight:.0f}%")
            else:
                failures.append(f"{crossing} has no two pins to measure its length against")
    if violations:
        failures.append(f"the router reports {len(violations)} violations")
    if errors or access:
        failures.append(f"the router's log has {len(errors)} errors and {len(access)} warnings of pin access")
    if unreached:
        failures.append(f"{len(unreached)} nets are not joined end to end")

    # Write the summary
    with open(arguments.summary, "w") as summary:
        summary.write("item\tvalue\n")
        summary.write(f"signal pins\t{signal_nets}\n")
        summary.write(f"supply pins left out\t{sum(1 for pin in block_pins.values() if pin['use'] in ('POWER', 'GROUND'))}\n")
        summary.write(f"crossing nets\t{crossing_nets}\n")
        summary.write(f"nets routed\t{routed}\n")
        summary.write(f"nets joined\t{reached}\n")
        summary.write(f"router violations\t{len(violations)}\n")
        summary.write(f"router errors and access warnings\t{len(errors) + len(access)}\n")
        for layer in wiring:
            if layer in free:
                summary.write(f"shapes over the block {layer}\t{len(crossings.get(layer, []))}\n")
            else:
                summary.write(f"intrusions {layer}\t{len(intrusions.get(layer, []))}\n")

    for failure in failures:
        print(f"view abstract: {failure}")
    print(f"view abstract: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
