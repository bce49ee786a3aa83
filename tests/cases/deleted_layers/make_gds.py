#!/usr/bin/env python3
"""Two small layouts for check_deleted_layers.py: one clean, one with M8 and V7 shapes."""

import sys
from pathlib import Path

import klayout.db as kdb


def write(path, layers):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("stack_probe")
    for number, datatype in layers:
        index = layout.layer(number, datatype)
        top.shapes(index).insert(kdb.Box(0, 0, 4000, 400))
    layout.write(str(path))


here = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
# M1, M6, M7 and V6 only
write(here / "clean.gds", [(19, 0), (60, 0), (65, 0), (70, 0)])
# An M8 strap and a V7 cut on top of the same
write(here / "with_m8_v7.gds", [(19, 0), (70, 0), (75, 0), (80, 0)])
