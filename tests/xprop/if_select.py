#!/usr/bin/env python3
"""Make every 2:1 mux of an elaborated netlist take its 0 input on an unknown select."""

import re
import sys

LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")


def masked(text):
    """The text with based literals blanked, so that their '?' digits are not taken for muxes."""
    return LITERAL.sub(lambda match: "0" * len(match.group(0)), text)


def has_question(text):
    """True if a '?' outside escaped names and based literals is left, at any depth."""
    return split_top(re.sub(r"[()\[\]{}]", " ", masked(text)), "?") >= 0


def split_top(expression, separator):
    """Index of the first separator outside brackets and escaped names, or -1."""
    depth = 0
    index = 0
    while index < len(expression):
        char = expression[index]
        if char == "\\":
            while index < len(expression) and not expression[index].isspace():
                index += 1
            continue
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            return index
        index += 1
    return -1


def rewrite(line):
    stripped = line.strip()
    if not (stripped.startswith("assign ") and stripped.endswith(";")):
        if has_question(stripped):
            raise ValueError(f"mux outside a one-line assign: {stripped}")
        return line, False
    equals = split_top(stripped, "=")
    if equals < 0:
        return line, False
    target = stripped[:equals]
    value = stripped[equals + 1:-1]
    question = split_top(masked(value), "?")
    if question < 0:
        if has_question(value):
            raise ValueError(f"mux inside brackets: {stripped}")
        return line, False
    colon = split_top(masked(value[question + 1:]), ":")
    if colon < 0:
        raise ValueError(f"no ':' after '?' in: {stripped}")
    select = value[:question].strip()
    one = value[question + 1:question + 1 + colon].strip()
    zero = value[question + 2 + colon:].strip()
    if has_question(select) or has_question(one) or has_question(zero):
        raise ValueError(f"nested mux in: {stripped}")
    return f"  {target}= ({select} ) === 1'b1 ? {one} : {zero} ;\n", True


def main():
    source, target = sys.argv[1], sys.argv[2]
    count = 0
    with open(source) as source_file, open(target, "w") as target_file:
        for number, line in enumerate(source_file, 1):
            try:
                line, changed = rewrite(line)
            except ValueError as error:
                print(f"{source}:{number}: {error}", file=sys.stderr)
                return 1
            count += changed
            target_file.write(line)
    if count == 0:
        print(f"{source}: no mux found", file=sys.stderr)
        return 1
    print(f"{count} muxes take their 0 input on an unknown select")
    return 0


if __name__ == "__main__":
    sys.exit(main())
