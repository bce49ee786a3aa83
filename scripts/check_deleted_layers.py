#!/usr/bin/env python3
"""The GDS must carry no shape on M8, M9, V7 or V8, nor on V9 above them."""

import argparse
import os
import re
import sys
from pathlib import Path

DELETED = ["M8", "M9", "V7", "V8", "V9"]
DEFAULT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "KLayout", "asap7.lyt")


def layer_numbers(lyt_path):
    """GDS layer numbers of the deleted layers, from the LEF/DEF layer map."""
    text = Path(lyt_path).read_text()
    entries = dict(re.findall(r"'(\S+) : (\d+)/\d+'", text))
    missing = [name for name in DELETED if name not in entries]
    if missing:
        raise ValueError(f"layer map {lyt_path} has no entry for {', '.join(missing)}")
    return {name: int(entries[name]) for name in DELETED}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=DEFAULT_MAP, help="KLayout technology with the layer map")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        print("check_deleted_layers: FAIL: the klayout module is missing (run with $PYTHON_EXE)")
        return 2
    for path in (args.gds, args.layer_map):
        if not Path(path).is_file():
            print(f"check_deleted_layers: FAIL: {path} is missing")
            return 2
    try:
        numbers = layer_numbers(args.layer_map)
    except ValueError as error:
        print(f"check_deleted_layers: FAIL: {error}")
        return 2

    layout = kdb.Layout()
    layout.read(args.gds)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        print(f"check_deleted_layers: FAIL: {len(top_cells)} top cells in {args.gds}")
        return 2
    top = top_cells[0]

    # Every datatype of a deleted layer counts: drawing, pin and label
    failed = False
    for name, number in numbers.items():
        shapes = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    shapes += 1
                    iterator.next()
        failed |= shapes > 0
        print(f"{'FAIL' if shapes else 'PASS'} {name} ({number}/*): {shapes} shapes in {top.name}")
    print(f"check_deleted_layers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
