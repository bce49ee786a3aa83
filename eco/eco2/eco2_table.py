#!/usr/bin/env python3
"""ECO table for doc/plan.rst from spares.txt and, if given, the route check's log."""

import argparse
import re
import textwrap

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--spares", required=True)
parser.add_argument("--check-log", help="output of eco2_check.py, for the wire of each net")
args = parser.parse_args()

wires = {}
if args.check_log:
    for line in open(args.check_log):
        match = re.match(r"net (\S+): (\w+), \d+ pins, new wiring on (.*?), ([\d.]+) um, (\d+) vias added", line)
        if match:
            wires[match.group(1)] = (match.group(2), match.group(3), float(match.group(4)))

rows = []
cuts = {}
for line in open(args.spares):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "cut":
        cuts.setdefault(words[3], []).append(f"{words[1]}/{words[2]}")
        continue
    pins = dict(pair.split("=") for pair in words[1:])
    output = next(net for pin, net in pins.items() if pin == "Y")
    inputs = " ".join(f"{pin}={net}" for pin, net in pins.items() if pin != "Y")
    rows.append([words[0].split("_")[1], words[0].split("_", 2)[2], inputs, output])


def wire(net):
    if net not in wires:
        return "not routed"
    kind, layers, length = wires[net]
    return f"{length:.1f} um on {layers}"


table = []
for group, kind, inputs, output in rows:
    made = output + (" to " + ", ".join(cuts[output]) if output in cuts else "")
    table.append([group, kind, inputs, made] + ([wire(output)] if wires else []))

titles = ["group", "cell", "inputs", "output net (pins cut and moved onto it)"] + (["output wire"] if wires else [])
widths = [5, 5, 44, 40, 26][:len(titles)]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
print(rule)
for row in table:
    cells = [textwrap.wrap(text, width) or [""] for text, width in zip(row, widths)]
    for index in range(max(len(cell) for cell in cells)):
        print(" ".join((cell[index] if index < len(cell) else "").ljust(width)
                       for cell, width in zip(cells, widths)).rstrip())
print(rule)
