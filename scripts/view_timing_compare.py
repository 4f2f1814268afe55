#!/usr/bin/env python3
"""Flat timing against the timing model."""

import argparse
import bisect
import csv
import re
import sys

from handoff_ports import numbers, read_groups

# Port groups and their direction
GROUPS = [
    ("rx_valid, rx_data", r"rx_(valid|data\[\d+\])", "input"),
    ("frame_start", r"frame_start", "input"),
    ("AHB-Lite inputs, hresetn", r"(hresetn|hsel|htrans\[\d+\]|haddr\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready)", "input"),
    ("chip_data", r"chip_data\[\d+\]", "output"),
    ("res_valid, res_data, res_pair, res_bin", r"res_\w+(\[\d+\])?", "output"),
    ("hreadyout, hresp, hrdata", r"(hreadyout|hresp|hrdata\[\d+\])", "output"),
]
# Quantities compared for each direction, with the worse end of each
QUANTITIES = {"input": [("setup", min), ("hold", min)], "output": [("late", max), ("early", min)]}

# Arcs of the model behind each quantity, as the timing type and whether the arc is the early one (with an sdf_cond)
ARCS = {"setup": ("setup_rising", None), "hold": ("hold_rising", None), "late": ("rising_edge", False),
        "early": ("rising_edge", True)}


def read_table(path):
    """Rows of a session as {side: {(port, quantity): value}}."""
    sides = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            value = None if row["value"] == "none" else float(row["value"])
            sides.setdefault(row["side"], {})[(row["port"], row["quantity"])] = value
    return sides


def group_value(values, pattern, quantity, pick):
    """Worst value of a quantity over the ports of a group, and the number of ports that have one."""
    found = [value for (port, name), value in values.items()
             if name == quantity and re.fullmatch(pattern, port) and value is not None]
    return (pick(found), len(found)) if found else (None, 0)


def read_model(path):
    """Tables of every pin of the model as {pin: [(timing type, early, related pin, variables, indices, rows)]}."""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    library = read_groups(text)[3][0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            names = [group[2][key] for key in ("variable_1", "variable_2") if key in group[2]]
            indices = [numbers(group[2][key]) for key in ("index_1", "index_2") if key in group[2]]
            templates[group[1]] = (names, indices)
    cell = next(group for group in library[3] if group[0] == "cell")
    pins = [group for group in cell[3] if group[0] == "pin"]
    for bus in (group for group in cell[3] if group[0] == "bus"):
        pins.extend(group for group in bus[3] if group[0] == "pin")
    tables = {}
    for pin in pins:
        for arc in (group for group in pin[3] if group[0] == "timing"):
            for part in arc[3]:
                if part[1] not in templates or not re.fullmatch(r"(cell|rise|fall)_(rise|fall|constraint)", part[0]):
                    continue
                names, indices = templates[part[1]]
                values = numbers(part[2]["values"])
                width = len(indices[1]) if len(indices) > 1 else 1
                rows = [values[index:index + width] for index in range(0, len(values), width)]
                tables.setdefault(pin[1], []).append((arc[2].get("timing_type"), "sdf_cond" in arc[2],
                                                      arc[2].get("related_pin", ""), names, indices, rows))
    return tables


def interval(axis, point):
    """Index of the table interval that holds a point, the end intervals taking the points beyond them."""
    return min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)


def axis_terms(axis, lines, point):
    """Error of linear interpolation and the slope along one axis, the worst over the given lines of the table.

    The error of a straight line between two index points is (x - x0) (x1 - x) f''/2, with f''/2 taken as the
    largest second divided difference of the three-point sets that hold the interval."""
    if len(axis) < 2:
        return 0.0, 0.0
    low = interval(axis, point)
    error = slope = 0.0
    for line in lines:
        slope = max(slope, abs((line[low + 1] - line[low]) / (axis[low + 1] - axis[low])))
        curvature = 0.0
        for first in (low - 1, low):
            if first >= 0 and first + 2 < len(axis):
                left = (line[first + 1] - line[first]) / (axis[first + 1] - axis[first])
                right = (line[first + 2] - line[first + 1]) / (axis[first + 2] - axis[first + 1])
                curvature = max(curvature, abs((right - left) / (axis[first + 2] - axis[first])))
        inside = min(max(point, axis[low]), axis[low + 1])
        error = max(error, (inside - axis[low]) * (axis[low + 1] - inside) * curvature)
    return error, slope


def table_bound(indices, rows, points, shifts):
    """Interpolation error at the operating point plus the change that the shifts of its variables can make."""
    columns = [list(column) for column in zip(*rows)]
    error = 0.0
    moved = 0.0
    for number, axis in enumerate(indices):
        if number == 0:
            other = interval(indices[1], points[1]) if len(indices) > 1 else 0
            lines = [columns[other], columns[min(other + 1, len(columns) - 1)]]
        else:
            other = interval(indices[0], points[0])
            lines = [rows[other], rows[other + 1]]
        axis_error, slope = axis_terms(axis, lines, points[number])
        error += axis_error
        moved += slope * shifts[number]
    return error, moved


