#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 platform (M1 to M7) from the installed kit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_VIAS = ["VIA9Pad", "VIA89", "VIA78"]
REMOVED_VIARULES = ["Pad_M9", "M9_M8", "M8_M7"]
TOP_METAL = 7
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


class DeriveError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise DeriveError(message)


def cut_lef_blocks(text, kind, names):
    """Remove 'KIND NAME ... END NAME' blocks and return the new text."""
    for name in names:
        pattern = re.compile(
            rf"^{kind} {re.escape(name)}\b.*?^END {re.escape(name)}[ \t]*\n",
            re.MULTILINE | re.DOTALL,
        )
        text, count = pattern.subn("", text)
        require(count == 1, f"tech LEF: expected one {kind} {name}, found {count}")
    return text


def derive_tech_lef(path, log):
    text = path.read_text()
    text = cut_lef_blocks(text, "LAYER", REMOVED_LAYERS)
    text = cut_lef_blocks(text, "VIA", REMOVED_VIAS)
    text = cut_lef_blocks(text, "VIARULE", REMOVED_VIARULES)

    # Nothing may still name a deleted layer
    leftover = re.findall(
        r"^\s*LAYER\s+(" + "|".join(REMOVED_LAYERS) + r")\s*;", text, re.MULTILINE
    )
    require(not leftover, f"tech LEF: deleted layers still referenced: {sorted(set(leftover))}")
    routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.MULTILINE)
    require(routing[-1] == "M7", f"tech LEF: top routing layer is {routing[-1]}, not M7")

    path.write_text(text)
    log.append(f"{TECH_LEF}: removed layers {', '.join(REMOVED_LAYERS)}")
    log.append(f"{TECH_LEF}: removed vias {', '.join(REMOVED_VIAS)}")
    log.append(f"{TECH_LEF}: removed via rules {', '.join(REMOVED_VIARULES)}")
    log.append(f"{TECH_LEF}: routing layers {' '.join(routing)}")


