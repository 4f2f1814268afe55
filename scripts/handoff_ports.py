#!/usr/bin/env python3
"""Port timing of the timing models."""

import argparse
import bisect
import re
import sys

# Port groups, the share of the mode file that sets their budget, and the kind of budget
GROUPS = [
    ("rx_valid, rx_data", r"rx_(valid|data\[\d+\])", "sample_share", "input"),
    ("frame_start", r"frame_start", "sample_share", "input"),
    ("core_rst_n", r"core_rst_n", "reset_share", "input"),
    ("chip_data", r"chip_data\[\d+\]", "chip_share", "output"),
    ("res_valid, res_data, res_pair, res_bin", r"res_\w+(\[\d+\])?", "result_share", "output"),
    ("AHB-Lite inputs, hresetn", r"(hresetn|hsel|htrans\[\d+\]|haddr\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready)", "fabric_share", "input"),
    ("hreadyout, hresp, hrdata", r"(hreadyout|hresp|hrdata\[\d+\])", "fabric_share", "output"),
    ("scan_en, scan_in[6:0]", r"scan_(en|in\[[0-6]\])", "scan_input_share", "input"),
    ("scan_in[7]", r"scan_in\[7\]", "scan_input_share", "input"),
    ("scan_out[6:0]", r"scan_out\[[0-6]\]", "scan_output_share", "output"),
    ("scan_out[7]", r"scan_out\[7\]", "scan_output_share", "output"),
]


def read_groups(text):
    """Nested Liberty groups as (name, argument, attributes, children)."""
    tokens = re.finditer(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\}))', text, re.S)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        name, argument, opener, key, value, closer = token.groups()
        if closer:
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
        elif opener == "{":
            group = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2][name] = argument
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def table(group, templates):
    template = templates[group[1]]
    rows = numbers(group[2]["values"])
    first = template.get("index_1", [0.0])
    second = template.get("index_2", [])
    width = len(second) if second else len(rows)
    return first, second, [rows[index:index + width] for index in range(0, len(rows), width)]


def lookup(indices, values, point):
    """Linear interpolation along one index, held at the ends."""
    if point <= indices[0]:
        return values[0]
    if point >= indices[-1]:
        return values[-1]
    upper = bisect.bisect_left(indices, point)
    share = (point - indices[upper - 1]) / (indices[upper] - indices[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--sdc", required=True, help="functional mode file with the periods, shares and loads")
    arguments = parser.parse_args()

    with open(arguments.sdc) as mode:
        settings = dict(re.findall(r"^set (\w+) \{?([^}\n]+)\}?$", mode.read(), re.M))
    periods = {"core_clk": float(settings["core_period"]), "hclk": float(settings["fabric_period"])}
    load = float(settings["port_load"])
    chip_load = float(settings["chip_load"])

    print("corner\tports\tclock\tbudget\tsetup\thold\tclock to output\tpins")
    for corner, path in arguments.lib:
        with open(path) as liberty:
            text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
        library = read_groups(text)[3][0]
        unit = library[2].get("time_unit", "")
        templates = {}
        for group in library[3]:
            if group[0] == "lu_table_template":
                templates[group[1]] = {key: numbers(value) for key, value in group[2].items() if key.startswith("index_")}
        cell = next(group for group in library[3] if group[0] == "cell")
        pins = {group[1]: group for group in cell[3] if group[0] == "pin"}
        for bus in (group for group in cell[3] if group[0] == "bus"):
            pins.update({group[1]: group for group in bus[3] if group[0] == "pin"})

        # Read the checks at zero transition, and clock to output at zero clock transition and the port's load
        for label, pattern, share, kind in GROUPS:
            members = [name for name in pins if re.fullmatch(pattern, name)]
            if not members:
                print(f"handoff ports: no pin of {label} in {path}")
                return 1
            setup, hold, early, late, clocks = [], [], [], [], set()
            for name in members:
                for arc in pins[name][3]:
                    if arc[0] != "timing":
                        continue
                    kind_of_arc = arc[2].get("timing_type", "combinational")
                    clocks.add(arc[2].get("related_pin", ""))
                    for part in arc[3]:
                        first, second, rows = table(part, templates)
                        if kind_of_arc.startswith("setup"):
                            setup.append(rows[0][0])
                        elif kind_of_arc.startswith("hold"):
                            hold.append(rows[0][0])
                        elif kind_of_arc.startswith("rising_edge") and part[0].startswith("cell_"):
                            port_load = chip_load if name.startswith("chip_data") else load
                            delay = lookup(second, rows[0], port_load) if second else rows[0][0]
                            (early if "sdf_cond" in arc[2] else late).append(delay)
            clock = " ".join(sorted(clocks)) or "none"
            period = periods.get(clock)
            budget = f"{kind} {float(settings[share]) * period:g}" if period else "none"
            digits = 3 if unit.endswith("ns") else 1
            checks = (f"{max(setup):.{digits}f}" if setup else "none", f"{max(hold):.{digits}f}" if hold else "none")
            output = f"{min(early):.{digits}f} to {max(late):.{digits}f}" if late else "none"
            print(f"{corner}\t{label}\t{clock}\t{budget}\t{checks[0]}\t{checks[1]}\t{output}\t{len(members)}")
        print(f"handoff ports: {corner} times in {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
