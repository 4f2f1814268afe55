#!/usr/bin/env python3
"""Comparison of two abstracts apart from their antenna figures."""

import argparse
import re
import sys


def read_abstract(path):
    """Return the lines of an abstract without antenna figures, and the antenna lines of each pin."""
    kept = []
    antennas = {}
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.strip()
            match = re.match(r"PIN (\S+)$", text)
            if match:
                pin = match.group(1)
            elif pin and text == f"END {pin}":
                pin = None
            if text.startswith("ANTENNA"):
                if pin is None:
                    raise ValueError(f"{path}:{number}: antenna figure outside a pin")
                antennas.setdefault(pin, []).append(text)
                continue
            kept.append(text)
    return kept, antennas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract that the chip holds")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    arguments = parser.parse_args()

    print(f"lef compare: {arguments.lef} against {arguments.reference}")
    try:
        reference, reference_antennas = read_abstract(arguments.reference)
        abstract, antennas = read_abstract(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"lef compare: {error}")
        print("lef compare: FAIL")
        return 1

    # Compare size, pins, straps and obstructions line by line
    failures = 0
    if reference != abstract:
        for number, (old, new) in enumerate(zip(reference, abstract), 1):
            if old != new:
                print(f"lef compare: line {number} of the lines without antenna figures was '{old}', is '{new}'")
                failures += 1
                if failures == 10:
                    break
        if len(reference) != len(abstract):
            print(f"lef compare: {len(reference)} lines without antenna figures against {len(abstract)}")
            failures += 1
    sizes = [line for line in abstract if line.startswith("SIZE ")]
    pins = sum(1 for line in abstract if line.startswith("PIN "))
    print(f"lef compare: {sizes[0] if sizes else 'no SIZE'}, {pins} pins, {len(abstract)} lines without antenna figures")

    # List the pins whose antenna figures changed
    changed = sorted(pin for pin in set(reference_antennas) | set(antennas)
                     if reference_antennas.get(pin) != antennas.get(pin))
    print(f"lef compare: {len(antennas)} pins carry antenna figures, {len(reference_antennas)} in the reference, "
          f"{len(changed)} differ")
    for pin in changed:
        print(f"lef compare: antenna figures of {pin} differ")
    print(f"lef compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
