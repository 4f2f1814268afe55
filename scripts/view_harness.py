#!/usr/bin/env python3
"""Harness for the abstract."""

import argparse
import os
import sys


def read_technology(path):
    layers = []
    layer = None
    quoted = False
    with open(path) as lef:
        for line in lef:
            # Skip the text of LEF58 properties, which repeats keywords
            if quoted or '"' in line:
                quoted = quoted != (line.count('"') % 2 == 1)
                continue
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "direction": None, "pitch": None, "width": None}
            elif layer and words[0] == "TYPE":
                if layer["type"] is None and words[1] == "ROUTING":
                    layers.append(layer)
                layer["type"] = words[1]
            elif layer and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif layer and words[0] == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = max(float(value) for value in words[1:])
            elif layer and words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                layer["width"] = float(words[1])
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
                layer = None
    return layers


def read_block(path):
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return name, size, pins


def layer_range(layers, text):
    names = [layer["name"] for layer in layers]
    low, high = text.split("-")
    return layers[names.index(low):names.index(high) + 1]


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    if x1 <= 0.0:
        return "west"
    if x2 >= size[0]:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= size[1]:
        return "north"
    return None


def dbu(value):
    return int(round(value * 1000))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--layers", required=True, help="routing layers of the harness, LOW-HIGH")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--cross", required=True)
    parser.add_argument("--no-crossing", action="store_true", help="leave out the crossing nets, to make room for a grid")
    arguments = parser.parse_args()

    layers = read_technology(arguments.tech)
    harness_layers = layer_range(layers, arguments.layers)
    macro, size, pins = read_block(arguments.lef)
    margin = arguments.margin
    width = size[0] + 2 * margin
    height = size[1] + 2 * margin
    print(f"view harness: block {macro} of {size[0]:.3f} x {size[1]:.3f} um, margin {margin:.3f} um, "
          f"die {width:.3f} x {height:.3f} um")
    print(f"view harness: routing layers {' '.join(layer['name'] for layer in harness_layers)}")

    # Face every signal pin with a harness pin of its size on the same edge
    harness_pins = []
    nets = []
    supplies = []
    failures = []
    for pin, entry in sorted(pins.items()):
        if entry["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        placed = [(layer, rect, edge_of(rect, size)) for layer, rect in entry["shapes"]]
        placed = [shape for shape in placed if shape[2]]
        if not placed and entry["shapes"]:
            # Face a pin that lies inside the block from its nearest edge, and let the router show whether it reaches it
            layer, rect = entry["shapes"][0]
            distances = {"west": rect[0], "east": size[0] - rect[2], "south": rect[1], "north": size[1] - rect[3]}
            edge = min(distances, key=distances.get)
            print(f"view harness: pin {pin} lies {distances[edge]:.3f} um inside the {edge} edge")
            placed = [(layer, rect, edge)]
        if not placed:
            failures.append(f"pin {pin} has no shape")
            continue
        layer, rect, edge = placed[0]
        x1, y1, x2, y2 = rect
        if edge == "west":
            box = (0.0, y1 + margin, x2 - x1, y2 + margin)
        elif edge == "east":
            box = (width - (x2 - x1), y1 + margin, width, y2 + margin)
        elif edge == "south":
            box = (x1 + margin, 0.0, x2 + margin, y2 - y1)
        else:
            box = (x1 + margin, height - (y2 - y1), x2 + margin, height)
        harness_pins.append({"name": pin, "net": pin, "direction": entry["direction"], "layer": layer, "box": box,
                             "edge": edge, "kind": "signal"})
        nets.append((pin, pin, pin))
    print(f"view harness: {len(nets)} signal pins faced, supply pins left out: {' '.join(supplies) or 'none'}")

    # Add one crossing net on each layer, from edge to edge through the middle of the block
    # A crossing net takes the straight way through the block wherever the abstract leaves a layer open, so it finds an
    # obstruction that is missing even where no pin stands near.
    for layer in [] if arguments.no_crossing else harness_layers:
        pitch = layer["pitch"]
        wire = layer["width"]
        horizontal = layer["direction"] == "HORIZONTAL"
        edges = ("west", "east") if horizontal else ("south", "north")
        span = size[1] if horizontal else size[0]
        taken = sorted(
            (pin["box"][1] + pin["box"][3]) / 2 - margin if horizontal else (pin["box"][0] + pin["box"][2]) / 2 - margin
            for pin in harness_pins if pin["edge"] in edges and pin["layer"] == layer["name"])
        bounds = [0.0] + taken + [span]
        gaps = [(low, high) for low, high in zip(bounds, bounds[1:]) if high - low >= 6 * pitch]
        if not gaps:
            failures.append(f"no room for a crossing net on {layer['name']}")
            continue
        low, high = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - span / 2))
        centre = margin + (low + high) / 2
        net = f"cross_{layer['name']}"
        for edge, direction in zip(edges, ("INPUT", "OUTPUT")):
            # Leave the exact place to the router's pin placer, which puts the pin on a track of the edge
            position = {"west": (0.0, centre), "east": (width, centre), "south": (centre, 0.0), "north": (centre, height)}
            x, y = position[edge]
            # Make the pin four pitches deep, because three left a minimum-step violation at the M9 pin of ASAP7
            along, across = wire, 4 * pitch
            box = (x, y, across, along) if horizontal else (x, y, along, across)
            harness_pins.append({"name": f"{net}_{edge}", "net": net, "direction": direction, "layer": layer["name"],
                                 "box": box, "edge": edge, "kind": "cross"})
        nets.append((net, f"{net}_{edges[0]}", f"{net}_{edges[1]}"))
        print(f"view harness: crossing net {net} from {edges[0]} to {edges[1]} at {centre:.3f} um")

    # Write the harness DEF
    os.makedirs(os.path.dirname(os.path.abspath(arguments.design)), exist_ok=True)
    with open(arguments.design, "w") as design:
        design.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN view_harness ;\n")
        design.write("UNITS DISTANCE MICRONS 1000 ;\n")
        design.write(f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;\n")
        design.write("COMPONENTS 1 ;\n")
        design.write(f"- u_block {macro} + FIXED ( {dbu(margin)} {dbu(margin)} ) N ;\nEND COMPONENTS\n")
        design.write(f"PINS {len(harness_pins)} ;\n")
        for pin in harness_pins:
            design.write(f"- {pin['name']} + NET {pin['net']} + DIRECTION {pin['direction']} + USE SIGNAL")
            if pin["kind"] == "cross":
                design.write(" ;\n")
                continue
            x1, y1, x2, y2 = (dbu(value) for value in pin["box"])
            design.write(f"\n  + LAYER {pin['layer']} ( 0 0 ) ( {x2 - x1} {y2 - y1} ) + FIXED ( {x1} {y1} ) N ;\n")
        design.write("END PINS\n")
        design.write(f"NETS {len(nets)} ;\n")
        for net, first, second in nets:
            if net.startswith("cross_"):
                design.write(f"- {net} ( PIN {first} ) ( PIN {second} ) + USE SIGNAL ;\n")
            else:
                design.write(f"- {net} ( PIN {first} ) ( u_block {second} ) + USE SIGNAL ;\n")
        design.write("END NETS\nEND DESIGN\n")
    print(f"view harness: wrote {arguments.design} with {len(harness_pins)} pins and {len(nets)} nets")

    # List the pins, and the crossing pins with their centre and size for the pin placer
    with open(arguments.pins, "w") as listing:
        listing.write("kind\tpin\tnet\tlayer\tedge\n")
        for pin in harness_pins:
            listing.write(f"{pin['kind']}\t{pin['name']}\t{pin['net']}\t{pin['layer']}\t{pin['edge']}\n")
        for pin in supplies:
            layers_of_pin = sorted({layer for layer, rect in pins[pin]["shapes"]})
            listing.write(f"supply\t{pin}\t-\t{','.join(layers_of_pin)}\t-\n")
    with open(arguments.cross, "w") as listing:
        for pin in harness_pins:
            if pin["kind"] == "cross":
                values = " ".join(f"{value:.4f}" for value in pin["box"])
                listing.write(f"{pin['name']} {pin['layer']} {values}\n")

    for failure in failures:
        print(f"view harness: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
