#!/usr/bin/env python3
"""Placed cell count and Vt mix"""

import argparse
import re
import sys

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_([A-Z]+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)


class ReportError(Exception):
    pass


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReportError(f"no COMPONENTS section in {path}")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise ReportError(f"unparsed component: {statement[:80]}")
        name, master, options = match.groups()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(", options) is not None
        components.append((name, master, placed))
    if len(components) != declared:
        raise ReportError(f"{len(components)} components read, the section declares {declared}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except ReportError as error:
        print(f"cell report: FAIL {error}")
        return 1
    print(f"cell report: {len(components)} components in {args.def_file}")

    # Sort the components into standard cells, physical cells and macros
    by_vt = {}
    physical = 0
    macros = {}
    unplaced = []
    for name, master, placed in components:
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            macros[master] = macros.get(master, 0) + 1
            continue
        vt = match.group(1)
        if vt not in VT_NAMES:
            print(f"cell report: FAIL {name} ({master}) has an unknown threshold voltage")
            return 1
        if not placed:
            unplaced.append(name)
        by_vt[VT_NAMES[vt]] = by_vt.get(VT_NAMES[vt], 0) + 1

    # Print the counts
    cells = sum(by_vt.values())
    if cells == 0:
        print("cell report: FAIL no standard cells")
        return 1
    print(f"{'Vt':<6} {'cells':>8} {'share':>7}")
    for vt in VT_NAMES.values():
        count = by_vt.get(vt, 0)
        print(f"{vt:<6} {count:>8} {100 * count / cells:>6.1f}%")
    print(f"{'all':<6} {cells:>8}")
    print(f"cell report: {physical} tap, fill and decap cells left out")
    for master, count in sorted(macros.items()):
        print(f"cell report: {count} macros {master} left out")

    # Check placement and the SLVT share
    status = 0
    if unplaced:
        print(f"cell report: FAIL {len(unplaced)} standard cells are not placed, first {unplaced[0]}")
        status = 1
    share = 100 * by_vt.get("SLVT", 0) / cells
    if share > args.slvt_limit:
        print(f"cell report: FAIL SLVT share {share:.2f}% is above the limit of {args.slvt_limit:g}%")
        status = 1
    else:
        print(f"cell report: SLVT share {share:.2f}% is within the limit of {args.slvt_limit:g}%")
    print(f"cell report: {'PASS' if status == 0 else 'FAIL'}, {cells} placed standard cells")
    return status


if __name__ == "__main__":
    sys.exit(main())
