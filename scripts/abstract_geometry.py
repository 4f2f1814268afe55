"""Abstract geometry."""

import re

SCALE = 1000


def to_dbu(value):
    return int(round(float(value) * SCALE))


def to_um(value):
    text = f"{value / SCALE:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def lef_words(path):
    """Yield the words of each statement line of a LEF file, without comments and property texts."""
    quoted = False
    with open(path) as lef:
        for line in lef:
            if quoted or '"' in line:
                quoted = quoted != (line.count('"') % 2 == 1)
                continue
            words = line.split("#")[0].replace(";", " ").split()
            if words:
                yield words


def read_rules(path):
    """Return the routing layers of a technology LEF in order, each with its direction, minimum width and spacing."""
    layers = {}
    layer = None
    table = None
    for words in lef_words(path):
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1], "type": None, "direction": None, "width": None, "spacing": None}
            table = None
        elif layer is None:
            continue
        elif keyword == "END" and len(words) == 2 and words[1] == layer["name"]:
            if layer["type"] == "ROUTING":
                layers[layer["name"]] = layer
            layer = None
        elif keyword == "TYPE":
            layer["type"] = words[1]
        elif keyword == "DIRECTION":
            layer["direction"] = words[1]
        elif keyword == "WIDTH" and len(words) == 2 and table is None and layer["width"] is None:
            layer["width"] = to_dbu(words[1])
        elif keyword == "SPACING" and len(words) == 2 and layer["spacing"] is None:
            layer["spacing"] = to_dbu(words[1])
        elif keyword == "SPACINGTABLE":
            table = []
        elif table is not None and keyword == "WIDTH" and len(words) >= 3:
            # The first entry of the table is the spacing of two minimum-width wires with no parallel run
            if not table and layer["spacing"] is None:
                layer["spacing"] = to_dbu(words[2])
            table.append(words)
    return layers


def read_abstract(path):
    """Return the size, the pins, the obstructions and their design-rule widths of a block's LEF, in database units."""
    size = None
    pins = {}
    obstructions = {}
    rule_widths = {}
    pin = None
    layer = None
    in_obstruction = False
    for words in lef_words(path):
        if words[0] == "SIZE":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.setdefault(layer, [])
                if "DESIGNRULEWIDTH" in words:
                    rule_widths[layer] = to_dbu(words[words.index("DESIGNRULEWIDTH") + 1])
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "RECT":
            box = tuple(to_dbu(value) for value in words[1:5])
            if pin:
                pins[pin]["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions[layer].append(box)
    return size, pins, obstructions, rule_widths


def is_supply(entry):
    return entry["use"] in ("POWER", "GROUND")


def edges_of(box, size):
    x1, y1, x2, y2 = box
    edges = []
    if x1 <= 0:
        edges.append("west")
    if x2 >= size[0]:
        edges.append("east")
    if y1 <= 0:
        edges.append("south")
    if y2 >= size[1]:
        edges.append("north")
    return edges


def grow(box, amount, size, open_edges=(), full_length=False):
    """Grow a box by an amount on every side, out to the outline on the open edges, or along its length to both edges."""
    x1, y1, x2, y2 = box
    x1, y1, x2, y2 = x1 - amount, y1 - amount, x2 + amount, y2 + amount
    if full_length:
        if box[3] - box[1] >= box[2] - box[0]:
            y1, y2 = 0, size[1]
        else:
            x1, x2 = 0, size[0]
    if "west" in open_edges:
        x1 = 0
    if "east" in open_edges:
        x2 = size[0]
    if "south" in open_edges:
        y1 = 0
    if "north" in open_edges:
        y2 = size[1]
    return (max(x1, 0), max(y1, 0), min(x2, size[0]), min(y2, size[1]))


def cutouts(pins, layer, amount, size, open_strap_ends):
    """Return the cut-outs of one layer: every pin shape grown by the amount, open to its edge or along its length."""
    boxes = []
    for entry in pins.values():
        for shape_layer, box in entry["shapes"]:
            if shape_layer != layer:
                continue
            if is_supply(entry):
                boxes.append(grow(box, amount, size, full_length=open_strap_ends))
            else:
                boxes.append(grow(box, amount, size, open_edges=edges_of(box, size)))
    return boxes


def subtract(area, holes):
    """Return rectangles that cover an area less the union of some holes, merged along x where they line up."""
    ax1, ay1, ax2, ay2 = area
    holes = [(max(x1, ax1), max(y1, ay1), min(x2, ax2), min(y2, ay2)) for x1, y1, x2, y2 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    xs = sorted({ax1, ax2} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        cursor = ay1
        for low, high in spans:
            if low > cursor:
                free.append((cursor, low))
            cursor = max(cursor, high)
        if cursor < ay2:
            free.append((cursor, ay2))
        slabs.append((left, right, tuple(free)))

    # Join neighbouring slabs with the same free spans
    merged = []
    for left, right, free in slabs:
        if merged and merged[-1][2] == free and merged[-1][1] == left:
            merged[-1] = (merged[-1][0], right, free)
        else:
            merged.append((left, right, free))
    return [(left, low, right, high) for left, right, free in merged for low, high in free]


def area(boxes):
    """Return the area of the union of some boxes."""
    if not boxes:
        return 0
    x1 = min(box[0] for box in boxes)
    y1 = min(box[1] for box in boxes)
    x2 = max(box[2] for box in boxes)
    y2 = max(box[3] for box in boxes)
    total = (x2 - x1) * (y2 - y1)
    return total - sum((box[2] - box[0]) * (box[3] - box[1]) for box in subtract((x1, y1, x2, y2), boxes))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def subtract_each(boxes, holes):
    """Return the rectangles of some boxes less the holes."""
    return [piece for box in boxes for piece in subtract(box, holes)]
