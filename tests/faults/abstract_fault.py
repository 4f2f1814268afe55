"""Obstruction edits for the abstract faults."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import abstract_geometry as geometry  # noqa: E402


def rewrite_layer(path, layer, edit):
    """Replace the obstruction rectangles of one layer by edit(rectangles)."""
    with open(path) as lef:
        text = lef.read()
    pattern = re.compile(r"(    LAYER " + re.escape(layer) + r"[^\n]*;\n)((?: +RECT [^\n]*\n)+)")
    match = pattern.search(text[text.index("\n  OBS\n"):])
    if not match:
        sys.exit(f"fault: {path} has no obstruction on {layer}")
    offset = text.index("\n  OBS\n")
    boxes = [tuple(geometry.to_dbu(value) for value in line.split()[1:5]) for line in match.group(2).splitlines()]
    boxes = edit(boxes)
    body = "".join(f"      RECT  {' '.join(geometry.to_um(value) for value in box)} ;\n" for box in boxes)
    text = text[:offset + match.start(2)] + body + text[offset + match.end(2):]
    with open(path, "w") as lef:
        lef.write(text)


def pin_shape(path, pin):
    size, pins, obstructions, rule_widths = geometry.read_abstract(path)
    if pin not in pins or not pins[pin]["shapes"]:
        sys.exit(f"fault: {path} has no pin {pin}")
    return size, pins[pin]["shapes"][0]
