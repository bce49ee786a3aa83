#!/usr/bin/env python3
"""Copy of a mode's SDC for the timing views, without the port environment."""

import argparse
import sys
from pathlib import Path

# The integrator's own drivers and loads take their place at the top
DROPPED = ("set_driving_cell", "set_load")


def commands(lines):
    """Group lines into commands, joining backslash continuations."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip().endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.sdc).read_text()
    dropped = dict.fromkeys(DROPPED, 0)
    blocks = []
    for block in text.split("\n\n"):
        kept = []
        for group in commands(block.split("\n")):
            words = group[0].split()
            if words and words[0] in dropped:
                dropped[words[0]] += 1
            else:
                kept.extend(group)
        # A label left with nothing under it goes too
        if any(line.strip() and not line.lstrip().startswith("#") for line in kept) or kept == block.split("\n"):
            blocks.append("\n".join(kept))

    missing = [name for name, count in dropped.items() if count == 0]
    if missing:
        print(f"view_sdc: FAIL: {args.sdc} has no {' or '.join(missing)}, so the view SDC would not differ from it")
        return 1

    header = f"# Made by flow/scripts/view_sdc.py from {args.sdc}, without {' and '.join(DROPPED)}\n"
    Path(args.out).write_text(header + "\n\n".join(blocks))
    print(f"view_sdc: {args.out}: " + ", ".join(f"{count} {name} dropped" for name, count in dropped.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
