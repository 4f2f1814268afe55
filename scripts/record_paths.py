#!/usr/bin/env python3
"""Path record summary"""

import argparse
import csv
import json
import pathlib
import re
import sys

CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LINE = re.compile(r"^\s*((?:-?[0-9.]+\s+){1,3})(?:([\^v])\s+)?(\S.*)$")
KEEP_CELLS = 6
COLLAPSE_OVER = 16


def read_tsv(path):
    with open(path) as channel:
        return [line.rstrip("\n").split("\t") for line in channel if line.strip()]


def parse_report(path):
    """Split a full_clock report into its header, arrival and required lines."""
    text = pathlib.Path(path).read_text()
    header = []
    lines = []
    for raw in text.splitlines():
        if not raw.strip():
            if header and not lines and header[-1]:
                header.append("")
            continue
        match = LINE.match(raw)
        if match and not raw.lstrip().startswith(("Fanout", "Delay", "-" * 3)):
            numbers, edge, description = match.groups()
            numbers = [float(number) for number in numbers.split()]
            fanout = numbers[0] if len(numbers) == 3 else None
            delay = numbers[-2] if len(numbers) >= 2 else None
            lines.append({"raw": raw, "fanout": fanout, "delay": delay, "time": numbers[-1], "edge": edge,
                          "description": description.strip()})
        elif not lines:
            header.append(raw)
        else:
            lines.append({"raw": raw, "fanout": None, "delay": None, "time": None, "edge": None,
                          "description": raw.strip()})
    arrival_end = next(i for i, line in enumerate(lines) if line["description"] == "data arrival time")
    required_end = next(i for i, line in enumerate(lines) if line["description"] == "data required time")
    startpoint = re.search(r"Startpoint: (\S+)", text).group(1)
    endpoint = re.search(r"Endpoint: (\S+)", text).group(1)
    slack = float(re.search(r"(-?[0-9.]+)\s+slack \(", text).group(1))
    return {"header": header, "arrival": lines[:arrival_end], "arrival_line": lines[arrival_end],
            "required": lines[arrival_end + 1:required_end], "tail": lines[required_end:],
            "startpoint": startpoint, "endpoint": endpoint, "slack": slack}


def launch_split(report):
    """Index of the first data line after the launch clock, and the launch latency."""
    arrival = report["arrival"]
    edge_time = arrival[0]["time"] if CLOCK_EDGE.match(arrival[0]["description"]) else 0.0
    for at, line in enumerate(arrival):
        if line["description"] == "input external delay":
            return at, arrival[at - 1]["time"] - edge_time if at else 0.0
        if line["description"].startswith(report["startpoint"] + "/"):
            return at + 1, line["time"] - edge_time
    raise ValueError(f"cannot find the startpoint {report['startpoint']} in the report")


def capture_split(report):
    """Index after the capture clock pin, and the capture latency."""
    required = report["required"]
    if not required or not CLOCK_EDGE.match(required[0]["description"]):
        return 0, 0.0
    edge_time = required[0]["time"]
    for at, line in enumerate(required):
        if line["description"].startswith(report["endpoint"] + "/"):
            return at + 1, line["time"] - edge_time
    return 0, 0.0


def analyse(pins_report):
    """Sum the delays of a path by kind, from the report with input pins."""
    launch_at, launch = launch_split(pins_report)
    capture_at, capture = capture_split(pins_report)
    figures = {"launch": launch, "capture": capture, "cells": 0.0, "wires": 0.0, "stages": 0, "port": 0.0,
               "external": 0.0, "uncertainty": 0.0, "crpr": 0.0, "check": 0.0, "bound": None}
    for line in pins_report["arrival"][launch_at:]:
        description = line["description"]
        if line["delay"] is None:
            continue
        if description == "input external delay":
            figures["external"] += line["delay"]
        elif description.endswith("(in)"):
            figures["port"] += line["delay"]
        elif line["fanout"] is not None:
            figures["cells"] += line["delay"]
            figures["stages"] += 1
        else:
            figures["wires"] += line["delay"]
    for line in pins_report["required"][capture_at:]:
        description = line["description"]
        if line["delay"] is None:
            continue
        if description == "clock uncertainty":
            figures["uncertainty"] = line["delay"]
        elif description == "clock reconvergence pessimism":
            figures["crpr"] = line["delay"]
        elif description.startswith("library "):
            figures["check"] = line["delay"]
        elif description in ("max_delay", "min_delay"):
            figures["bound"] = line["delay"]
        elif description == "output external delay":
            figures["external"] = line["delay"]
    figures["data"] = figures["cells"] + figures["wires"] + figures["port"]
    figures["skew"] = figures["capture"] - figures["launch"]
    return figures


