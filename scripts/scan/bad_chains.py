#!/usr/bin/env python3
"""Write the broken chain files of tests/cases/scan_bad from a good chain file."""

import argparse
import pathlib
import re
import sys


def chain_header(lines, chain):
    for index, line in enumerate(lines):
        if line.startswith(f"chain {chain} "):
            return index
    sys.exit(f"no chain {chain}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = [line for line in args.chains.read_text().splitlines() if not line.startswith("#")]
    args.out.mkdir(parents=True, exist_ok=True)

    # two neighbours of chain 2 trade places
    swapped = list(lines)
    header = chain_header(swapped, 2)
    swapped[header + 101], swapped[header + 102] = swapped[header + 102], swapped[header + 101]
    (args.out / "swapped.txt").write_text(
        "# Made from the flow's scan_chains.txt by swapping the registers at positions 100 and 101 of chain 2.\n"
        "# must fail: chain 2 register order\n"
        + "\n".join(swapped) + "\n")

    # one register of chain 7 left out, length lowered to match
    removed = list(lines)
    header = chain_header(removed, 7)
    length = int(re.search(r"length (\d+)$", removed[header]).group(1))
    del removed[header + 1 + 250]
    removed[header] = re.sub(r"length \d+$", f"length {length - 1}", removed[header])
    (args.out / "removed.txt").write_text(
        "# Made from the flow's scan_chains.txt by deleting the register at position 250 of chain 7 "
        f"and lowering the chain's length to {length - 1}.\n"
        "# must fail: every SDFH register is in a chain\n"
        + "\n".join(removed) + "\n")

    # an rclk register of chain 7 and an aclk register of chain 0 trade places
    mixed = list(lines)
    first = chain_header(mixed, 0) + 1 + 300
    second = chain_header(mixed, 7) + 1 + 300
    mixed[first], mixed[second] = mixed[second], mixed[first]
    (args.out / "mixed.txt").write_text(
        "# Made from the flow's scan_chains.txt by trading the register at position 300 of chain 0 "
        "with the one at position 300 of chain 7.\n"
        "# must fail: chain 0 clock aclk\n"
        + "\n".join(mixed) + "\n")


if __name__ == "__main__":
    main()
