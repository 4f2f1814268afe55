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
    parser.add_argument("--reference", required=True, help="folder of the earlier views")
    parser.add_argument("--views", required=True, help="folder of the views to compare")
    parser.add_argument("--changed", nargs="*", default=[], help="views that are expected to differ")
    arguments = parser.parse_args()

    names = sorted(set(os.listdir(arguments.reference)) | set(os.listdir(arguments.views)))
    names = [name for name in names if name != "MANIFEST.tsv"]
    failures = []
    print(f"view compare: {arguments.views} against {arguments.reference}")
    print("file\tbytes\tsha256\tsha256 without dates\tverdict")
    for name in names:
        paths = [os.path.join(folder, name) for folder in (arguments.reference, arguments.views)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            failures.append(f"{name} is missing from {' and '.join(os.path.dirname(path) for path in missing)}")
            continue
        contents = [open(path, "rb").read() for path in paths]
        plain = [digest(content) for content in contents]
        stripped = [undated(name, content) for content in contents]
        stripped = [digest(content) if content is not None else "-" for content in stripped]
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

    for failure in failures:
        print(f"view compare: {failure}")
    print(f"view compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
