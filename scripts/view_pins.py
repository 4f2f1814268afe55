#!/usr/bin/env python3
"""Pins of the hand-off views."""

import argparse
import collections
import re
import sys

import klayout.db as db


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return size, pins


def read_liberty(path, cell_name):
    """Return the bit pins with their direction, the buses with their range and the supply pins of one cell."""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')
    types = {}
    pins = {}
    buses = {}
    supplies = []
    stack = []
    position = 0
    while True:
        match = token.search(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            stack.append({"group": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}})
        elif match.group(3) and stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip('"')
        elif match.group(5) and stack:
            group = stack.pop()
            attributes = group["attributes"]
            in_cell = any(outer["group"] == "cell" and outer["name"] == cell_name for outer in stack)
            if group["group"] == "type" and not in_cell:
                types[group["name"]] = attributes
            elif in_cell and group["group"] == "pg_pin":
                supplies.append(group["name"])
            elif in_cell and group["group"] == "bus":
                buses[group["name"]] = attributes
            elif in_cell and group["group"] == "pin":
                direction = attributes.get("direction")
                if direction is None and stack and stack[-1]["group"] == "bus":
                    direction = stack[-1]["attributes"].get("direction")
                pins[group["name"]] = direction or ""
    ranges = {}
    for bus, attributes in buses.items():
        bus_type = types.get(attributes.get("bus_type"), {})
        ranges[bus] = (int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1)), int(bus_type.get("bit_width", 0)))
    return pins, ranges, supplies


def read_netlist(path, module):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"view pins: {path} has no module {module}")
    pins = {}
    ranges = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        direction, msb, lsb, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if msb is None:
                pins[name] = direction
            else:
                ranges[name] = (int(msb), int(lsb), abs(int(msb) - int(lsb)) + 1)
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    pins[f"{name}[{bit}]"] = direction
    return pins, ranges


def read_layer_map(path):
    """Return the pin and label layers of each metal and the die layer from a KLayout technology or a stream map."""
    pin_layers = {}
    label_layers = {}
    die = None
    with open(path) as mapping:
        text = mapping.read()
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if entries:
        for name, layer, datatype in entries:
            if name == "DIEAREA":
                die = (int(layer), int(datatype))
            elif name.endswith(".PIN"):
                pin_layers[name[:-4]] = (int(layer), int(datatype))
            elif name.endswith(".LABEL"):
                label_layers[name[:-6]] = (int(layer), int(datatype))
        return pin_layers, label_layers, die
    for line in text.splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "DIEAREA":
            die = (layer, datatype)
        elif name == "NAME" and purposes[0].endswith("/PIN"):
            label_layers[purposes[0].split("/")[0]] = (layer, datatype)
        elif "PIN" in purposes and "NET" not in purposes:
            # The drawn layer also lists PIN among its purposes, so the pin layer is the entry that holds pins alone
            pin_layers[name] = (layer, datatype)
    return pin_layers, label_layers, die


