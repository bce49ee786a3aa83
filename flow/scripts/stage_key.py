#!/usr/bin/env python3
"""Content keys that decide whether a flow stage must run again."""

import argparse
import hashlib
import sys
from pathlib import Path


def compute_key(args):
    digest = hashlib.sha256()
    if args.after:
        upstream = Path(args.stamps) / f"{args.after}.key"
        if not upstream.is_file():
            raise FileNotFoundError(f"stage {args.after} has no key, run it first")
        digest.update(b"after\0" + upstream.read_bytes())
    for name in args.file:
        path = Path(name)
        if not path.is_file():
            raise FileNotFoundError(f"input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for text in args.extra:
        digest.update(b"extra\0" + text.encode() + b"\0")
    return digest.hexdigest() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "save"])
    parser.add_argument("stage")
    parser.add_argument("--stamps", default="build/flow/stamps")
    parser.add_argument("--after", help="upstream stage whose key feeds this one")
    parser.add_argument("--file", nargs="*", default=[])
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--result", nargs="*", default=[])
    args = parser.parse_args()

    stamp = Path(args.stamps) / f"{args.stage}.key"
    try:
        key = compute_key(args)
    except FileNotFoundError as error:
        print(f"{args.stage}: {error}", file=sys.stderr)
        return 2

    if args.action == "save":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(key)
        return 0

    missing = [name for name in args.result if not Path(name).is_file()]
    if missing:
        print(f"{args.stage}: runs, {missing[0]} is missing")
        return 1
    if not stamp.is_file() or stamp.read_text() != key:
        print(f"{args.stage}: runs, its inputs changed")
        return 1
    print(f"{args.stage}: up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