def derive_make_tracks(path, log):
    lines = path.read_text().splitlines(keepends=True)
    kept = []
    removed = []
    for line in lines:
        match = re.match(r"\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in REMOVED_LAYERS:
            removed.append(match.group(1))
        else:
            kept.append(line)
    require(sorted(removed) == sorted(["Pad", "M9", "M8"]),
            f"make_tracks.tcl: expected tracks for Pad, M9 and M8, found {removed}")
    path.write_text("".join(kept))
    log.append(f"openRoad/make_tracks.tcl: removed tracks on {', '.join(removed)}")


def derive_config_mk(path, log):
    text = path.read_text()
    text, count = re.subn(r"^export MAX_ROUTING_LAYER\s*\?=\s*\S+",
                          "export MAX_ROUTING_LAYER       ?= M7", text, flags=re.MULTILINE)
    require(count == 1, f"config.mk: expected one MAX_ROUTING_LAYER, found {count}")
    named = re.findall(r"\b(M8|M9)\b", text)
    require(not named, f"config.mk: still names {sorted(set(named))}")
    path.write_text(text)
    log.append("config.mk: MAX_ROUTING_LAYER M7")


def derive_set_rc(path, log):
    lines = path.read_text().splitlines(keepends=True)
    kept = []
    removed = []
    for line in lines:
        match = re.match(r"\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in REMOVED_LAYERS:
            removed.append(match.group(1))
        else:
            kept.append(line)

    # The kit gives M8 and M9 no layer RC at all, only their vias V7 and V8
    require(sorted(removed) == ["V7", "V8"],
            f"setRC.tcl: expected via RC for V7 and V8, found {removed}")
    path.write_text("".join(kept))
    log.append(f"setRC.tcl: removed RC of {', '.join(removed)}")


def rcx_header_layers(header):
    """Layer numbers that a rules header 'Metal N KIND [a [UNDER b]]' names."""
    return [int(number) for number in re.findall(r"\d+", header)]


def derive_rcx_rules(path, log):
    lines = path.read_text().splitlines()
    require(any(line.strip() == "LayerCount 10" for line in lines),
            "rcx_patterns.rules: expected 'LayerCount 10'")

    # Split into a preamble, sections and the closing line
    first = next(i for i, line in enumerate(lines) if line.startswith("Metal "))
    last = max(i for i, line in enumerate(lines) if line.startswith("END DensityModel"))
    preamble = ["LayerCount 7" if line.strip() == "LayerCount 10" else line
                for line in lines[:first]]

    blocks = []
    for line in lines[first:last]:
        if line.startswith("Metal "):
            blocks.append([line])
        else:
            blocks[-1].append(line)

    kept = []
    dropped = 0
    emptied = []
    for block in blocks:
        header = block[0].strip()
        numbers = rcx_header_layers(header)
        metal = numbers[0]
        kind = header.split()[2]
        is_section = len(numbers) == 1
        if metal > TOP_METAL:
            dropped += 1
            continue
        if is_section and metal == TOP_METAL and kind == "OVERUNDER":
            dropped += 1
            continue
        if is_section and metal == TOP_METAL and kind in ("UNDER", "DIAGUNDER"):
            # Top layer now, so nothing lies above it
            kept.append([block[0], "WIDTH Table 0 entries: ", ""])
            emptied.append(header)
            continue
        if not is_section and max(numbers[1:]) > TOP_METAL:
            dropped += 1
            continue
        kept.append(block)

    require(dropped > 0, "rcx_patterns.rules: no table named a layer above M7")
    require(sorted(emptied) == [f"Metal {TOP_METAL} DIAGUNDER", f"Metal {TOP_METAL} UNDER"],
            f"rcx_patterns.rules: expected M{TOP_METAL} UNDER and DIAGUNDER, found {emptied}")
    for block in kept:
        require(max(rcx_header_layers(block[0])) <= TOP_METAL,
                f"rcx_patterns.rules: {block[0]} left behind")

    body = [line for block in kept for line in block]
    path.write_text("\n".join(preamble + body + lines[last:]) + "\n")
    log.append(f"rcx_patterns.rules: LayerCount 7, removed {dropped} tables above M7, "
               f"emptied {', '.join(emptied)}")


def smoke_test(platform, log):
    """Read the derived technology into OpenROAD and list its routing layers."""
    script = (
        f"read_lef {platform / TECH_LEF}\n"
        "set layers {}\n"
        "foreach layer [[ord::get_db_tech] getLayers] {\n"
        "  if {[$layer getType] == \"ROUTING\"} { lappend layers [$layer getName] }\n"
        "}\n"
        "puts \"ROUTING $layers\"\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        raise DeriveError("openroad not found, so the derived LEF could not be read")
    finally:
        os.unlink(handle.name)
    found = re.search(r"^ROUTING (.*)$", result.stdout, re.MULTILINE)
    require(result.returncode == 0 and found,
            f"openroad could not read the derived LEF:\n{result.stdout}{result.stderr}")
    layers = found.group(1).split()
    require(layers == [f"M{n}" for n in range(1, 8)],
            f"openroad reads routing layers {layers}, expected M1 to M7")
    log.append(f"openroad reads routing layers {' '.join(layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7_m7")
    parser.add_argument("--no-smoke-test", action="store_true")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / TECH_LEF).is_file():
        print(f"derive_stack: no ASAP7 platform at {kit}", file=sys.stderr)
        return 1

    # Build beside the target and swap in only when every step passed
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    staging.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(kit, staging, symlinks=False)

    log = [f"source {kit.resolve()}"]
    try:
        derive_tech_lef(staging / TECH_LEF, log)
        derive_make_tracks(staging / "openRoad" / "make_tracks.tcl", log)
        derive_config_mk(staging / "config.mk", log)
        derive_set_rc(staging / "setRC.tcl", log)
        derive_rcx_rules(staging / "rcx_patterns.rules", log)

        # LibreLane settings are not read by this flow and still name M8 and M9
        shutil.rmtree(staging / "openlane")
        log.append("openlane/: removed, not used by this flow")
        log.append("drc/asap7.lydrc, KLayout/asap7.lyt, KLayout/asap7.lyp: kit files, unchanged")

        if not args.no_smoke_test:
            smoke_test(staging, log)
    except DeriveError as error:
        print(f"derive_stack: FAILED: {error}", file=sys.stderr)
        return 1

    (staging / "DERIVED.txt").write_text("\n".join(log) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print("\n".join(log))
    print(f"derive_stack: platform written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
