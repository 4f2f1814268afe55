#!/usr/bin/env python3
# Scan files after the ECO's chain insertions

import argparse
import sys
from pathlib import Path


def read_rows(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("chain"):
            continue
        rows.append(line.split())
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder with the release's scan_chains.txt and scan_order.txt")
    parser.add_argument("--inserts", required=True, help="new flop and the flop it was inserted before, one pair a line")
    parser.add_argument("--inverting", type=int, choices=(0, 1), required=True, help="1 where a flop's scan output inverts")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the release chains in order
    chains = {}
    for chain, clock, length, polarity, first, last in read_rows(Path(args.release) / "scan_chains.txt"):
        chains[int(chain)] = {"clock": clock, "length": int(length), "inverted": polarity == "inverted"}
    order = {chain: [] for chain in chains}
    for chain, place, parity, flop in read_rows(Path(args.release) / "scan_order.txt"):
        expected = (len(order[int(chain)]) * args.inverting) % 2
        if int(parity) != expected:
            sys.exit(f"eco scan: {flop} has parity {parity}, but every flop of the kit is taken to invert by {args.inverting}")
        order[int(chain)].append(flop)
    for chain, flops in order.items():
        if len(flops) != chains[chain]["length"]:
            sys.exit(f"eco scan: chain {chain} lists {len(flops)} flops, not {chains[chain]['length']}")

    # Insert each new flop just before its neighbour, in the order the stage stitched them
    where = {flop: chain for chain, flops in order.items() for flop in flops}
    count = 0
    for line in Path(args.inserts).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        new_flop, before = line.replace("\\", "").split("\t")
        if before not in where:
            sys.exit(f"eco scan: {before} is in no chain")
        chain = where[before]
        flops = order[chain]
        flops.insert(flops.index(before), new_flop)
        where[new_flop] = chain
        if args.inverting:
            chains[chain]["inverted"] = not chains[chain]["inverted"]
        count += 1
        print(f"eco scan: {new_flop} joins chain {chain} before {before}")

    # Write both files with the parity of every flop
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    with open(output / "scan_order.txt", "w") as out:
        out.write("# Scan order, written by scripts/eco_scan_files.py after the ECO. Parity 1 marks a flop that holds its "
                  "scan_in bit inverted.\n")
        out.write(f"{'chain':<5} {'place':>6} {'parity':>6}  flop\n")
        for chain in sorted(order):
            parity = 0
            for place, flop in enumerate(order[chain]):
                out.write(f"{chain:<5d} {place:6d} {parity:6d}  {flop}\n")
                parity ^= args.inverting
    with open(output / "scan_chains.txt", "w") as out:
        out.write("# Scan chains, written by scripts/eco_scan_files.py after the ECO\n")
        out.write(f"{'chain':<5} {'clock':<8} {'length':>6} {'scan_out':<8}  {'first':<60} last\n")
        for chain in sorted(order):
            flops = order[chain]
            polarity = "inverted" if chains[chain]["inverted"] else "true"
            out.write(f"{chain:<5d} {chains[chain]['clock']:<8} {len(flops):6d} {polarity:<8}  {flops[0]:<60} {flops[-1]}\n")
    print(f"eco scan: {count} flops inserted, files in {output}")


if __name__ == "__main__":
    main()
