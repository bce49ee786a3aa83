#!/usr/bin/env python3
"""Track share of the supply straps on M6 and M7, from the database."""

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The odb module lives inside OpenROAD
    if os.environ.get("STRAP_SHARE_IN_OPENROAD"):
        print("strap_share: FAIL: odb cannot be imported even inside openroad")
        sys.exit(2)
    os.environ["STRAP_SHARE_IN_OPENROAD"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_splash",
                               os.path.abspath(__file__)] + sys.argv[1:])
    except FileNotFoundError:
        print("strap_share: FAIL: openroad is not installed")
        sys.exit(2)

LIMIT_PCT = 20.0
LAYERS = ("M6", "M7")


def strap_share(block, layer_name):
    """Strap area, each strap widened by its spacing, over the core, in tracks."""
    tech_layer = block.getDataBase().getTech().findLayer(layer_name)
    if tech_layer is None:
        raise ValueError(f"no layer {layer_name} in the technology")
    pitch = tech_layer.getPitch()
    vertical = tech_layer.getDirection() == "VERTICAL"
    core = block.getCoreArea()
    used = 0
    straps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                if box.getTechLayer().getName() != layer_name or box.getWireShapeType() != "STRIPE":
                    continue
                width = box.getDX() if vertical else box.getDY()
                length = box.getDY() if vertical else box.getDX()
                spacing = tech_layer.getSpacing(width, length)
                used += (width + spacing) * length
                straps += 1
    if straps == 0:
        raise ValueError(f"no supply straps on {layer_name}")
    # Track share: pitch cancels, since tracks = extent / pitch on both sides
    share = 100.0 * used / (core.dx() * core.dy())
    return share, straps, pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database with the power grid")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        print(f"strap_share: FAIL: {args.odb} is missing")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"strap_share: FAIL: {args.odb} holds no design")
        return 2

    failed = False
    for layer in LAYERS:
        try:
            share, straps, pitch = strap_share(block, layer)
        except ValueError as error:
            print(f"FAIL {layer}: {error}")
            failed = True
            continue
        passed = share <= LIMIT_PCT
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {layer}: {share:.2f} % of tracks "
              f"({straps} strap pieces, track pitch {pitch / block.getDbUnitsPerMicron():.3f} um), "
              f"limit {LIMIT_PCT:.0f} %")
        print(f"FIGURE strap_share_{layer}_pct {share:.2f}")
    print(f"strap_share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # openroad -python turns SystemExit into a traceback and status 1
    os._exit(code)
