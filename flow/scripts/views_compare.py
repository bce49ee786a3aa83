#!/usr/bin/env python3
"""Table of Liberty view arcs against the block's own timing of the same port paths."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*\S)\s*$")
TIME = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \(\w+\))\s*$")

INTERFACES = [
    ("AXI input", lambda port, direction: port.startswith("m_axi_") and direction == "input"),
    ("AXI output", lambda port, direction: port.startswith("m_axi_") and direction == "output"),
    ("link in", lambda port, direction: port.startswith("link_in")),
    ("link out", lambda port, direction: port.startswith("link_out")),
    ("ring port", lambda port, direction: port.startswith("ring_")),
]


class Unreadable(Exception):
    pass


def sections(report):
    """Lines of the data path and of the required time, and the slack."""
    data, required, slack = [], [], None
    part = data
    for line in report.splitlines():
        timed = TIME.match(line)
        if timed and timed.group(2) == "data arrival time" and part is data:
            part = required
        elif timed and timed.group(2) == "data required time":
            part = None
        elif timed and timed.group(2).startswith("slack"):
            slack = float(timed.group(1))
        elif part is not None:
            match = LINE.match(line)
            if match:
                part.append((float(match.group(2)), float(match.group(1)), match.group(3)))
    if not data or not required or slack is None:
        raise Unreadable("no complete path")
    return data, required, slack


def time_at(lines, description, what):
    for time, _, text in lines:
        if text == description:
            return time
    raise Unreadable(f"no line for {what}")


def first_port(lines):
    """The first '(in)' line is the clock port of that path."""
    for time, _, text in lines:
        if text.endswith(" (in)"):
            return text[:-5], time
    raise Unreadable("no clock port")


def sign_off(report, port, delay):
    """The arc's value from one path, referred to the clock port's own arrival."""
    data, required, slack = sections(report)
    clock_line = next((text for _, _, text in required if text.startswith("clock ") and "edge" in text), "")
    clock = clock_line.split()[1] if clock_line else "?"
    uncertainty = next((increment for _, increment, text in required if text == "clock uncertainty"), 0.0)
    if any(text == f"{port} (in)" for _, _, text in data):
        # Setup is the data delay less the capture latency, plus setup time and
        # uncertainty. Hold is the other way round.
        arrival = time_at(data, f"{port} (in)", port)
        _, clock_arrival = first_port(required)
        value = clock_arrival - arrival - slack if delay == "max" else arrival - slack - clock_arrival
        return clock, ("setup" if delay == "max" else "hold"), value, abs(uncertainty), slack
    arrival = time_at(data, f"{port} (out)", port)
    _, clock_arrival = first_port(data)
    return clock, f"clock to output {delay}", arrival - clock_arrival, 0.0, slack


def block(text, start):
    """The text between the brace after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    raise Unreadable("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


def table_value(group, name, load):
    match = re.search(name + r"\([^)]*\)\s*\{", group)
    if not match:
        raise Unreadable(f"no {name} table")
    body = block(group, match.start())
    values = numbers(re.search(r"values\(([^)]*)\)", body).group(1))
    index = re.search(r"index_1\(([^)]*)\)", body)
    if not index:
        return values[0]
    loads = numbers(index.group(1))
    for low in range(len(loads) - 1):
        if load <= loads[low + 1] or low == len(loads) - 2:
            share = (load - loads[low]) / (loads[low + 1] - loads[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def liberty(text, port, clock, check, load):
    match = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)
    if not match:
        raise Unreadable(f"no pin {port}")
    pin = block(text, match.start())
    timing_type = {"setup": "setup_rising", "hold": "hold_rising"}.get(check, "rising_edge")
    for start in (found.start() for found in re.finditer(r"timing\(\)\s*\{", pin)):
        group = block(pin, start)
        if f'related_pin : "{clock}"' not in group or f"timing_type : {timing_type};" not in group:
            continue
        if check in ("setup", "hold"):
            return max(table_value(group, "rise_constraint", load), table_value(group, "fall_constraint", load))
        delays = [table_value(group, "cell_rise", load), table_value(group, "cell_fall", load)]
        return min(delays) if check.endswith("min") else max(delays)
    raise Unreadable(f"no {timing_type} arc from {clock}")


def reports(path):
    found = {}
    for chunk in path.read_text().split("### ")[1:]:
        head, _, body = chunk.partition("\n")
        port, delay = head.split()
        found[port, delay] = body
    return found


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(line.rstrip() for line in lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder with CORNER.rpt from views_compare.tcl")
    parser.add_argument("--views", required=True, type=Path, help="folder with hummock_atg_CORNER.lib")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--load", type=float, default=10.0, help="output load of the SDC, fF")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    tables = []
    for corner in args.corners:
        try:
            paths = reports(args.reports / f"{corner}.rpt")
            text = (args.views / f"hummock_atg_{corner}.lib").read_text()
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue
        rows = []
        for port in args.ports.split():
            for delay in ("max", "min"):
                try:
                    report = paths[port, delay]
                    clock, check, value, uncertainty, slack = sign_off(report, port, delay)
                    direction = "input" if check in ("setup", "hold") else "output"
                    model = liberty(text, port, clock, check, args.load)
                except (KeyError, Unreadable, AttributeError, ValueError) as error:
                    failures.append(f"{corner} {port} {delay}: {error or 'no report'}")
                    continue
                interface = next(name for name, test in INTERFACES if test(port, direction))
                rows.append([interface, port, check, f"{model:.1f}", f"{value:.1f}", f"{value - model:+.1f}",
                             f"{uncertainty:.1f}" if uncertainty else "", f"{slack:.1f}"])
        header = ["interface", "port", "arc", "Liberty", "sign-off", "difference", "uncertainty", "slack"]
        tables.append(f"{corner}\n{'-' * len(corner)}\n\n{rst_table(header, rows)}\n")

    args.out.write_text("\n".join(tables))
    for failure in failures:
        print(f"views_compare: FAIL {failure}")
    print(f"views_compare: {args.out}, {len(args.corners)} corners, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
