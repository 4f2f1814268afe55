#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line.strip()]
    manifest = os.path.join(arguments.folder, "MANIFEST.tsv")

    # Hash every view of the folder
    rows = []
    for name in sorted(os.listdir(arguments.folder)):
        path = os.path.join(arguments.folder, name)
        if name == "MANIFEST.tsv" or not os.path.isfile(path):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest()))
        print(f"handoff manifest: {name} {rows[-1][1]} bytes")
    if not rows:
        print(f"handoff manifest: {arguments.folder} holds no views")
        return 1

    with open(manifest, "w") as table:
        table.write(f"# Hand-off views of {arguments.level}, written by scripts/handoff_manifest.py\n")
        table.write(f"# commit {commit}, tree {'clean' if not changes else f'with {len(changes)} uncommitted changes'}\n")
        for line in changes:
            table.write(f"# changed {line}\n")
        table.write("file\tbytes\tsha256\n")
        for name, size, digest in rows:
            table.write(f"{name}\t{size}\t{digest}\n")
    print(f"handoff manifest: wrote {manifest} for commit {commit[:12]}, {'clean' if not changes else 'not clean'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
