#!/usr/bin/env python3
"""Load check of the layout view"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Cell rails and wells reach past the row ends by up to this much
OVERHANG_UM = 0.1


def log(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("design")
    parser.add_argument("config", help="flow/config.mk, for the outline and the macros")
    parser.add_argument("layer_map", help="the platform's .lyt, for the die area layer")
    arguments = parser.parse_args()

    config = Path(arguments.config).read_text()
    outline = re.search(r"^\s*export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", config, re.M)
    macro_names = re.search(r"^\s*MACRO_NAMES\s*=\s*(.*?)\s*$", config, re.M)
    die_layer = re.search(r"DIEAREA\s*:\s*(\d+)/(\d+)", Path(arguments.layer_map).read_text())
    if outline is None or macro_names is None or die_layer is None:
        log("FAIL   check_gds: no DIE_AREA or MACRO_NAMES in the configuration, or no DIEAREA layer in the layer map")
        return 1
    x0, y0, x1, y1 = (float(value) for value in outline.groups())

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        log(f"FAIL   check_gds: {error}")
        return 1
    failures = []

    def check(name, passed, figure):
        log(f"{'PASS' if passed else 'FAIL':<6} {name:<24} {figure}")
        if not passed:
            failures.append(name)

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    check("top cell", tops == [arguments.design], f"{', '.join(tops) or 'none'}, {layout.cells()} cells")
    if tops != [arguments.design]:
        log("check_gds: FAIL top cell")
        return 1
    top = layout.top_cell()

    # Outline
    index = layout.find_layer(int(die_layer.group(1)), int(die_layer.group(2)))
    die = top.dbbox_per_layer(index) if index is not None else db.DBox()
    check("die area", not die.empty() and all(abs(a - b) < 1e-3 for a, b in
                                              zip((die.left, die.bottom, die.right, die.top), (x0, y0, x1, y1))),
          f"layer {die_layer.group(1)}/{die_layer.group(2)} spans {die}, the outline is ({x0},{y0};{x1},{y1})")
    whole = top.dbbox()
    check("bounding box", whole.left >= x0 - OVERHANG_UM and whole.bottom >= y0 - OVERHANG_UM
          and whole.right <= x1 + OVERHANG_UM and whole.top <= y1 + OVERHANG_UM,
          f"{whole}, within {OVERHANG_UM} um of the outline")

    # Every cell but the SRAM macros, whose platform views have no layout, was
    # found at the merge
    macros = set(macro_names.group(1).split())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    missing = [name for name in empty if name not in macros]
    listed = f" ({', '.join(missing[:3])})" if missing else ""
    macros_empty = ", ".join(sorted(set(empty) - set(missing))) or "none"
    check("cell layouts", not missing, f"{len(missing)} empty cells{listed}; SRAM macros without layout: {macros_empty}")

    if failures:
        log(f"check_gds: FAIL {', '.join(failures)}")
        return 1
    log("check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