def compare_ports(reference_name, reference, other_name, other, mismatches):
    for pin in sorted(set(reference) - set(other)):
        mismatches.append(f"{pin} is in the {reference_name} but not in the {other_name}")
    for pin in sorted(set(other) - set(reference)):
        mismatches.append(f"{pin} is in the {other_name} but not in the {reference_name}")
    for pin in sorted(set(reference) & set(other)):
        if reference[pin] != other[pin]:
            mismatches.append(f"{pin} is {reference[pin]} in the {reference_name} but {other[pin]} in the {other_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", default="pmcw_top")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    mismatches = []
    counts = collections.Counter()

    # Ports of the abstract
    size, lef_pins = read_lef(arguments.lef)
    signals = {pin: entry["direction"] for pin, entry in lef_pins.items() if entry["use"] not in ("POWER", "GROUND")}
    lef_supplies = sorted(pin for pin, entry in lef_pins.items() if entry["use"] in ("POWER", "GROUND"))
    lef_buses = collections.defaultdict(list)
    for pin in signals:
        base, bit = split_bit(pin)
        if bit is not None:
            lef_buses[base].append(bit)
    print(f"view pins: abstract {arguments.lef}, {len(signals)} signal pins in {len(lef_buses)} buses, "
          f"supplies {' '.join(lef_supplies)}")
    for bus, bits in sorted(lef_buses.items()):
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            mismatches.append(f"bus {bus} of the abstract has gaps in its bits")

    # Ports of the timing models
    for corner, path in arguments.lib:
        lib_pins, lib_ranges, lib_supplies = read_liberty(path, arguments.top)
        name = f"{corner} model"
        print(f"view pins: {name} {path}, {len(lib_pins)} pins in {len(lib_ranges)} buses, supplies {' '.join(lib_supplies)}")
        before = len(mismatches)
        compare_ports("abstract", signals, name, lib_pins, mismatches)
        for bus in sorted(set(lef_buses) | set(lib_ranges)):
            if bus not in lib_ranges:
                mismatches.append(f"bus {bus} of the abstract is no bus of the {name}")
                continue
            if bus not in lef_buses:
                mismatches.append(f"bus {bus} of the {name} is no bus of the abstract")
                continue
            first, last, width = lib_ranges[bus]
            members = sorted(split_bit(pin)[1] for pin in lib_pins if split_bit(pin)[0] == bus)
            if width != len(lef_buses[bus]) or abs(first - last) + 1 != width or members != sorted(lef_buses[bus]):
                mismatches.append(f"bus {bus} is [{first}:{last}] of width {width} with {len(members)} pins in the {name}, "
                                  f"{len(lef_buses[bus])} pins in the abstract")
        if sorted(lib_supplies) != lef_supplies:
            mismatches.append(f"the {name} has supplies {' '.join(sorted(lib_supplies))}, the abstract {' '.join(lef_supplies)}")
        counts[f"{corner} model"] = len(mismatches) - before
        print(f"view pins: abstract against the {name}: names, directions, bus widths, supplies, "
              f"{len(mismatches) - before} mismatches")

    # Ports of the netlist
    net_pins, net_ranges = read_netlist(arguments.netlist, arguments.top)
    print(f"view pins: netlist {arguments.netlist}, {len(net_pins)} pins in {len(net_ranges)} buses, no supply ports")
    before = len(mismatches)
    compare_ports("abstract", signals, "netlist", net_pins, mismatches)
    for bus in sorted(set(lef_buses) | set(net_ranges)):
        if bus not in net_ranges or bus not in lef_buses:
            mismatches.append(f"bus {bus} is a bus of only one of the abstract and the netlist")
        elif net_ranges[bus][2] != len(lef_buses[bus]):
            mismatches.append(f"bus {bus} is [{net_ranges[bus][0]}:{net_ranges[bus][1]}] in the netlist, "
                              f"{len(lef_buses[bus])} pins in the abstract")
    for corner, path in arguments.lib:
        lib_pins, lib_ranges, lib_supplies = read_liberty(path, arguments.top)
        for bus in sorted(set(lib_ranges) & set(net_ranges)):
            if lib_ranges[bus][:2] != net_ranges[bus][:2]:
                mismatches.append(f"bus {bus} is [{lib_ranges[bus][0]}:{lib_ranges[bus][1]}] in the {corner} model but "
                                  f"[{net_ranges[bus][0]}:{net_ranges[bus][1]}] in the netlist")
    counts["netlist"] = len(mismatches) - before
    print(f"view pins: abstract and models against the netlist: names, directions, bus ranges, "
          f"{len(mismatches) - before} mismatches")

    # Outline and pin shapes of the layout
    pin_layers, label_layers, die_layer = read_layer_map(arguments.layer_map)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"view pins: {arguments.gds} has no cell {arguments.top}")
    scale = 1 / layout.dbu
    before = len(mismatches)
    box = top.dbbox()
    print(f"view pins: layout {arguments.gds}, bounding box {box.left} {box.bottom} {box.right} {box.top} um")
    if die_layer is None:
        mismatches.append("the layer map names no die layer")
    else:
        index = layout.find_layer(*die_layer)
        die = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        die_box = die.bbox().to_dtype(layout.dbu)
        print(f"view pins: die on {die_layer[0]}/{die_layer[1]}: {die_box.left} {die_box.bottom} {die_box.right} {die_box.top} um, "
              f"abstract SIZE {size[0]} x {size[1]} um")
        if die.is_empty():
            mismatches.append(f"the layout has no die shape on {die_layer[0]}/{die_layer[1]}")
        elif (round(die_box.left * scale), round(die_box.bottom * scale), round(die_box.right * scale),
              round(die_box.top * scale)) != (0, 0, round(size[0] * scale), round(size[1] * scale)):
            mismatches.append(f"the die of the layout is {die_box.width()} x {die_box.height()} um at "
                              f"{die_box.left} {die_box.bottom}, the abstract SIZE {size[0]} x {size[1]} um")
    counts["die"] = len(mismatches) - before

    # Collect the pin shapes and labels of every metal, from the top cell alone
    # The cells of the kit carry pin shapes and labels of their own on the same layers, which are not the block's.
    before = len(mismatches)
    shapes = {}
    labels = []
    for metal, pair in pin_layers.items():
        index = layout.find_layer(*pair)
        shapes[metal] = list(db.Region(top.shapes(index)).merged().each()) if index is not None else []
    for metal, pair in label_layers.items():
        index = layout.find_layer(*pair)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.append((metal, shape.text.string, db.Point(shape.text.x, shape.text.y)))
    print(f"view pins: {sum(len(polygons) for polygons in shapes.values())} pin shapes and {len(labels)} labels in the layout")
    labels_in = collections.defaultdict(list)
    for metal, name, point in labels:
        for polygon in shapes.get(metal, []):
            if polygon.inside(point) or polygon.bbox().contains(point):
                labels_in[(metal, id(polygon))].append(name)

    # Cover every pin box of the abstract with a pin shape of its own name
    for pin, entry in sorted(lef_pins.items()):
        labelled = False
        for metal, rect in entry["shapes"]:
            if metal not in shapes:
                mismatches.append(f"pin {pin} is on {metal}, which has no pin layer in the map")
                continue
            target = db.Region(db.Box(*(round(value * scale) for value in rect)))
            covering = [polygon for polygon in shapes[metal] if (target - db.Region(polygon)).is_empty()]
            if not covering:
                mismatches.append(f"no pin shape of the layout covers pin {pin} at {' '.join(str(value) for value in rect)} on {metal}")
                continue
            names = {name for polygon in covering for name in labels_in.get((metal, id(polygon)), [])}
            if names and pin not in names:
                mismatches.append(f"pin {pin} on {metal} is covered by a shape labelled {' '.join(sorted(names))}")
            labelled = labelled or pin in names
        if not labelled and entry["shapes"]:
            mismatches.append(f"pin {pin} has no label of its name on its pin shapes")
    print(f"view pins: {sum(len(entry['shapes']) for entry in lef_pins.values())} pin boxes of the abstract against the layout")

    # Match every label of the layout with a pin of the abstract on the same metal
    for metal, name, point in labels:
        if name not in lef_pins:
            mismatches.append(f"label {name} on {metal} of the layout is no pin of the abstract")
        elif metal not in {layer for layer, rect in lef_pins[name]["shapes"]}:
            mismatches.append(f"label {name} is on {metal} in the layout but not in the abstract")
    counts["layout pins"] = len(mismatches) - before
    print(f"view pins: pin shapes and labels against the abstract, {len(mismatches) - before} mismatches")

    # Write the summary
    with open(arguments.summary, "w") as summary:
        summary.write("item\tvalue\n")
        for item, count in counts.items():
            summary.write(f"pin mismatches {item}\t{count}\n")
    for mismatch in mismatches[:40]:
        print(f"view pins: {mismatch}")
    if len(mismatches) > 40:
        print(f"view pins: and {len(mismatches) - 40} more")
    print(f"view pins: {len(mismatches)} mismatches")
    print(f"view pins: {'FAIL' if mismatches else 'PASS'}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
