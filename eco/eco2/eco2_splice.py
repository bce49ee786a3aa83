#!/usr/bin/env python3
"""Change list and wiring splice of the eco2 metal-only route."""

import argparse
import re
import sys
from collections import Counter

import eco2_def as d


class SpliceError(Exception):
    pass


def pin_name(pin):
    return "PIN " + pin.pin if pin.inst == "PIN" else f"{pin.inst}/{pin.pin}"


def upper_layers(shapes):
    found = set()
    for layer, _ in d.flat(shapes):
        if layer in d.UPPER_LAYERS:
            found.add(layer)
    return sorted(found)


def changes(args):
    start = d.Def(args.start)
    patched = d.Def(args.patched)
    lef = d.Lef(d.lef_files(args.platform), patched.dbu)
    vias = patched.via_shapes(lef)
    rules = patched.ndr_widths()

    # Metal-only: cells, pins and supplies as they were
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section in start.sections and start.section_text(section) != patched.section_text(section):
            raise SpliceError(f"{section} differ between {args.start} and {args.patched}")

    anchors = {}
    if args.anchors:
        with open(args.anchors) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if words:
                    anchors[words[0]] = d.Pin(words[1], words[2])

    old_nets = start.nets()
    new_nets = patched.nets()
    lines = []
    reroute, taps = [], []
    for name in sorted(set(old_nets) | set(new_nets)):
        if name not in new_nets:
            lines.append(f"removed {name}")
            continue
        entry = new_nets[name]
        if name not in old_nets:
            if entry.wiring:
                raise SpliceError(f"new net {name} already has wiring in {args.patched}")
            reroute.append(name)
            lines.append(f"reroute {name}")
            continue
        old = old_nets[name]
        before, after = Counter(old.pins), Counter(entry.pins)
        if before == after:
            if old.text != entry.text:
                raise SpliceError(f"net {name} keeps its pins but its text differs in {args.patched}")
            continue
        lost, gained = before - after, after - before
        if lost:
            layers = upper_layers(d.wiring_shapes(old.wiring_text(), lef, vias, rules.get(old.rule)))
            if layers:
                raise SpliceError(f"net {name} lost pins and would be rerouted, but its wiring uses "
                                  f"{' '.join(layers)}: tap it elsewhere")
            reroute.append(name)
            lines.append(f"reroute {name}")
            continue
        if any(pin.inst == "PIN" for pin in gained):
            raise SpliceError(f"net {name} gains a block pin, which a tap cannot route")
        # A net that gains pins is tapped only when its wiring reaches the held
        # upper layers. Below them it is routed again whole, together with the
        # new nets, because a branch routed in a later pass can find a spare's
        # pin closed off by the wiring of that spare's other pins.
        if not args.tap_all and not upper_layers(d.wiring_shapes(old.wiring_text(), lef, vias, rules.get(old.rule))):
            reroute.append(name)
            lines.append(f"reroute {name}")
            continue
        if old.wiring_text() != entry.wiring_text():
            raise SpliceError(f"tapped net {name} has other wiring in {args.patched}")
        taps.append(name)
        lines.append("tap " + name + " " + " ".join(f"{p.inst} {p.pin}" for p in sorted(gained.elements())))
        if name in anchors:
            anchor = anchors.pop(name)
            if anchor not in before:
                raise SpliceError(f"anchor {pin_name(anchor)} is not an old pin of {name}")
            lines.append(f"anchor {name} {anchor.inst} {anchor.pin}")
    if anchors:
        raise SpliceError(f"anchors given for nets that are not tapped: {' '.join(sorted(anchors))}")
    if not reroute and not taps:
        raise SpliceError("no net changed")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Shapes that the route holds: every wire of a kept net, and the old
    # wiring of each tapped net
    rerouted = set(reroute)
    count = 0
    with open(args.held, "w") as stream:
        for name, entry in new_nets.items():
            if name in rerouted or not entry.wiring:
                continue
            count += d.write_shapes(stream, name, d.wiring_shapes(entry.wiring_text(), lef, vias, rules.get(entry.rule)))
    print(f"changes: {len(reroute)} rerouted, {len(taps)} tapped, "
          f"{sum(1 for line in lines if line.startswith('removed'))} removed; {count} held shapes")
    for line in lines:
        print("  " + line)