def collapsed(lines, label, width):
    delay = sum(line["delay"] or 0.0 for line in lines)
    time = lines[-1]["time"]
    return f"{delay:>{width[0]}.{width[2]}f} {time:>{width[1]}.{width[2]}f}   ({len(lines)} {label})"


def excerpt(report, digits):
    """Trim a plain full_clock report: clock trees and long data paths shrink to one line each."""
    first = next(line for line in report["arrival"] if line["delay"] is not None)
    match = re.match(r"^(\s*-?[0-9.]+)(\s+-?[0-9.]+)", first["raw"])
    width = (len(match.group(1)), len(match.group(2)) - 1, digits)
    out = list(report["header"])

    def clock_part(lines, stop):
        """Keep the clock edge, the port and the register pin, and fold the tree between them."""
        kept = []
        tree = []
        for line in lines[:stop]:
            description = line["description"]
            if CLOCK_EDGE.match(description) or description == "clock source latency" or description.endswith("(in)"):
                kept.append(line["raw"])
            elif line is lines[stop - 1]:
                if tree:
                    kept.append(collapsed(tree, "clock tree cells", width))
                    tree = []
                kept.append(line["raw"])
            else:
                tree.append(line)
        if tree:
            kept.append(collapsed(tree, "clock tree cells", width))
        return kept

    launch_at, _ = launch_split(report)
    arrival = report["arrival"]
    if launch_at and CLOCK_EDGE.match(arrival[0]["description"]):
        stop = launch_at - 1 if arrival[launch_at - 1]["description"] == "input external delay" else launch_at
        out += clock_part(arrival, stop)
        data = arrival[stop:]
    else:
        data = arrival
    cells = [line for line in data if line["delay"] is not None]
    if len(cells) > COLLAPSE_OVER:
        middle = cells[KEEP_CELLS:-KEEP_CELLS]
        out += [line["raw"] for line in cells[:KEEP_CELLS]]
        out.append(collapsed(middle, "cells", width))
        out += [line["raw"] for line in cells[-KEEP_CELLS:]]
    else:
        out += [line["raw"] for line in data]
    out.append(report["arrival_line"]["raw"])
    out.append("")
    capture_at, _ = capture_split(report)
    required = report["required"]
    if capture_at:
        out += clock_part(required, capture_at)
    out += [line["raw"] for line in required[capture_at:]]
    out += [line["raw"] for line in report["tail"]]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Path record summary")
    parser.add_argument("--level", required=True)
    parser.add_argument("--records", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--csv", default="runs/signoff.csv")
    arguments = parser.parse_args()
    records = pathlib.Path(arguments.records)
    run = pathlib.Path(arguments.run)
    failures = []

    # Read the sessions
    sessions = {("func", arguments.slow): None, ("func", arguments.fast): None, ("shift", arguments.fast): None}
    for mode, corner in sessions:
        folder = records / f"{mode}_{corner}"
        try:
            figures = read_tsv(folder / "figures.tsv")
            reach = read_tsv(folder / "exceptions.tsv")
        except OSError as error:
            print(f"record: FAIL cannot read the session {folder}: {error}")
            return 1
        sessions[mode, corner] = {"folder": folder, "figures": figures, "reach": reach}
        print(f"record: read {folder}")

    # Compare the worst slacks with the sign-off run
    report_path = run / "report.json"
    try:
        signoff_figures = json.loads(report_path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"record: FAIL cannot read the figures of {report_path}: {error}")
        failures.append("report.json")
        signoff_figures = None
    # Judge the figures that the excerpts show, and print the others beside them
    judged_keys = {f"setup_slack_func_{arguments.slow}_ns", f"hold_slack_func_{arguments.fast}_ns",
                   f"hold_slack_shift_{arguments.fast}_ns"}
    unit = None
    comparison = []
    for (mode, corner), session in sessions.items():
        for row in session["figures"]:
            if row[0] != "worst":
                continue
            side = row[1]
            mine = float(row[2])
            key = f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{corner}_ns"
            step = None
            facts = run / "timing" / mode / corner / "sta.tsv"
            if facts.exists():
                for fact in read_tsv(facts):
                    if fact[0] == "worst" and fact[1] == side:
                        step = float(fact[2])
            given = signoff_figures.get(key) if signoff_figures else None
            difference = None if given is None else mine - given
            comparison.append((key, mine, given, step, difference))
            judged = key in judged_keys
            if judged and signoff_figures is not None and given is None:
                print(f"record: FAIL {report_path} has no {key}")
                failures.append(key)
            elif judged and difference is not None and abs(difference) > arguments.tolerance:
                print(f"record: FAIL {key} is {mine:.6f} ns here and {given:.6f} ns in {report_path}")
                failures.append(key)
            comparison[-1] += (judged,)
            shown = "-" if given is None else f"{given:.6f}"
            shown_step = "-" if step is None else f"{step:.6f}"
            shown_difference = "-" if difference is None else f"{1000 * difference:+.3f} ps"
            shown_step_difference = "-" if step is None else f"{1000 * (mine - step):+.3f} ps"
            print(f"record: {key} here {mine:.6f} ns, report.json {shown} ({shown_difference}), "
                  f"timing step {shown_step} ({shown_step_difference}){'' if judged else ', not judged'}")

    # Count the endpoints of each exception in each mode
    # Every corner of one mode must give the same reach, since the exceptions do not depend on the corner.
    reach_by_mode = {}
    for (mode, corner), session in sessions.items():
        counts = [(row[6], row[3], int(row[4]), row[5]) for row in session["reach"] if row[0] == "exception"]
        if mode in reach_by_mode and [c[:3] for c in reach_by_mode[mode]["counts"]] != [c[:3] for c in counts]:
            print(f"record: FAIL the {mode} mode reach differs between corners")
            failures.append(f"reach {mode}")
        if mode not in reach_by_mode:
            reach_by_mode[mode] = {"counts": counts, "reach": session["reach"], "corner": corner}
    total = 0
    for mode, entry in reach_by_mode.items():
        subtotal = sum(count for _, _, count, _ in entry["counts"])
        total += subtotal
        print(f"record: {mode} mode, {len(entry['counts'])} exceptions cover {subtotal} endpoints")
    expected = None
    with open(arguments.csv) as channel:
        for row in csv.DictReader(channel):
            if row["name"] == arguments.level and row["figure"] == "excepted_endpoints":
                expected = int(float(row["value"]))
    if signoff_figures and "excepted_endpoints" in signoff_figures:
        print(f"record: report.json counts {signoff_figures['excepted_endpoints']} excepted endpoints")
    if expected is None:
        print(f"record: FAIL {arguments.csv} has no excepted_endpoints for {arguments.level}")
        failures.append("excepted_endpoints")
    elif expected != total:
        print(f"record: FAIL the modes together cover {total} endpoints against {expected} in {arguments.csv}")
        failures.append("excepted_endpoints")
    else:
        print(f"record: the modes together cover {total} endpoints, as {arguments.csv} records")

    # Trim the excerpts and sum each path by kind
    excerpts = records / "excerpts"
    excerpts.mkdir(exist_ok=True)
    chosen = [("setup_func", ("func", arguments.slow), "setup"),
              ("hold_func", ("func", arguments.fast), "hold"),
              ("hold_shift", ("shift", arguments.fast), "hold")]
    for row in sessions["func", arguments.slow]["figures"]:
        if row[0] == "path" and row[1].startswith("delay_"):
            chosen.append((f"{row[1]}_func", ("func", arguments.slow), row[1]))
    analysis = []
    for name, key, path_name in chosen:
        folder = sessions[key]["folder"]
        report = parse_report(folder / f"{path_name}.rpt")
        pins_report = parse_report(folder / f"{path_name}_pins.rpt")
        slack_ns = next(float(row[3]) for row in sessions[key]["figures"] if row[0] == "path" and row[1] == path_name)
        if unit is None and slack_ns:
            unit = "ps" if abs(report["slack"] / slack_ns) > 100 else "ns"
        digits = len(report["arrival_line"]["raw"].split()[0].split(".")[-1])
        (excerpts / f"{name}.txt").write_text(excerpt(report, digits) + "\n")
        figures = analyse(pins_report)
        figures.update(name=name, mode=key[0], corner=key[1], slack=report["slack"],
                       startpoint=report["startpoint"], endpoint=report["endpoint"])
        analysis.append(figures)
        places = 1 if unit == "ps" else 3
        print(f"record: {name} slack {report['slack']} {unit}, launch clock {figures['launch']:.{places}f}, "
              f"capture clock {figures['capture']:.{places}f}, skew {figures['skew']:+.{places}f}, "
              f"CRPR {figures['crpr']:.{places}f}, {figures['stages']} cells {figures['cells']:.{places}f}, "
              f"wires {figures['wires']:.{places}f}, port {figures['port']:.{places}f}, "
              f"external {figures['external']:.{places}f}, check {figures['check']:.{places}f}")

    # Compare the worst path under each delay bound with the sign-off setup report, where that report lists it
    signoff_paths = {}
    setup_report = run / "timing" / "func" / arguments.slow / "setup.rpt"
    if setup_report.exists():
        for block in setup_report.read_text().split("Startpoint: ")[1:]:
            endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
            group = re.search(r"Path Group: (.*)", block).group(1).strip()
            slack = re.search(r"(-?[0-9.]+)\s+slack \(", block)
            if slack and group == "path delay" and endpoint not in signoff_paths:
                signoff_paths[endpoint] = float(slack.group(1))
    for figures in analysis:
        if not figures["name"].startswith("delay_"):
            continue
        given = signoff_paths.get(figures["endpoint"])
        if given is None:
            print(f"record: {figures['name']} ends at {figures['endpoint']}, which {setup_report} does not list")
        else:
            mine = figures["slack"] / (1000.0 if unit == "ps" else 1.0)
            figures["signoff_slack_ns"] = given
            print(f"record: {figures['name']} here {mine:.4f} ns, {setup_report} {given:.4f} ns, "
                  f"difference {1000 * (mine - given):+.1f} ps")

    # Write the tables of the record
    with open(records / "summary.tsv", "w") as channel:
        for key, mine, given, step, difference, judged in comparison:
            channel.write("\t".join(["figure", key, f"{mine:.6f}", "-" if given is None else f"{given:.6f}",
                                     "-" if step is None else f"{step:.6f}",
                                     "-" if difference is None else f"{difference:.6f}",
                                     "judged" if judged else "shown"]) + "\n")
        for mode, entry in reach_by_mode.items():
            for row in entry["reach"]:
                channel.write("\t".join([mode] + row) + "\n")
        for figures in analysis:
            channel.write("\t".join(["path", figures["name"], unit or "-"] +
                                    [f"{k}={figures[k]}" for k in sorted(figures) if k != "name"]) + "\n")
    print(f"record: wrote {records / 'summary.tsv'} and the excerpts in {excerpts}")

    if failures:
        print(f"record: FAIL {', '.join(failures)}")
        return 1
    print("record: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
