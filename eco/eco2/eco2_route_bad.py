#!/usr/bin/env python3
"""Bad inputs for the eco2 route check, each made from a good run."""

import argparse
import re
import sys

import eco2_def as d


def changed_nets(path):
    with open(path) as stream:
        return {line.split()[1] for line in stream if line.split()[:1] in (["reroute"], ["tap"])}


def replace_entry(lines, entry, new_lines):
    text = "".join(lines)
    return text.replace(entry.text, "".join(new_lines), 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["moved-wire", "moved-cell", "open-tap", "short", "cut-upper"])
    parser.add_argument("--final", required=True, help="final DEF of the good run")
    parser.add_argument("--patched", required=True, help="patched DEF of the good run")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    changed = changed_nets(args.changes)
    final = d.Def(args.final)

    if args.case == "moved-wire":
        # First M2 segment of a held net ends one track further right
        for name, entry in final.nets().items():
            if name in changed:
                continue
            for line in entry.wiring:
                found = re.search(r"\+ ROUTED M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", line)
                if found:
                    moved = line.replace(f"( {found.group(3)} * )", f"( {int(found.group(3)) + 36} * )", 1)
                    lines = [moved if item is line else item for item in entry.lines]
                    text = replace_entry(final.lines, entry, lines)
                    print(f"bad case: net {name}, M2 segment end moved from x {found.group(3)} by 36")
                    break
            else:
                continue
            break
    elif args.case == "moved-cell":
        for name, entry in final.entries["COMPONENTS"].items():
            found = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry.text)
            if found:
                moved = entry.text.replace(found.group(0), f"+ PLACED ( {int(found.group(1)) + 54} {found.group(2)} )")
                text = replace_entry(final.lines, entry, [moved])
                print(f"bad case: cell {name} moved one site right")
                break
    elif args.case == "open-tap":
        # The tapped net as in the patched DEF: old wiring, new pin not reached
        patched = d.Def(args.patched)
        with open(args.changes) as stream:
            taps = [line.split()[1] for line in stream if line.startswith("tap ")]
        name = taps[0]
        text = replace_entry(final.lines, final.nets()[name], patched.nets()[name].lines)
        print(f"bad case: tapped net {name} without its branch")
    elif args.case == "short":
        # A rerouted net gets a copy of a held net's first M2 segment
        with open(args.changes) as stream:
            reroute = [line.split()[1] for line in stream if line.startswith("reroute ")]
        nets = final.nets()
        for name, entry in nets.items():
            found = None if name in changed else re.search(r"\+ ROUTED (M2 \( -?\d+ -?\d+ \) \( -?\d+ \* \))",
                                                           "".join(entry.wiring))
            if found:
                victim = nets[reroute[0]]
                lines = list(victim.lines)
                lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + "\n"
                lines.append(f"      NEW {found.group(1)} ;\n")
                text = replace_entry(final.lines, victim, lines)
                print(f"bad case: net {reroute[0]} gets a copy of a segment of net {name}")
                break
    else:
        # A held net with wiring above M4 loses a pin in the patched DEF
        patched = d.Def(args.patched)
        lef = d.Lef(d.lef_files(args.platform), patched.dbu)
        vias = patched.via_shapes(lef)
        rules = patched.ndr_widths()
        for name, entry in patched.nets().items():
            if name in changed or len(entry.pins) < 3 or any(p.inst == "PIN" for p in entry.pins):
                continue
            shapes = d.wiring_shapes(entry.wiring_text(), lef, vias, rules.get(entry.rule))
            if any(layer in d.UPPER_LAYERS for layer, _ in d.flat(shapes)):
                pin = entry.pins[0]
                head = re.sub(r"\( " + re.escape(pin.inst) + " " + re.escape(pin.pin) + r" \) ", "", entry.head[0], count=1)
                text = replace_entry(patched.lines, entry, [head] + entry.lines[1:])
                print(f"bad case: net {name} loses {pin.inst}/{pin.pin} and has wiring above M4")
                break
        else:
            sys.exit("no held net with wiring above M4")

    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