def read_changes(path):
    reroute, taps = [], []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "reroute":
                reroute.append(words[1])
            elif words and words[0] == "tap":
                taps.append(words[1])
    return reroute, taps


VIA_STATEMENT = re.compile(r"^NEW \S+ \( -?\d+ -?\d+ \) \S+$")


def statement(line):
    return " ".join(line.replace(";", " ").split())


def entry_lines(*parts):
    """Lines of a net statement, with only its last line closed by a semicolon."""
    lines = [line for part in parts for line in part if line.strip()]
    for index, line in enumerate(lines[:-1]):
        if line.rstrip().endswith(";"):
            lines[index] = line.rstrip()[:-1].rstrip() + "\n"
    if not lines[-1].rstrip().endswith(";"):
        lines[-1] = lines[-1].rstrip() + " ;\n"
    return lines


def splice(args):
    patched = d.Def(args.patched)
    routed = d.Def(args.routed)
    reroute, taps = read_changes(args.changes)
    nets = patched.nets()
    routed_nets = routed.nets()

    replaced = {}
    used = set()
    for name in reroute + taps:
        entry = nets[name]
        if name not in routed_nets or not routed_nets[name].wiring:
            raise SpliceError(f"net {name} has no wiring in {args.routed}")
        new = list(routed_nets[name].wiring)
        used.update(word for word in "".join(new).split() if word in routed.entries.get("VIAS", {}))
        if name in taps:
            # The branch starts on the anchor pin, where the old wiring has
            # its via already. A second via there is a cut short for the
            # router's check, so the copy is left out.
            new[0] = new[0].replace("+ ROUTED", "NEW", 1)
            old_vias = {statement(line) for line in entry.wiring if VIA_STATEMENT.match(statement(line))}
            new = [line for line in new if statement(line) not in old_vias]
            replaced[name] = entry_lines(entry.head, entry.wiring, new, entry.tail)
        else:
            replaced[name] = entry_lines(entry.head, new, entry.tail)

    # Vias that the router made for these nets join the VIAS section
    old_vias = patched.entries.get("VIAS", {})
    new_vias = routed.entries.get("VIAS", {})
    for name, entry in old_vias.items():
        if name in new_vias and new_vias[name].text != entry.text:
            raise SpliceError(f"via {name} is defined differently in {args.routed}")
    added = [new_vias[name] for name in sorted(used) if name in new_vias and name not in old_vias]

    out = []
    for kind, item in patched.order:
        if kind == "line":
            out.append(item)
            continue
        if added and "VIAS" not in patched.sections and item in ("NONDEFAULTRULES", "REGIONS", "COMPONENTS"):
            out.append(f"VIAS {len(added)} ;\n")
            out += [entry.text for entry in added]
            out.append("END VIAS\n")
            added = []
        first, last = patched.sections[item]
        body = patched.lines[first + 1:last]
        if item == "VIAS":
            out.append(f"VIAS {len(old_vias) + len(added)} ;\n")
            out += body + [entry.text for entry in added]
            out.append(patched.lines[last])
            added = []
        elif item == "NETS":
            out.append(patched.lines[first])
            for name, entry in nets.items():
                out += replaced.get(name, entry.lines)
            out.append(patched.lines[last])
        else:
            out += patched.lines[first:last + 1]
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"splice: {len(reroute)} rerouted and {len(taps)} tapped nets written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("changes", help="nets to reroute and tap, and the shapes to hold")
    step.add_argument("--start", required=True)
    step.add_argument("--patched", required=True)
    step.add_argument("--platform", required=True)
    step.add_argument("--anchors")
    step.add_argument("--out", required=True)
    step.add_argument("--held", required=True)
    step.add_argument("--tap-all", action="store_true", help="tap every net that only gains pins")
    step = commands.add_parser("splice", help="routed nets into the patched DEF")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"changes": changes, "splice": splice}[args.command](args)
    except (SpliceError, OSError, KeyError) as error:
        print(f"eco2_splice: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
