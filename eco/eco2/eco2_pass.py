#!/usr/bin/env python3
"""Change list and held shapes of one routing pass of the eco2 route."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco2_def as d


def read_changes(path):
    entries = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("reroute", "tap", "anchor"):
                entries.setdefault(words[1], []).append(line)
    return entries


def net_box(shapes):
    boxes = [box for _, box in d.flat(shapes)]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def batches(args):
    # Tapped nets whose old wiring is far apart are routed in one pass. A
    # tapped net's old shapes are invisible to the other nets of its own pass,
    # so two of them whose wiring boxes come within the margin go apart.
    patched = d.Def(args.patched)
    lef = d.Lef(d.lef_files(args.platform), patched.dbu)
    vias = patched.via_shapes(lef)
    rules = patched.ndr_widths()
    nets = patched.nets()
    margin = int(args.margin_um * patched.dbu)
    taps = [name for name, lines in read_changes(args.changes).items() if lines[0].startswith("tap ")]
    boxes = {}
    for name in taps:
        entry = nets[name]
        x0, y0, x1, y1 = net_box(d.wiring_shapes(entry.wiring_text(), lef, vias, rules.get(entry.rule)))
        boxes[name] = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    groups = []
    for name in sorted(taps, key=lambda n: -(boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1])):
        for group in groups:
            if not any(d.touches(boxes[name], boxes[other]) for other in group):
                group.append(name)
                break
        else:
            groups.append([name])
    for group in groups:
        print(" ".join(sorted(group)))


def prepare(args):
    entries = read_changes(args.changes)
    only = set(args.nets)
    missing = only - set(entries)
    if missing:
        raise SystemExit(f"eco2_pass: not in the change list: {' '.join(sorted(missing))}")
    rerouted = {name for name in only if entries[name][0].startswith("reroute ")}
    with open(args.out, "w") as stream:
        for name in sorted(only):
            stream.writelines(entries[name])

    # A rerouted net that no pass has routed yet still has its old wiring,
    # which may cover pins that the ECO gave to other nets, so it holds nothing
    pass_input = d.Def(args.patched)
    eco_nets = d.Def(args.eco_patched).nets()
    waiting = {name for name, lines in entries.items() if lines[0].startswith("reroute ")}
    lef = d.Lef(d.lef_files(args.platform), pass_input.dbu)
    vias = pass_input.via_shapes(lef)
    rules = pass_input.ndr_widths()
    count = 0
    with open(args.held, "w") as stream:
        for name, entry in pass_input.nets().items():
            if name in rerouted or not entry.wiring:
                continue
            if name in waiting and entry.wiring_text() == eco_nets[name].wiring_text():
                continue
            count += d.write_shapes(stream, name, d.wiring_shapes(entry.wiring_text(), lef, vias, rules.get(entry.rule)))
    print(f"eco2 pass: {len(only)} nets ({len(rerouted)} rerouted), {count} held shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("batches")
    step.add_argument("--patched", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--platform", required=True)
    step.add_argument("--margin-um", type=float, default=3.0)
    step = steps.add_parser("prepare")
    step.add_argument("--patched", required=True, help="the pass's input DEF")
    step.add_argument("--eco-patched", required=True, help="the ECO's patched DEF, before any pass")
    step.add_argument("--changes", required=True, help="change list of the whole ECO")
    step.add_argument("--platform", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--held", required=True)
    step.add_argument("nets", nargs="+")
    args = parser.parse_args()
    if args.step == "batches":
        batches(args)
    else:
        prepare(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
