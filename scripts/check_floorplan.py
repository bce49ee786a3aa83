#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets
of release 1.0 or of the compact derivative."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The odb module lives inside OpenROAD
    if os.environ.get("CHECK_FLOORPLAN_IN_OPENROAD"):
        print("check_floorplan: FAIL: odb cannot be imported even inside openroad")
        sys.exit(2)
    os.environ["CHECK_FLOORPLAN_IN_OPENROAD"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_splash",
                               os.path.abspath(__file__)] + sys.argv[1:])
    except FileNotFoundError:
        print("check_floorplan: FAIL: openroad is not installed")
        sys.exit(2)

TARGET_UTILIZATION = 48.0
# The outline was fixed at RTL freeze at 48.02%. The write-data fix after the
# freeze keeps 176 registers that synthesis used to merge, which adds about
# 0.8 points in the same outline, so the upper bound is a point above target.
UTILIZATION_RANGE = (47.5, 49.0)
ASPECT_RANGE = (1.98, 2.02)
# Frozen outline in um (x0 y0 x1 y1), and the specification's die area goal
DIE_BOX_UM = (0.0, 0.0, 232.2, 116.1)
CORE_BOX_UM = (2.16, 2.16, 230.04, 113.94)
DIE_AREA_RANGE_UM2 = (26940.0, 26980.0)
HALO_UM = 2.0
SIGNAL_LAYERS = [f"M{n}" for n in range(2, 8)]
AXI_ORDER = ["m_axi_aw", "m_axi_w", "m_axi_b", "clock", "m_axi_ar", "m_axi_r"]
SOUTH_PATTERNS = [r"ring_in_", r"ring_out_", r"rclk$", r"rresetn$", r"scan_"]
FIRST_STAGE = re.compile(r"(^|\.)u_(sync_\w+|\w+_sync)\.meta_q")

# Release 1.0, the default
RELEASE = {
    "die box um": DIE_BOX_UM,
    "core box um": CORE_BOX_UM,
    "die area um2": DIE_AREA_RANGE_UM2,
    "target utilization": TARGET_UTILIZATION,
    "utilization range": UTILIZATION_RANGE,
}

# Compact derivative, checked with --variant compact
COMPACT = {
    "die box um": (0.0, 0.0, 212.76, 106.38),
    "core box um": (2.16, 2.16, 210.6, 104.22),
    "die area um2": (None, 23500.0),
    # Spare cells count, since the floorplan places them. The outline was
    # sized for 58.7 % on the patched copy's netlist, and the release 1.0
    # netlist that CI floors comes to 58.70 %. About a point either way is
    # left for later netlists of the same function. A spare group is worth
    # only 0.007 points.
    "target utilization": 58.7,
    "utilization range": (57.5, 60.0),
    "spare groups": (36, 44),
    "spare search um": 4.0,
    # macro row
    "band x um": (2.16, 184.022),
    "log x um": (193.86, 210.58),
    "channel um": 6.0,
    "south pins": 53,
    "link registers": 288,
}
SPARE_KINDS = ["tie", "nand2", "nor2", "and2", "or2", "inv", "buf", "aoi22", "oai22", "xor2", "ao22"]
SPARE_CELL = re.compile(r"^spare_g(\d+)_(\w+)$")
LINK_REGISTER = re.compile(r"^u_link\.link_out\\?\[\d+\\?\]\$_DFF_P_$")


class Report:
    def __init__(self):
        self.failures = 0
        self.skipped = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")
        self.skipped += 1


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: FAIL: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: FAIL: {path} holds no design")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return round(value * block.getDbUnitsPerMicron())


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def box_of(item):
    box = item.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b, space=0):
    return a[0] < b[2] + space and b[0] < a[2] + space and a[1] < b[3] + space and b[1] < a[3] + space


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check_utilization(report, block, goals):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(block, master)
        else:
            cells += area_um2(block, master)
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    plain = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF"))
    report.check("scan swap", scan > 0 and plain == 0,
                 f"{scan} SDFH and {plain} plain registers on the floorplan database")
    utilization = 100.0 * (cells + macros) / core_area
    low, high = goals["utilization range"]
    report.check("starting utilization", low <= utilization <= high,
                 f"{utilization:.2f} % ({cells:.1f} cells and taps + {macros:.1f} macros "
                 f"over {core_area:.1f} um2), target {goals['target utilization']}, "
                 f"{low} to {high} accepted")


