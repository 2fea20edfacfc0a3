#!/usr/bin/env python3
"""Write a copy of a placed DEF with one macro moved into the keep-out corner."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--macro", default="u_e_bank1.u_macro", help="instance to move")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        sys.exit("move_macro: no DIEAREA in " + args.source)
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    # Put the macro's lower-left corner well inside the north-east quarter
    x = x0 + int(0.78 * (x1 - x0))
    y = y0 + int(0.70 * (y1 - y0))

    name = re.escape(args.macro).replace(r"\.", r"\\?\.")
    pattern = re.compile(r"(-\s+" + name + r"\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\()\s*-?\d+\s+-?\d+\s*(\))")
    text, count = pattern.subn(lambda match: f"{match.group(1)} {x} {y} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"move_macro: found {args.macro} {count} times in {args.source}")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"move_macro: {args.macro} moved to ({x}, {y}) in {args.target}")


if __name__ == "__main__":
    main()
