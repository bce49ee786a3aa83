#!/usr/bin/env python3
"""Check of an eco2 metal-only route: the final DEF against the start DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import eco2_def as d

NEW_WIRE_LAYERS = {"M2", "M3", "M4"}
NEW_VIA_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
BIN = 1000


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print("FAIL " + message)


def net_shapes(entry, lef, vias, rules):
    return d.wiring_shapes(entry.wiring_text(), lef, vias, rules.get(entry.rule))


def special_shapes(entry, lef, vias):
    text = entry.text
    start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b|\+ (RECT|POLYGON|VIA) ", text)
    if not start:
        return []
    body = re.sub(r"\s*;\s*$", "", text[start.start():].rstrip())
    body = re.sub(r"\+ (USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY) \S+", "", body)
    return d.wiring_shapes(body, lef, vias, special=True)


def bterm_shapes(entry):
    """Block pin name, net and rectangles from a PINS statement."""
    text = entry.text
    net = re.search(r"\+ NET (\S+)", text).group(1)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    shapes = []
    if place:
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for m in re.finditer(r"\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            a, b, c, e = (int(v) for v in m.groups()[1:])
            corners = [rotate(p, orient) for p in ((a, b), (c, e))]
            xs = [p[0] + x for p in corners]
            ys = [p[1] + y for p in corners]
            shapes.append((m.group(1), (min(xs), min(ys), max(xs), max(ys))))
    return entry.name, net, shapes


def rotate(point, orient):
    a, b = point
    return {"N": (a, b), "S": (-a, -b), "E": (b, -a), "W": (-b, a),
            "FN": (-a, b), "FS": (a, -b), "FE": (b, a), "FW": (-b, -a)}[orient]


class Index:
    """Rectangles by layer in square bins, for touch queries."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, owner):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(layer, bx, by)].append((box, owner))

    def query(self, layer, box):
        seen = set()
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                for other, owner in self.bins.get((layer, bx, by), ()):
                    if d.touches(box, other) and (other, owner) not in seen:
                        seen.add((other, owner))
                        yield other, owner


def component_pins(lef, names, connections, wildcards):
    """(owner, layer, box) of the pins and obstructions of the named cells."""
    result = []
    for name in names:
        master, place = names[name]
        width, height, pins, obs = lef.macros[master]
        x, y = int(place[1][0]), int(place[1][1])
        for pin, shapes in pins.items():
            owner = connections.get((name, pin), wildcards.get(pin))
            for layer, box in shapes:
                result.append((owner, (name, pin), layer, d.transform(box, place[2], x, y, width, height)))
        for layer, box in obs:
            result.append(("OBS " + name, None, layer, d.transform(box, place[2], x, y, width, height)))
    return result


def connected(shapes, pins):
    """Pieces of a net's wiring and pins, by union of touching shapes."""
    parent = {}

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(a, b):
        parent[find(a)] = find(b)

    index = Index()
    groups = []
    for number, shape in enumerate(shapes):
        group = ("shape", number)
        parent[group] = group
        groups.append((group, d.flat([shape])))
    for pin, rects in pins.items():
        group = ("pin", pin)
        parent[group] = group
        groups.append((group, rects))
    for group, rects in groups:
        for layer, box in rects:
            for _, other in index.query(layer, box):
                union(group, other)
            index.add(layer, box, group)
    pin_sets = {find(("pin", pin)) for pin in pins}
    floating = sum(1 for number in range(len(shapes))
                   if find(("shape", number)) not in pin_sets)
    return len(pin_sets), floating


def place_text(place):
    if place is None or len(place) < 3:
        return "unplaced"
    return f"{place[0]} ({place[1][0]} {place[1][1]}) {place[2]}"