def box_um(block, box):
    return tuple(round(um(block, value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_outline(report, block, goals):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.check("die aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"{um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um, {aspect:.4f}")

    die_box = box_um(block, die)
    report.check("die box", die_box == goals["die box um"], f"{die_box}, frozen {goals['die box um']}")
    area = um(block, die.dx()) * um(block, die.dy())
    low, high = goals["die area um2"]
    goal = f"at most {high:.0f}" if low is None else f"{low:.0f} to {high:.0f}"
    report.check("die area", (low is None or low <= area) and area <= high, f"{area:.1f} um2, goal {goal}")
    core_box = box_um(block, block.getCoreArea())
    report.check("core box", core_box == goals["core box um"], f"{core_box}, frozen {goals['core box um']}")


def find_macros(report, block):
    expected = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        master = inst.getMaster().getName()
        bank = re.search(r"u_golden\.g_bank\\?\[(\d+)\\?\]\.u_(lo|hi)\.u_macro$", name)
        table = re.search(r"u_otable\.u_(write|read)_table\.u_macro$", name)
        if master == "fakeregfile_128x64" and bank:
            expected[inst] = ("band", "MY" if bank.group(2) == "lo" else "R0")
        elif master == "fakeregfile_128x64" and table:
            expected[inst] = ("table", "MY" if table.group(1) == "write" else "R0")
        elif master == "fakeram_256x64":
            expected[inst] = ("log", "R0")
        else:
            report.check("macro name", False, f"{name} ({master}) has no place in the floorplan")
    counts = {kind: sum(1 for value in expected.values() if value[0] == kind)
              for kind in ("band", "table", "log")}
    report.check("macro count", counts == {"band": 16, "table": 2, "log": 1},
                 f"{counts['band']} golden, {counts['table']} table, {counts['log']} log")
    return expected


def insts_of(expected, kind):
    return [inst for inst, (found, _) in expected.items() if found == kind]


def bank_boxes(expected):
    banks = {}
    for inst in insts_of(expected, "band"):
        match = re.search(r"g_bank\\?\[(\d+)\\?\]\.u_(lo|hi)", inst.getName())
        banks.setdefault(int(match.group(1)), {})[match.group(2)] = box_of(inst)
    return banks


def check_macros(report, block, expected):
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    halo = round(HALO_UM * block.getDbUnitsPerMicron())

    for inst, (kind, orient) in expected.items():
        box = box_of(inst)
        inside = (box[0] >= core_box[0] and box[1] >= core_box[1]
                  and box[2] <= core_box[2] and box[3] <= core_box[3])
        report.check(f"macro {inst.getName()}",
                     inside and inst.getOrient() == orient and inst.isFixed(),
                     f"{kind}, {inst.getOrient()} (want {orient}), "
                     f"{'inside' if inside else 'outside'} the core, {inst.getPlacementStatus()}")

    # Bank 0 in the west, each pair facing its own channel
    banks = bank_boxes(expected)
    order = sorted(banks)
    rows = sorted({banks[k]["lo"][1] for k in order if "lo" in banks[k]})
    in_order = all(banks[k].get("lo", (0,))[0] < banks[k].get("hi", (-1,))[0] for k in order)
    for row in rows:
        xs = [banks[k]["lo"][0] for k in order if banks[k].get("lo", (0, None))[1] == row]
        in_order &= xs == sorted(xs)
    report.check("bank order", in_order and len(order) == 8,
                 f"banks {order} in {len(rows)} row(s), lo west of hi and bank 0 westmost")

    # Keep-outs: no other macro or row within the halo. Banks
    # of the golden band abut by design.
    insts = list(expected)
    too_close = []
    for i, first in enumerate(insts):
        for second in insts[i + 1:]:
            space = 0 if expected[first][0] == expected[second][0] == "band" else halo
            if overlaps(box_of(first), box_of(second), space):
                too_close.append(f"{first.getName()}/{second.getName()}")
    report.check("macro spacing", not too_close, ", ".join(too_close) or "every pair apart")

    # Standard cells are held off the macros by the rows, since global
    # placement positions are not yet on rows
    rows = [row for row in block.getRows()
            if any(overlaps(box_of(row), box_of(inst), halo) for inst in insts)]
    report.check("row keep-out", not rows, f"{len(rows)} rows within {HALO_UM} um of a macro")

    return max(box_of(inst)[3] for inst, (kind, _) in expected.items() if kind in ("band", "log"))


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def edge_of(block, box):
    die = block.getDieArea()
    _, x0, y0, x1, y1 = box
    if y1 == die.yMax():
        return "north"
    if y0 == die.yMin():
        return "south"
    if x0 == die.xMin():
        return "west"
    if x1 == die.xMax():
        return "east"
    return "inside"


def signal_pins(block):
    pins = {}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        pins[bterm.getName()] = boxes[0]
    return pins, unplaced


def check_pins(report, block, south_top):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    pins, unplaced = signal_pins(block)
    report.check("pins placed", not unplaced, f"{len(unplaced)} ports without a pin")

    def group(name):
        if name in ("aclk", "aresetn"):
            return "clock"
        for prefix in ("m_axi_aw", "m_axi_ar", "m_axi_w", "m_axi_b", "m_axi_r"):
            if name.startswith(prefix):
                return prefix
        return None

    # North: groups in order west to east, clock and reset at the centre
    spans = {}
    wrong = []
    for name, box in pins.items():
        key = group(name)
        if key is None:
            continue
        if edge_of(block, box) != "north":
            wrong.append(name)
        x = (box[1] + box[3]) / 2
        low, high = spans.get(key, (x, x))
        spans[key] = (min(low, x), max(high, x))
    report.check("AXI on north edge", not wrong and len(spans) == len(AXI_ORDER),
                 f"{len(wrong)} AXI pins elsewhere, groups found {sorted(spans)}")
    ordered = all(spans[a][1] < spans[b][0] for a, b in zip(AXI_ORDER, AXI_ORDER[1:])
                  if a in spans and b in spans)
    report.check("AXI order", ordered, " < ".join(
        f"{key}[{um(block, spans[key][0]):.1f}..{um(block, spans[key][1]):.1f}]"
        for key in AXI_ORDER if key in spans))
    if "clock" in spans:
        offset = max(abs(value - centre) for value in spans["clock"])
        report.check("aclk and aresetn at centre", um(block, offset) <= 5.0,
                     f"{um(block, offset):.2f} um from the centre")

    # Link: bit i at one height on both edges, on M4 or M6, above the band
    bad = []
    bits = 0
    for name, box in pins.items():
        match = re.match(r"link_in\[(\d+)\]$", name)
        if not match:
            continue
        bits += 1
        partner = pins.get(f"link_out[{match.group(1)}]")
        if (partner is None or edge_of(block, box) != "west" or edge_of(block, partner) != "east"
                or box[2] != partner[2] or box[0] != partner[0] or box[0] not in ("M4", "M6")
                or box[2] < south_top):
            bad.append(name)
    report.check("link pins", bits > 0 and not bad,
                 f"{bits} bits, {len(bad)} not level west to east on M4/M6 above the band"
                 + (f", first {bad[0]}" if bad else ""))

    # South, east half: ring, ring clock and reset, scan
    south = [name for name in pins if any(re.match(pattern, name) for pattern in SOUTH_PATTERNS)]
    misplaced = [name for name in south
                 if edge_of(block, pins[name]) != "south" or pins[name][1] < centre]
    report.check("ring and scan pins", south and not misplaced,
                 f"{len(south)} pins, {len(misplaced)} not on the south edge east of the centre")


def source_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_on_chain(net, registers, seen, out_net, depth=8):
    """The next register's SI pin, or the scan_out net, within depth buffers of net."""
    frontier = [net]
    visited = set()
    for _ in range(depth):
        below = []
        for current in frontier:
            if current is None or current.getId() in visited:
                continue
            visited.add(current.getId())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if (inst.getName() in registers and iterm.getMTerm().getName() == "SI"
                        and inst.getName() not in seen):
                    return inst, current
            if out_net is not None and current.getId() == out_net.getId():
                return None, current
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "A" and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    below.append(inst.findITerm("Y").getNet())
        frontier = below
    return None, net


def check_chains(report, block):
    registers = {inst.getName(): inst for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = {}
    for k in range(8):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        scan_out = block.findBTerm(f"scan_out[{k}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            report.check(f"chain {k}", False, "scan_in or scan_out port missing")
            continue

        # Follow SI loads from scan_in. On a routed database the next SI pin
        # can sit behind hold buffers on a net that also drives functional
        # loads, so each step searches the buffer tree below the net.
        net = scan_in.getNet()
        order = []
        out_net = scan_out.getNet()
        for _ in range(len(registers) + 1):
            register, net = next_on_chain(net, registers, seen, out_net)
            if register is None:
                break
            order.append(register)
            seen.add(register.getName())
            net = register.findITerm("QN").getNet()
        ends_at_port = out_net is not None and net is not None and net.getId() == out_net.getId()
        clocks = {source_port(inst.findITerm("CLK")) for inst in order}
        want = "rclk" if k == 7 else "aclk"
        last_ok = not order or not FIRST_STAGE.search(order[-1].getName())
        report.check(f"chain {k}", order and ends_at_port and clocks == {want} and last_ok,
                     f"{len(order)} registers on {sorted(str(c) for c in clocks)}, "
                     f"{'reaches' if ends_at_port else 'does not reach'} scan_out[{k}]"
                     + ("" if last_ok else ", ends on a synchronizer first stage"))
        lengths[k] = len(order)

    report.check("every register on a chain", len(seen) == len(registers),
                 f"{len(seen)} of {len(registers)} SDFH registers")
    aclk_lengths = [lengths[k] for k in range(7) if k in lengths]
    balanced = (len(aclk_lengths) == 7 and min(aclk_lengths) > 0
                and max(aclk_lengths) - min(aclk_lengths) <= 1)
    report.check("chains 0 to 6 balanced", balanced, f"lengths {aclk_lengths}")


def check_macro_row(report, block, expected):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    halo = dbu(block, HALO_UM)
    banks = bank_boxes(expected)
    logs = insts_of(expected, "log")
    if not banks or len(logs) != 1:
        report.check("macro row", False, "band or log macro missing")
        return None

    # Band: eight mirrored pairs in one row on the south edge
    pairs = sorted(k for k in banks if set(banks[k]) == {"lo", "hi"})
    boxes = [banks[k][half] for k in pairs for half in ("lo", "hi")]
    one_row = len(pairs) == 8 and all(box[1] == core.yMin() for box in boxes)
    channels = [banks[k]["hi"][0] - banks[k]["lo"][2] for k in pairs]
    joints = [banks[b]["lo"][0] - banks[a]["hi"][2] for a, b in zip(pairs, pairs[1:])]
    channel = dbu(block, COMPACT["channel um"])
    band = (round(um(block, min(box[0] for box in boxes)), 3), round(um(block, max(box[2] for box in boxes)), 3))
    in_row = (one_row and band == COMPACT["band x um"]
              and all(channel <= gap < channel + site for gap in channels)
              and all(0 <= gap < site for gap in joints))
    report.check("macro row", in_row,
                 f"{len(pairs)} pairs {'in one row on' if one_row else 'not all on'} the south edge, "
                 f"band {band[0]:.3f} to {band[1]:.3f} um ({band[1] - band[0]:.3f} wide, expected "
                 f"{COMPACT['band x um'][0]:.3f} to {COMPACT['band x um'][1]:.3f}), "
                 f"channels {um(block, min(channels)):.3f} to {um(block, max(channels)):.3f} um, "
                 f"pairs {um(block, min(joints, default=0)):.3f} to "
                 f"{um(block, max(joints, default=0)):.3f} um apart")

    # Log at the east end of the row
    band_east = max(box[2] for box in boxes)
    log = box_of(logs[0])
    log_x = (round(um(block, log[0]), 3), round(um(block, log[2]), 3))
    to_edge = core.xMax() - log[2]
    at_east_end = log[1] == core.yMin() and log[0] > band_east and 0 <= to_edge < site
    report.check("log macro", at_east_end and log_x == COMPACT["log x um"],
                 f"{log_x[0]:.3f} to {log_x[1]:.3f} um (expected {COMPACT['log x um'][0]:.3f} to "
                 f"{COMPACT['log x um'][1]:.3f}), y {um(block, log[1]):.3f} to {um(block, log[3]):.3f} um, "
                 f"{um(block, to_edge):.3f} um short of the core's east edge")

    # South pins two M5 tracks apart, clear of both halos
    m5 = block.getTech().findLayer("M5")
    grid = block.findTrackGrid(m5)
    pitch = grid.getGridPatternX(0)[2] if grid and grid.getNumGridPatternsX() else m5.getPitch()
    need = COMPACT["south pins"] * 2 * pitch + 2 * halo
    gap = log[0] - band_east
    report.check("south pin gap", gap >= need,
                 f"{um(block, gap):.3f} um between band and log, {um(block, need):.3f} needed for "
                 f"{COMPACT['south pins']} pins two M5 tracks ({um(block, pitch):.3f} um) apart "
                 f"and the {HALO_UM} um halos")
    return {"band east": band_east, "log west": log[0], "log top": log[3]}


def check_compact_pins(report, block, row):
    die = block.getDieArea()
    halo = dbu(block, HALO_UM)
    pins, _ = signal_pins(block)

    # South: exactly the ring, clock, reset and scan pins, inside the gap
    south = sorted(name for name in pins if any(re.match(pattern, name) for pattern in SOUTH_PATTERNS))
    if row:
        low, high = row["band east"] + halo, row["log west"] - halo
    else:
        low, high = die.xMax(), die.xMin()
    outside = [name for name in south
               if edge_of(block, pins[name]) != "south" or pins[name][1] < low or pins[name][3] > high]
    report.check("south pins", len(south) == COMPACT["south pins"] and not outside,
                 f"{len(south)} pins (want {COMPACT['south pins']}), {len(outside)} outside "
                 f"{um(block, low):.3f} to {um(block, high):.3f} um between the band and log halos"
                 + (f", first {outside[0]}" if outside else ""))

    # Link: the whole band above the log and its halo
    link = [name for name in pins if re.match(r"link_(in|out)\[\d+\]$", name)]
    if not link:
        report.check("link pin band", False, "no link pins")
        return None
    span = (min(pins[name][2] for name in link), max(pins[name][4] for name in link))
    floor = row["log top"] + halo if row else die.yMax()
    below = [name for name in link if pins[name][2] < floor or pins[name][4] > die.yMax()]
    report.check("link pin band", not below,
                 f"{len(link)} pins from {um(block, span[0]):.3f} to {um(block, span[1]):.3f} um, "
                 f"{len(below)} below the log's top and halo at {um(block, floor):.3f} um"
                 + (f", first {below[0]}" if below else ""))
    return span


def spare_groups(block):
    groups = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = SPARE_CELL.match(inst.getName())
        if match is None:
            strays.append(inst.getName())
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = inst
    return groups, strays


def read_used_spares(path):
    if path is None:
        return []
    names = []
    with open(path) as table:
        for line in table:
            words = line.split("#", 1)[0].split()
            if words:
                names.append(words[0])
    if not names:
        raise SystemExit(f"check_floorplan: no spare cells in {path}")
    return names


def spare_grid(block, pitch_um):
    core = block.getCoreArea()
    columns = math.floor(um(block, core.dx()) / pitch_um[0])
    rows = math.floor(um(block, core.dy()) / pitch_um[1])
    step = (dbu(block, pitch_um[0]), dbu(block, pitch_um[1]))
    offset = ((core.dx() - (columns - 1) * step[0]) // 2, (core.dy() - (rows - 1) * step[1]) // 2)
    return columns, rows, step, (core.xMin() + offset[0], core.yMin() + offset[1])


def check_spares(report, block, settings, used_spares=()):
    groups, strays = spare_groups(block)
    used_spares = set(used_spares)
    flops = settings.get("SPARE_FLOPS", "0").strip() == "1"
    kinds = set(SPARE_KINDS) | ({"flop"} if flops else set())
    odd = sorted(name for name, cells in groups.items() if set(cells) != kinds)
    low, high = COMPACT["spare groups"]
    report.check("spare groups", low <= len(groups) <= high and not odd and not strays,
                 f"{len(groups)} groups ({low} to {high} accepted) of {len(kinds)} cells, "
                 f"{len(odd)} with other cells, {len(strays)} spare_* cells in no group"
                 + (f", first spare_g{odd[0]}" if odd else "") + (f", first {strays[0]}" if strays else ""))
    cells = [inst for group in groups.values() for inst in group.values()]

    # FIRM, on a row's site grid and in the row's orientation
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient(), row.getSite().getWidth()))

    def on_row(inst):
        x, y = inst.getLocation()
        width = inst.getMaster().getWidth()
        return any(x0 <= x and x + width <= x1 and (x - x0) % site == 0 and orient == inst.getOrient()
                   for x0, x1, orient, site in rows.get(y, []))

    loose = [inst.getName() for inst in cells if inst.getPlacementStatus() != "FIRM"]
    off_row = [inst.getName() for inst in cells if not on_row(inst)]
    report.check("spare placement", cells and not loose and not off_row,
                 f"{len(cells)} cells, {len(loose)} not FIRM, {len(off_row)} off the rows"
                 + (f", first {(loose + off_row)[0]}" if loose or off_row else ""))

    # One run of cells in one row, a few um of slack at most
    slack = dbu(block, 2.0)
    spread = []
    centres = {}
    for name, group in sorted(groups.items()):
        boxes = [box_of(inst) for inst in group.values()]
        span = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        if len({box[1] for box in boxes}) != 1 or span > sum(box[2] - box[0] for box in boxes) + slack:
            spread.append(name)
        centres[name] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                         min(box[1] for box in boxes))
    report.check("spare rows", groups and not spread,
                 f"{len(groups) - len(spread)} of {len(groups)} groups in one row within "
                 f"{um(block, slack):.1f} um of abutting" + (f", first spare_g{spread[0]}" if spread else ""))

    # Each group near its own point of the grid that spares.tcl lays out
    try:
        pitch_um = tuple(float(value) for value in settings.get("SPARE_PITCH_UM", "").split())
    except ValueError:
        pitch_um = ()
    if len(pitch_um) != 2 or not groups:
        report.check("spare grid", False, f"SPARE_PITCH_UM {settings.get('SPARE_PITCH_UM', 'not set')}, "
                     f"{len(groups)} groups")
    else:
        columns, rows_count, step, origin = spare_grid(block, pitch_um)
        search = dbu(block, COMPACT["spare search um"]) + 1
        points = {}
        worst = [0, 0]
        off = []
        for name, (x, y) in centres.items():
            i = min(max(round((x - origin[0]) / step[0]), 0), columns - 1)
            j = min(max(round((y - origin[1]) / step[1]), 0), rows_count - 1)
            dx, dy = abs(x - origin[0] - i * step[0]), abs(y - origin[1] - j * step[1])
            worst = [max(worst[0], dx), max(worst[1], dy)]
            if dx > search or dy > search:
                off.append(name)
            points.setdefault((i, j), []).append(name)
        shared = [names for names in points.values() if len(names) > 1]
        report.check("spare grid", not off and not shared,
                     f"{len(groups)} groups on {len(points)} of the {columns} x {rows_count} points of the "
                     f"{pitch_um[0]} x {pitch_um[1]} um grid, in {len({i for i, _ in points})} columns and "
                     f"{len({j for _, j in points})} rows, at most {um(block, worst[0]):.3f} um (x) and "
                     f"{um(block, worst[1]):.3f} um (y) from their points, {len(off)} further than "
                     f"{COMPACT['spare search um']} um, {len(shared)} points shared"
                     + (f", first spare_g{off[0]}" if off else ""))

    # Inputs on the group's own tie cell, the flop's D included
    untied = []
    for name, group in sorted(groups.items()):
        tie = group.get("tie")
        for kind, inst in group.items():
            if kind == "tie" or inst.getName() in used_spares:
                continue
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if not iterm.isInputSignal() or (kind == "flop" and pin != "D"):
                    continue
                net = iterm.getNet()
                drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
                if (tie is None or not tie.getMaster().getName().startswith("TIELO") or len(drivers) != 1
                        or drivers[0].getInst().getId() != tie.getId() or net.getBTerms()):
                    untied.append(f"{inst.getName()}/{pin}")
    report.check("spare ties", groups and not untied,
                 f"{len(untied)} spare inputs not driven by their group's TIELO"
                 + (f", first {untied[0]}" if untied else ""))

    # Outputs open, the tie net inside its group and the flop's QN excepted
    used = []
    for name, group in sorted(groups.items()):
        members = {inst.getId() for inst in group.values()}
        for kind, inst in group.items():
            if inst.getName() in used_spares:
                continue
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or (kind == "flop" and iterm.getMTerm().getName() == "QN"):
                    continue
                net = iterm.getNet()
                if kind == "tie":
                    outside = net is None or net.getBTerms() or any(
                        other.getInst().getId() not in members for other in net.getITerms())
                else:
                    outside = net is not None
                if outside:
                    used.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("spare outputs", groups and not used,
                 f"{len(used)} spare outputs connected" + (f", first {used[0]}" if used else ""))

    # Spares that a metal-only ECO took: each drives a net, and every input is
    # driven, by the ECO's nets or still by its group's tie cell
    if used_spares:
        cells = {inst.getName(): inst for group in groups.values() for inst in group.values()}
        wrong = []
        for name in sorted(used_spares):
            inst = cells.get(name)
            if inst is None:
                wrong.append(f"{name} missing")
                continue
            for iterm in inst.getITerms():
                if not (iterm.isInputSignal() or iterm.isOutputSignal()):
                    continue
                net = iterm.getNet()
                loads = [] if net is None else [other for other in net.getITerms() if other.isInputSignal()]
                drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
                if iterm.isOutputSignal() and not (loads or (net is not None and net.getBTerms())):
                    wrong.append(f"{name}/{iterm.getMTerm().getName()} drives nothing")
                if iterm.isInputSignal() and len(drivers) + (0 if net is None else len(net.getBTerms())) != 1:
                    wrong.append(f"{name}/{iterm.getMTerm().getName()} not driven once")
        report.check("spares used", not wrong,
                     f"{len(used_spares)} spares taken by the ECO, {len(wrong)} wrongly connected"
                     + (f", first {wrong[0]}" if wrong else ""))

    # Flops clocked by aclk and enabled by scan_en, through any buffers
    spare_flops = [group["flop"] for _, group in sorted(groups.items()) if "flop" in group]
    if not flops and not spare_flops:
        report.skip("spare flops",
                    f"SPARE_FLOPS is {settings.get('SPARE_FLOPS', 'not set')} and no group holds a flop")
        return
    wrong = [inst.getName() for inst in spare_flops
             if source_port(inst.findITerm("CLK")) != "aclk" or source_port(inst.findITerm("SE")) != "scan_en"]
    report.check("spare flops", spare_flops and not wrong,
                 f"{len(spare_flops)} flops, {len(wrong)} not clocked from aclk with SE on scan_en"
                 + (f", first {wrong[0]}" if wrong else ""))


def check_link_region(report, block, settings, link_span, placed):
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    site = block.getRows()[0].getSite().getWidth()
    region = block.findRegion("link_column")
    boxes = list(region.getBoundaries()) if region else []
    if region is None or len(boxes) != 1:
        report.check("link region", False, "no region link_column" if region is None else f"{len(boxes)} boxes")
        box = None
    else:
        box = (boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax())
        try:
            width = dbu(block, float(settings.get("LINK_COLUMN_UM", "")))
        except ValueError:
            width = None

        # The box is on whole rows inside the core, while the pins run to
        # 2 um short of the die edge, so each end may miss the pins by less
        # than a row.
        low, high = link_span if link_span else (core.yMax(), core.yMin())
        covers = box[1] <= low + row_height and box[3] >= high - row_height
        report.check("link region",
                     region.getRegionType() == "EXCLUSIVE" and box[2] == core.xMax() and box[0] >= core.xMin()
                     and box[1] >= core.yMin() and box[3] <= core.yMax() and covers
                     and width is not None and width <= box[2] - box[0] < width + site,
                     f"{region.getRegionType()}, {' '.join(f'{um(block, value):.3f}' for value in box)} um, "
                     f"{um(block, box[2] - box[0]):.3f} um wide "
                     f"(LINK_COLUMN_UM {settings.get('LINK_COLUMN_UM', 'not set')}), "
                     f"{um(block, core.xMax() - box[2]):.3f} um from the core's east edge, "
                     f"link pins {um(block, low):.3f} to {um(block, high):.3f} um")

    # The group holds exactly the link registers
    registers = {inst.getName() for inst in block.getInsts() if LINK_REGISTER.match(inst.getName())}
    group = block.findGroup("link_column")
    members = [] if group is None else list(group.getInsts())
    names = {inst.getName() for inst in members}
    in_region = group is not None and group.getRegion() is not None and group.getRegion().getName() == "link_column"
    if group is None:
        where = "no group link_column"
    else:
        where = f"group link_column {'in the region' if in_region else 'in no region'} holds {len(names)}"
    report.check("link registers", in_region and len(registers) == COMPACT["link registers"] and names == registers,
                 f"{len(registers)} link registers (want {COMPACT['link registers']}), {where}, "
                 f"{len(registers - names)} left out, {len(names - registers)} others")

    if not placed:
        report.skip("link registers placed", "floorplan database, the registers are not placed yet")
        return
    outside = [inst.getName() for inst in members
               if box is None or not inst.isPlaced() or not contains(box, box_of(inst))]
    report.check("link registers placed", members and not outside,
                 f"{len(members) - len(outside)} of {len(members)} inside the region"
                 + (f", first {outside[0]}" if outside else ""))


class SettingsError(Exception):
    pass


def read_settings(config_path):
    """Exported settings of a flow settings file and of the files it includes."""
    config = Path(config_path)
    if not config.is_file():
        raise SettingsError(f"{config_path} is missing")
    root = Path(__file__).resolve().parent.parent
    settings = {}
    for line in config.read_text().splitlines():
        include = re.match(r"\s*include\s+(.+?)\s*$", line)
        if include:
            name = (include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{config.parent}/")
                    .replace("$(PROJECT_ROOT)", str(root)))
            if not Path(name).is_file():
                raise SettingsError(f"{name}, included by {config_path}, is missing")
            settings.update(read_settings(name))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    return settings


def check_outline_settings(report, config_path, goals):
    try:
        settings = read_settings(config_path)
    except SettingsError as error:
        report.check("outline settings", False, str(error))
        return
    found = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        try:
            found[name] = tuple(float(value) for value in settings.get(name, "").split())
        except ValueError:
            found[name] = ()
    report.check("outline settings",
                 found["DIE_AREA"] == goals["die box um"] and found["CORE_AREA"] == goals["core box um"],
                 f"DIE_AREA {settings.get('DIE_AREA', 'not set')}, CORE_AREA {settings.get('CORE_AREA', 'not set')}")


def check_layers(report, config_path):
    try:
        settings = read_settings(config_path)
    except SettingsError as error:
        report.check("routing layers", False, str(error))
        return
    ranges = []
    for low, high in (("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ("MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER")):
        if low not in settings or high not in settings:
            report.check("routing layers", False, f"{low} or {high} not set in {config_path}")
            return
        ranges.append((f"{low}-{high}", settings[low], settings[high]))

    root = Path(__file__).resolve().parent.parent
    fastroute = settings.get("FASTROUTE_TCL", "").replace("$(PROJECT_ROOT)", str(root))
    if not fastroute or not Path(fastroute).is_file():
        report.check("routing layers", False, "FASTROUTE_TCL is not set or missing")
        return
    layer_lines = re.findall(r"set_routing_layers\s+(-\w+)\s+(M\d)-(M\d)", Path(fastroute).read_text())
    if not layer_lines:
        report.check("routing layers", False, f"no set_routing_layers in {fastroute}")
        return
    ranges += [(f"set_routing_layers {kind}", low, high) for kind, low, high in layer_lines]

    outside = [name for name, low, high in ranges if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS]
    report.check("routing layers", not outside,
                 ", ".join(f"{name} {low}..{high}" for name, low, high in ranges))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database after global placement and stitching")
    parser.add_argument("--floorplan-odb", help="floorplan database, default 2_floorplan.odb beside --odb, "
                        "or --odb itself with --floorplan-only")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--variant", choices=["release", "compact"], default="release",
                        help="release 1.0 (default) or the compact derivative")
    parser.add_argument("--floorplan-only", action="store_true",
                        help="--odb is a floorplan database: skip the scan chains and the placed-only checks")
    parser.add_argument("--used-spares", help="spare cells that a metal-only ECO connected, one per line "
                        "as the first word (the ECO's mapping table)")
    args = parser.parse_args()

    default_floorplan = args.odb if args.floorplan_only else str(Path(args.odb).with_name("2_floorplan.odb"))
    floorplan_path = args.floorplan_odb or default_floorplan
    goals = COMPACT if args.variant == "compact" else RELEASE
    report = Report()

    floorplan = load(floorplan_path)
    check_utilization(report, floorplan, goals)

    placed = floorplan if floorplan_path == args.odb else load(args.odb)
    check_outline(report, placed, goals)
    expected = find_macros(report, placed)
    south_top = check_macros(report, placed, expected) if expected else 0
    row = check_macro_row(report, placed, expected) if args.variant == "compact" else None
    check_pins(report, placed, south_top)

    if args.variant == "compact":
        try:
            settings = read_settings(args.config)
        except SettingsError:
            settings = {}
        link_span = check_compact_pins(report, placed, row)
        check_spares(report, placed, settings, read_used_spares(args.used_spares))
        check_link_region(report, placed, settings, link_span, not args.floorplan_only)

    if args.floorplan_only:
        report.skip("scan chains", "floorplan database, the chains are stitched after global placement")
    else:
        check_chains(report, placed)
    check_outline_settings(report, args.config, goals)
    check_layers(report, args.config)

    skipped = f", {report.skipped} skipped" if report.skipped else ""
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed{skipped})")
    return 1 if report.failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # openroad -python turns SystemExit into a traceback and status 1
    os._exit(code)
