#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, as an RST table for a run record."""

import argparse
import re
import sys
from pathlib import Path

PATH_LINE = re.compile(r"^\s*(?:[\d.]+\s+){2,5}[\^v] (\S+)/([^/\s]+) \((\S+)\)$")
PORT_LINE = re.compile(r"^\s*(?:[\d.]+\s+){2,5}[\^v] (\S+) \((?:in|out)\)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
SOURCE = re.compile(r'\(\* src = "([^"]+)" \*\)')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\($")
RTL_FILE = re.compile(r"rtl/(\w+)\.sv:(\d+)")


def fail(message):
    print(f"worst_paths: FAIL: {message}")
    sys.exit(1)


def read_sources(netlist):
    """Instance name to the RTL file and line that Yosys gives it."""
    sources = {}
    pending = None
    for line in netlist.read_text().splitlines():
        found = SOURCE.search(line)
        if found:
            pending = found.group(1)
            continue
        found = INSTANCE.match(line)
        if found and pending:
            rtl = RTL_FILE.search(pending)
            if rtl:
                sources[found.group(2).lstrip("\\")] = f"{rtl.group(1)}:{rtl.group(2)}"
        pending = None
    return sources


def read_paths(report):
    paths = []
    path = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "cells": []}
        elif line.startswith("Endpoint:") and path is not None:
            path["end"] = line.split()[1]
        elif path is not None and "data arrival time" in line:
            path["arrived"] = True
        elif path is not None and not path.get("arrived"):
            found = PATH_LINE.match(line) or PORT_LINE.match(line)
            if found and found.group(1) == path["start"]:
                path["launched"] = True
            elif found and path.get("launched") and found.group(1) == path.get("end"):
                path["pin"] = found.group(2) if found.re is PATH_LINE else "port"
            elif found and path.get("launched"):
                path["cells"].append(found.group(1))
        found = SLACK_LINE.match(line)
        if found and path is not None:
            if "end" not in path or not path.get("launched"):
                fail(f"{report}: a path without endpoint or launch before its slack")
            path["slack_ps"] = float(found.group(1)) * 1000.0
            paths.append(path)
            path = None
    if path is not None:
        fail(f"{report}: the last path has no slack line")
    return paths


def describe(name, sources):
    if name in sources:
        return f"{name} ({sources[name]})"
    return name.replace("$", "\\$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist with src attributes")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    for required in (arguments.report, arguments.netlist):
        if not required.is_file():
            fail(f"no file {required}")
    sources = read_sources(arguments.netlist)
    if not sources:
        fail(f"{arguments.netlist} has no src attributes")
    paths = read_paths(arguments.report)
    if len(paths) < arguments.count:
        fail(f"{arguments.report} holds {len(paths)} paths, {arguments.count} asked for")

    paths.sort(key=lambda path: path["slack_ps"])
    # Gates from ABC carry no source line, so a path is placed by its registers
    print(f"{'slack (ps)':>10}  {'cells':>5}  {'pin':>4}  start -> end (RTL file:line of each register)")
    for path in paths[:arguments.count]:
        print(f"{path['slack_ps']:>10.1f}  {len(path['cells']):>5}  {path.get('pin', '?'):>4}  "
              f"{describe(path['start'], sources)} -> {describe(path['end'], sources)}")


if __name__ == "__main__":
    main()
