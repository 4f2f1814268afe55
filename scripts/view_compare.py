#!/usr/bin/env python3
"""Comparison of two sets of hand-off views."""

import argparse
import hashlib
import os
import sys

GDS_DATED_RECORDS = (0x01, 0x05)


def digest(data):
    return hashlib.sha256(data).hexdigest()


def undated(path, data):
    """Return the content of a view without the time of writing, or None where a view carries none."""
    if path.endswith(".spef"):
        lines = data.split(b"\n")
        return b"\n".join(line for line in lines if not line.startswith(b"*DATE"))
    if path.endswith(".gds"):
        # Blank the modification and access dates of the library record and of every cell record
        content = bytearray(data)
        offset = 0
        while offset + 4 <= len(content):
            length = int.from_bytes(content[offset:offset + 2], "big")
            if length < 4:
                raise ValueError(f"{path}: record of length {length} at byte {offset}")
            if content[offset + 2] in GDS_DATED_RECORDS:
                content[offset + 4:offset + length] = bytes(length - 4)
            offset += length
        if offset != len(content):
            raise ValueError(f"{path}: last record ends at byte {offset} of {len(content)}")
        return bytes(content)
    return None


def main():
    parser = argparse.ArgumentParser()
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--reference", help="folder of the earlier views")
    reference.add_argument("--reference-table", help="table of the earlier views, as --write-table writes it")
    parser.add_argument("--views", required=True, help="folder of the views to compare")
    parser.add_argument("--changed", nargs="*", default=[], help="views that are expected to differ")
    parser.add_argument("--write-table", help="write the table of the views to this file")
    parser.add_argument("--title", default="", help="first line of the written table")
    arguments = parser.parse_args()

    # Read the earlier views, from their folder or from their table
    earlier = {}
    if arguments.reference_table:
        with open(arguments.reference_table) as table:
            for line in table:
                if line.startswith("#") or line.startswith("file\t") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    print(f"view compare: {arguments.reference_table}: cannot read the line {line.rstrip()}")
                    print("view compare: FAIL")
                    return 1
                earlier[fields[0]] = (int(fields[1]), fields[2], fields[3])
        where = arguments.reference_table
    else:
        for name in os.listdir(arguments.reference):
            path = os.path.join(arguments.reference, name)
            if os.path.isfile(path) and name != "MANIFEST.tsv":
                content = open(path, "rb").read()
                stripped = undated(name, content)
                earlier[name] = (len(content), digest(content), digest(stripped) if stripped is not None else "-")
        where = arguments.reference

    names = sorted(set(earlier) | set(os.listdir(arguments.views)))
    names = [name for name in names if name != "MANIFEST.tsv"]
    failures = []
    rows = []
    print(f"view compare: {arguments.views} against {where}")
    print("file\tbytes\tsha256\tsha256 without dates\tverdict")
    for name in names:
        path = os.path.join(arguments.views, name)
        missing = [folder for folder, found in ((where, name in earlier), (arguments.views, os.path.isfile(path))) if not found]
        if missing:
            failures.append(f"{name} is missing from {' and '.join(missing)}")
            continue
        content = open(path, "rb").read()
        stripped = undated(name, content)
        plain = [earlier[name][1], digest(content)]
        stripped = [earlier[name][2], digest(stripped) if stripped is not None else "-"]
        contents = [None, content]
        rows.append(f"{name}\t{len(content)}\t{plain[1]}\t{stripped[1]}")
        if plain[0] == plain[1]:
            verdict = "identical"
        elif stripped[0] != "-" and stripped[0] == stripped[1]:
            verdict = "identical apart from dates"
        else:
            verdict = "changed"
        expected = name in arguments.changed
        if (verdict == "changed") != expected:
            failures.append(f"{name} is {verdict}, {'a change was' if expected else 'no change was'} expected")
            verdict += " FAIL"
        print(f"{name}\t{len(contents[1])}\t{plain[1]}\t{stripped[1]}\t{verdict}")

    if arguments.write_table:
        with open(arguments.write_table, "w") as table:
            table.write(f"# {arguments.title or 'Views of ' + arguments.views}, written by scripts/view_compare.py\n")
            table.write("file\tbytes\tsha256\tsha256 without dates\n")
            table.write("".join(row + "\n" for row in rows))
    for failure in failures:
        print(f"view compare: {failure}")
    print(f"view compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