def drc_markers(path):
    with open(path) as stream:
        blocks = stream.read().split("violation type:")[1:]
    return Counter(tuple(line.strip() for line in ("type:" + block).strip().splitlines()) for block in blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--changes", help="change list of eco2_splice.py, compared with the one found here")
    parser.add_argument("--drc", nargs=2, metavar=("START_REPORT", "FINAL_REPORT"),
                        help="check_drc reports of both layouts: the final one may add no marker")
    args = parser.parse_args()

    report = Report()
    start = d.Def(args.start)
    final = d.Def(args.final)
    lef = d.Lef(d.lef_files(args.platform), start.dbu)

    # Everything but the vias and the nets as it was
    if start.outside_text() != final.outside_text():
        report.fail("header, rows or tracks differ")
    for section in sorted(set(start.sections) | set(final.sections)):
        if section in ("VIAS", "NETS"):
            continue
        if section not in start.sections or section not in final.sections:
            report.fail(f"section {section} added or removed")
        elif start.section_text(section) != final.section_text(section):
            report.fail(f"section {section} differs")
    old_cells, new_cells = start.components(), final.components()
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in new_cells:
            report.fail(f"cell {name} removed")
        elif name not in old_cells:
            report.fail(f"cell {name} added")
        elif old_cells[name][0] != new_cells[name][0]:
            report.fail(f"cell {name} resized from {old_cells[name][0]} to {new_cells[name][0]}")
        elif old_cells[name][1] != new_cells[name][1]:
            report.fail(f"cell {name} moved from {place_text(old_cells[name][1])} "
                        f"to {place_text(new_cells[name][1])}")
    if not report.failures:
        print("header, cells, block pins, supplies and the other sections: identical")
    old_vias, new_vias = start.entries.get("VIAS", {}), final.entries.get("VIAS", {})
    for name, entry in old_vias.items():
        if name not in new_vias or new_vias[name].text != entry.text:
            report.fail(f"via definition {name} changed or removed")
    added_vias = set(new_vias) - set(old_vias)

    # Nets outside the change are byte-identical
    old_nets, new_nets = start.nets(), final.nets()
    changed, held = [], 0
    for name in sorted(set(old_nets) | set(new_nets)):
        old, new = old_nets.get(name), new_nets.get(name)
        if old and new and Counter(old.pins) == Counter(new.pins):
            held += 1
            if old.text != new.text:
                report.fail(f"net {name} is outside the change but its text differs")
            elif added_vias & set(new.wiring_text().split()):
                report.fail(f"net {name} uses a via definition that the ECO added")
        else:
            changed.append(name)
    print(f"held nets: {held}, byte-identical unless listed above")
    if args.changes:
        listed = set()
        with open(args.changes) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] in ("reroute", "tap", "removed"):
                    listed.add(words[1])
        if listed != set(changed):
            report.fail(f"change list differs: only listed {sorted(listed - set(changed))}, "
                        f"only found {sorted(set(changed) - listed)}")

    # Shapes on M5 to M7 and V4 to V6 over the whole layout
    old_via_shapes, new_via_shapes = start.via_shapes(lef), final.via_shapes(lef)
    old_rules, new_rules = start.ndr_widths(), final.ndr_widths()
    old_shapes = {name: net_shapes(entry, lef, old_via_shapes, old_rules) for name, entry in old_nets.items()}
    new_shapes = {name: net_shapes(entry, lef, new_via_shapes, new_rules) for name, entry in new_nets.items()}
    specials = {name: special_shapes(entry, lef, new_via_shapes)
                for name, entry in final.entries.get("SPECIALNETS", {}).items()}
    old_specials = {name: special_shapes(entry, lef, old_via_shapes)
                    for name, entry in start.entries.get("SPECIALNETS", {}).items()}

    def upper(nets, special):
        found = Counter()
        for group in (nets, special):
            for shapes in group.values():
                for layer, box in d.flat(shapes):
                    if layer in d.UPPER_LAYERS:
                        found[(layer, box)] += 1
        return found

    old_upper, new_upper = upper(old_shapes, old_specials), upper(new_shapes, specials)
    if old_upper != new_upper:
        report.fail(f"M5 to M7 and V4 to V6 differ: {sum((old_upper - new_upper).values())} shapes gone, "
                    f"{sum((new_upper - old_upper).values())} new")
    print(f"M5 to M7, V4 to V6: {sum(old_upper.values())} shapes in the start, "
          f"{sum(new_upper.values())} in the final layout")

    # Pins of every cell and block pin, with the net that owns them
    connections, wildcards = {}, {}
    for name, entry in list(new_nets.items()) + list(final.entries.get("SPECIALNETS", {}).items()):
        pins = entry.pins if isinstance(entry, d.NetEntry) else d.NetEntry(entry.lines).pins
        for pin in pins:
            if pin.inst == "*":
                wildcards[pin.pin] = name
            else:
                connections[(pin.inst, pin.pin)] = name
    bterms = {}
    for entry in final.entries.get("PINS", {}).values():
        pin, net, shapes = bterm_shapes(entry)
        bterms[pin] = (net, shapes)

    # Changed nets: layers, length, vias, connection and shorts
    new_region = None
    added = {}
    for name in changed:
        if name not in new_nets:
            print(f"net {name}: removed")
            continue
        before = Counter(d.key(s) for s in old_shapes.get(name, []))
        after = Counter(d.key(s) for s in new_shapes[name])
        gone = before - after
        fresh = after - before
        added[name] = []
        for shape in new_shapes[name]:
            if fresh[d.key(shape)] > 0:
                fresh[d.key(shape)] -= 1
                added[name].append(shape)
        old = old_nets.get(name)
        if old and not (Counter(old.pins) - Counter(new_nets[name].pins)):
            kind = "tapped"
            if gone or not new_nets[name].wiring_text().startswith(old.wiring_text().rstrip("\n")):
                report.fail(f"tapped net {name} lost old wiring")
        else:
            kind = "rerouted" if old else "new"
        layers = set()
        length = 0
        count = 0
        for shape in added[name]:
            if shape.kind == "via":
                count += 1
                rect_layers = {layer for layer, _ in shape.box}
                layers |= rect_layers
                if not rect_layers <= NEW_VIA_LAYERS:
                    report.fail(f"net {name} has a new via {shape.layer} outside V1 to V3")
            else:
                layers.add(shape.layer)
                length += shape.extra or 0
                if shape.layer not in NEW_WIRE_LAYERS:
                    report.fail(f"net {name} has a new shape on {shape.layer}")
            for _, box in d.flat([shape]):
                new_region = box if new_region is None else (
                    min(new_region[0], box[0]), min(new_region[1], box[1]),
                    max(new_region[2], box[2]), max(new_region[3], box[3]))
        print(f"net {name}: {kind}, {len(new_nets[name].pins)} pins, new wiring on "
              f"{' '.join(sorted(layers, key=lef.index)) or 'no layer'}, "
              f"{length / start.dbu:.3f} um, {count} vias added, {sum(gone.values())} old shapes removed")

    # Cells near the new wiring, for pins and obstructions
    nearby = {}
    if new_region:
        margin = 2 * start.dbu
        region = (new_region[0] - margin, new_region[1] - margin, new_region[2] + margin, new_region[3] + margin)
        for name, (master, place) in new_cells.items():
            if place is None or place[0] == "UNPLACED" or master not in lef.macros:
                continue
            width, height = lef.macros[master][:2]
            x, y = int(place[1][0]), int(place[1][1])
            if d.touches(region, (x, y, x + max(width, height), y + max(width, height))):
                nearby[name] = (master, place)
    cell_pins = component_pins(lef, nearby, connections, wildcards)

    foreign = Index()
    for owner, _, layer, box in cell_pins:
        foreign.add(layer, box, owner)
    for pin, (net, shapes) in bterms.items():
        for layer, box in shapes:
            foreign.add(layer, box, net)
    for group in (new_shapes, specials):
        for name, shapes in group.items():
            for shape in shapes:
                for layer, box in d.flat([shape]):
                    if new_region and d.touches(box, region):
                        foreign.add(layer, box, name)

    for name in changed:
        if name not in new_nets:
            continue
        pins = defaultdict(list)
        for owner, pin, layer, box in cell_pins:
            if owner == name and pin:
                pins[pin].append((layer, box))
        for pin in new_nets[name].pins:
            if pin.inst == "PIN":
                pins[pin] = bterms[pin.pin][1]
            elif (pin.inst, pin.pin) not in pins:
                # a pin far from the new wiring: its cell was not collected
                master, place = new_cells[pin.inst]
                width, height, macro_pins, _ = lef.macros[master]
                x, y = int(place[1][0]), int(place[1][1])
                pins[(pin.inst, pin.pin)] = [(layer, d.transform(box, place[2], x, y, width, height))
                                             for layer, box in macro_pins[pin.pin]]
        pieces, floating = connected(new_shapes[name], pins)
        if pieces != 1 or floating:
            report.fail(f"net {name} is open: {pieces} separate pin groups, {floating} floating shapes")
        else:
            print(f"net {name}: {len(pins)} pins connected")
        shorts = set()
        for shape in added[name]:
            for layer, box in d.flat([shape]):
                for other, owner in foreign.query(layer, box):
                    if owner != name:
                        shorts.add((owner, layer))
        for owner, layer in sorted(shorts, key=str):
            report.fail(f"net {name} touches {owner or 'an unconnected pin'} on {layer}")

    if args.drc:
        old_markers, new_markers = (drc_markers(path) for path in args.drc)
        for marker in sorted(new_markers - old_markers):
            report.fail("new design rule violation: " + " ".join(marker))
        print(f"check_drc: {sum(old_markers.values())} violations in the start, "
              f"{sum(new_markers.values())} in the final layout")

    if report.failures:
        print(f"eco2 check: FAIL, {len(report.failures)} problems")
        sys.exit(1)
    print("eco2 check: PASS")


if __name__ == "__main__":
    main()