def group_bound(tables, flat, model, pattern, quantity):
    """Largest bound over the arcs of a group, as its interpolation and slew parts."""
    timing_type, early = ARCS[quantity]
    worst = (0.0, 0.0)
    for pin, arcs in tables.items():
        if not re.fullmatch(pattern, pin):
            continue
        for kind, has_condition, related, names, indices, rows in arcs:
            if kind != timing_type or (early is not None and has_condition != early):
                continue
            clock_slew = model.get((related, "slew"))
            points, shifts = [], []
            for name in names:
                if name in ("related_pin_transition", "input_net_transition"):
                    points.append(clock_slew)
                    shifts.append(abs(clock_slew - flat[(related, "slew")]))
                elif name == "constrained_pin_transition":
                    points.append(model[(pin, "slew")])
                    shifts.append(abs(model[(pin, "slew")] - flat[(pin, "slew")]))
                else:
                    points.append(model[(pin, "load")])
                    shifts.append(0.0)
            error, moved = table_bound(indices, rows, points, shifts)
            if error + moved > sum(worst):
                worst = (error, moved)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL", "LIB"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()

    digits = 3 if arguments.unit == "ns" else 1
    failures = 0
    rows = []
    credits = []
    print("view timing: flat with the reference arrivals as numbers against the model, "
          f"in {arguments.unit}, tolerance {arguments.tolerance:g}")
    print("view timing: the bound of a row is the interpolation error of the model's tables at the operating point "
          "and the change that the slew difference at the pins makes through them, the largest over the group's arcs")
    header = "group\tcorner\tquantity\tflat\tmodel\tdifference\tinterpolation\tslew\tbound\ttolerance\tverdict"
    print(header)
    for corner, flat_path, model_path, library_path in arguments.corner:
        tables = read_model(library_path)
        flat = read_table(flat_path)
        model = read_table(model_path)
        for side in ("reference", "numeric"):
            if side not in flat:
                print(f"view timing: no {side} rows in {flat_path}")
                return 1
        if "model" not in model:
            print(f"view timing: no model rows in {model_path}")
            return 1
        for label, pattern, direction in GROUPS:
            for quantity, pick in QUANTITIES[direction]:
                flat_value, flat_count = group_value(flat["numeric"], pattern, quantity, pick)
                model_value, model_count = group_value(model["model"], pattern, quantity, pick)
                parts = group_bound(tables, flat["numeric"], model["model"], pattern, quantity)
                bound = sum(parts)
                if flat_value is None or model_value is None or flat_count != model_count:
                    verdict = "FAIL"
                    difference = None
                    print(f"view timing: {label} {quantity} at the {corner} corner has {flat_count} flat and "
                          f"{model_count} model ports with a value")
                else:
                    difference = model_value - flat_value
                    verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
                if bound > arguments.tolerance:
                    verdict = "FAIL"
                    print(f"view timing: {label} {quantity} at the {corner} corner has a bound of {bound:.{digits + 1}f}, "
                          "above the tolerance")
                failures += verdict == "FAIL"
                shown = [f"{value:.{digits}f}" if value is not None else "none"
                         for value in (flat_value, model_value, difference)]
                shown += [f"{value:.{digits + 1}f}" for value in (*parts, bound)]
                print(f"{label}\t{corner}\t{quantity}\t" + "\t".join(shown) + f"\t{arguments.tolerance:g}\t{verdict}")
                rows.append([label, corner, quantity, *shown, f"{arguments.tolerance:g}", verdict])

            # Credit of the shared clock path, as the slacks with the reference registers exceed those with numbers
            for check in ("setup", "hold"):
                with_pin, _ = group_value(flat["reference"], pattern, check, min)
                with_number, _ = group_value(flat["numeric"], pattern, check, min)
                if with_pin is not None and with_number is not None:
                    credits.append((label, corner, check, round(with_pin - with_number, digits) + 0.0))

    print("view timing: credit of the clock path shared with the reference register, flat slack with the pin "
          "less flat slack with the number")
    for label, corner, check, credit in credits:
        print(f"credit\t{label}\t{corner}\t{check}\t{credit:+.{digits}f}")

    with open(arguments.tsv, "w") as table:
        table.write(header + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
        for label, corner, check, credit in credits:
            table.write(f"{label}\t{corner}\t{check} credit\t\t\t{credit:.{digits}f}" + "\t" * 5 + "\n")
    print(f"view timing: wrote {arguments.tsv}")
    print(f"view timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
