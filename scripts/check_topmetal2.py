"""TopMetal2 spacing check"""

import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
PROJECTION_UM = 50.0


def main():
    if len(sys.argv) != 2:
        print("check_topmetal2: FAIL usage: check_topmetal2.py LAYOUT.gds")
        return 1
    path = sys.argv[1]

    # Read the layout
    print(f"check_topmetal2: reading {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"check_topmetal2: FAIL cannot read {path}: {error}")
        return 1
    top = layout.top_cell()
    if top is None:
        print("check_topmetal2: FAIL the layout has no top cell")
        return 1
    dbu = layout.dbu

    # Collect the layer, flat
    index = layout.find_layer(*TOPMETAL2)
    metal = kdb.Region()
    if index is not None:
        metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    print(f"check_topmetal2: {metal.count()} merged TopMetal2 shapes in {top.name}")

    # Find the wide lines
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"check_topmetal2: {wide.count()} of them wider than {WIDE_UM} um")

    # Check the spacing of long parallel runs next to a wide line
    # This is the kit's TM2.bR, which applies to power straps and rings as well.
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection, None,
                              int(round(PROJECTION_UM / dbu)), None)
    failures = []
    for pair in pairs.each():
        box = pair.bbox().enlarged(1, 1)
        if not wide.interacting(kdb.Region(box)).is_empty():
            failures.append(pair)
    for pair in failures[:10]:
        box = pair.bbox()
        print(f"check_topmetal2: FAIL TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), spacing {pair.distance() * dbu:.2f} um")
    if failures:
        print(f"check_topmetal2: FAIL {len(failures)} pairs closer than {SPACE_UM} um")
        return 1
    print(f"check_topmetal2: PASS no pair of TopMetal2 lines breaks TM2.bR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
