#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.MULTILINE)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the layout (6_final.v)")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"slvt_share: FAIL: {args.netlist} is missing")
        return 2

    flavours = Counter()
    for master, flavour in CELL.findall(path.read_text()):
        if not PHYSICAL_ONLY.match(master):
            flavours[flavour] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: FAIL: no ASAP7 standard cell found in {args.netlist}")
        return 2

    share = 100.0 * flavours["SL"] / total
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} SLVT: {flavours['SL']} of {total} cells, {share:.2f} %, "
          f"limit {LIMIT_PCT:.0f} % (LVT {flavours['L']}, RVT {flavours['R']})")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
