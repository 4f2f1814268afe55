#!/usr/bin/env python3
"""Chip grid of the harness."""

import argparse
import sys

import abstract_geometry as geometry


def read_via(path, name):
    """Return the shapes of a fixed via of the technology LEF by layer."""
    shapes = {}
    inside = False
    layer = None
    for words in geometry.lef_words(path):
        if words[0].upper() == "VIA" and len(words) >= 2 and words[1] == name:
            inside = True
        elif inside and words[0].upper() == "END":
            break
        elif inside and words[0].upper() == "LAYER":
            layer = words[1]
        elif inside and words[0].upper() == "RECT":
            shapes[layer] = tuple(geometry.to_dbu(value) for value in words[1:5])
    return shapes


def via_array(box, via, pitch):
    """Return the centres of a via array that fits inside a box with its metal."""
    metal_x = max(shape[2] - shape[0] for layer, shape in via.items())
    metal_y = max(shape[3] - shape[1] for layer, shape in via.items())
    points = []
    columns = max((box[2] - box[0] - metal_x) // pitch + 1, 0)
    rows = max((box[3] - box[1] - metal_y) // pitch + 1, 0)
    left = (box[0] + box[2] - (columns - 1) * pitch) // 2
    bottom = (box[1] + box[3] - (rows - 1) * pitch) // 2
    for column in range(columns):
        for row in range(rows):
            points.append((left + column * pitch, bottom + row * pitch))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--def", dest="design", required=True, help="harness DEF to add the grid to, in place")
    parser.add_argument("--mode", choices=("continue", "cross"), required=True,
                        help="continue each block strap on its own layer to both die edges, or cross the block above")
    parser.add_argument("--layer", required=True, help="layer of the harness straps")
    parser.add_argument("--join-layer", help="layer of the bars that join the continued straps in the margin")
    parser.add_argument("--via", required=True, help="fixed via of the technology LEF between the strap and bar layers")
    parser.add_argument("--via-pitch", type=float, required=True)
    parser.add_argument("--width", type=float, required=True, help="width of the harness straps or bars")
    parser.add_argument("--pitch", type=float, help="pitch of the crossing straps, alternating VDD and VSS")
    parser.add_argument("--shapes", required=True, help="listing of the grid shapes")
    parser.add_argument("--gds", help="GDS of the grid shapes on one layer, for a spacing check")
    parser.add_argument("--gds-layer", help="GDS layer and datatype of --layer, as L/D")
    arguments = parser.parse_args()

    size, pins, obstructions, rule_widths = geometry.read_abstract(arguments.lef)
    margin = geometry.to_dbu(arguments.margin)
    die = (size[0] + 2 * margin, size[1] + 2 * margin)
    via = read_via(arguments.tech, arguments.via)
    if not via:
        print(f"view grid: FAIL the technology LEF has no via {arguments.via}")
        return 1
    via_pitch = geometry.to_dbu(arguments.via_pitch)
    width = geometry.to_dbu(arguments.width)
    nets = {"VDD": [], "VSS": []}
    straps = {net: [box for layer, box in pins[net]["shapes"]] for net in nets if net in pins}
    if set(straps) != set(nets):
        print("view grid: FAIL the abstract lacks a VDD or VSS pin")
        return 1

    def place(box):
        return (box[0] + margin, box[1] + margin, box[2] + margin, box[3] + margin)

    def add_vias(net, box):
        for x, y in via_array(box, via, via_pitch):
            nets[net].append(("via", arguments.via, (x, y, x, y)))

    if arguments.mode == "continue":
        # Join each net in the margins with a bar on the layer below, VDD outermost
        bars = {}
        for net, offset in (("VDD", width), ("VSS", 3 * width)):
            south = (0, offset, die[0], offset + width)
            north = (0, die[1] - offset - width, die[0], die[1] - offset)
            bars[net] = (south, north)
            for bar in (south, north):
                nets[net].append(("wire", arguments.join_layer, bar))

        # Continue every block strap from each die edge onto its end, by a strap width, over both bars
        for net, boxes in straps.items():
            for box in boxes:
                strap = place(box)
                overlap = strap[2] - strap[0]
                south = (strap[0], 0, strap[2], strap[1] + overlap)
                north = (strap[0], strap[3] - overlap, strap[2], die[1])
                for piece, bar in zip((south, north), bars[net]):
                    nets[net].append(("wire", arguments.layer, piece))
                    add_vias(net, (piece[0], bar[1], piece[2], bar[3]))
        print(f"view grid: {sum(len(boxes) for boxes in straps.values())} block straps continued on {arguments.layer} "
              f"at both ends, joined by {arguments.join_layer} bars in the margins")
    else:
        # Cross the block with straps of the layer above, alternating VDD and VSS
        pitch = geometry.to_dbu(arguments.pitch)
        count = 0
        centre = margin + pitch // 2
        while centre + width // 2 <= margin + size[1]:
            net = "VDD" if count % 2 == 0 else "VSS"
            strap = (0, centre - width // 2, die[0], centre + width // 2)
            nets[net].append(("wire", arguments.layer, strap))
            for box in straps[net]:
                block_strap = place(box)
                if block_strap[1] <= strap[1] and block_strap[3] >= strap[3]:
                    add_vias(net, (block_strap[0], strap[1], block_strap[2], strap[3]))
            count += 1
            centre += pitch // 2
        print(f"view grid: {count} straps of {arguments.layer} across the block, "
              f"{geometry.to_um(width)} um wide at a pitch of {geometry.to_um(pitch)} um per net")

    # Add the grid to the harness DEF
    with open(arguments.design) as design:
        text = design.read()
    lines = [f"SPECIALNETS {len(nets)} ;\n"]
    for net, shapes in nets.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"- {net} ( u_block {net} ) + USE {use}\n")
        for kind, layer, box in shapes:
            if kind == "wire":
                lines.append(f"  + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n")
        # Write the vias as routing points, since the DEF reader takes no VIA statement in a special net
        points = [box for kind, layer, box in shapes if kind == "via"]
        bottom = arguments.join_layer or arguments.layer
        for index, box in enumerate(points):
            lead = "  + ROUTED" if index == 0 else "    NEW"
            lines.append(f"{lead} {bottom} 0 + SHAPE STRIPE ( {box[0]} {box[1]} ) {arguments.via}\n")
        lines.append("  ;\n")
    lines.append("END SPECIALNETS\n")
    text = text.replace("END DESIGN\n", "".join(lines) + "END DESIGN\n")
    with open(arguments.design, "w") as design:
        design.write(text)

    # List every shape of the grid, vias by their metal and cut
    with open(arguments.shapes, "w") as listing:
        listing.write("net\tshape\tlayer\tx1\ty1\tx2\ty2\n")
        for net, shapes in nets.items():
            for number, (kind, layer, box) in enumerate(shapes):
                name = f"{net}/{kind}{number}"
                if kind == "wire":
                    listing.write(f"{net}\t{name}\t{layer}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
                    continue
                for via_layer, shape in via.items():
                    listing.write(f"{net}\t{name}\t{via_layer}\t{box[0] + shape[0]}\t{box[1] + shape[1]}\t"
                                  f"{box[0] + shape[2]}\t{box[1] + shape[3]}\n")
    vias = sum(1 for shapes in nets.values() for kind, layer, box in shapes if kind == "via")
    print(f"view grid: wrote {sum(len(shapes) for shapes in nets.values()) - vias} straps and {vias} vias "
          f"into {arguments.design}")

    # Write the straps of the layer as a GDS for the spacing check
    if arguments.gds and arguments.gds_layer:
        import klayout.db as kdb

        layout = kdb.Layout()
        layout.dbu = 1 / geometry.SCALE
        top = layout.create_cell("view_grid")
        number, datatype = (int(value) for value in arguments.gds_layer.split("/"))
        index = layout.layer(number, datatype)
        for shapes in nets.values():
            for kind, layer, box in shapes:
                if kind == "wire" and layer == arguments.layer:
                    top.shapes(index).insert(kdb.Box(*box))
        layout.write(arguments.gds)
        print(f"view grid: wrote the {arguments.layer} straps to {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
