#!/usr/bin/env python3
"""Placed cells by origin"""

import argparse
import re
import sys

from cell_report import STANDARD_CELL, ReportError, read_components

PHYSICAL = [
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("decap", re.compile(r"^DECAP")),
]
MACRO = re.compile(r"^fakeram")
# An instance takes the first class that matches, so tie cells and clock gates are
# sorted by master before the names of synthesis are tried.
CLASSES = [
    ("tie", "tie cells", "TIEHI*, TIELO*", "master", re.compile(r"^TIE(HI|LO)")),
    ("clock tree", "tree buffers", "clkbuf_*", "name", re.compile(r"^clkbuf_")),
    ("clock tree", "SRAM clock buffers", "*_clock_buffer", "name", re.compile(r"_clock_buffer$")),
    ("clock tree", "lite_clk delay buffers", "lite_clock_delay*", "name", re.compile(r"^lite_clock_delay\d+$")),
    ("clock tree", "clock gates", "ICG*", "master", re.compile(r"^ICG")),
    ("clock tree", "lite clock mux", "u_lite_clock_mux.*", "name", re.compile(r"^u_lite_clock_mux\.")),
    ("clock tree", "ECO clock buffers", "eco_clkbuf_*", "name", re.compile(r"^eco_clkbuf_")),
    ("clock tree", "ECO clock slew buffers", "clock_slew_buffer*", "name", re.compile(r"^clock_slew_buffer\d+$")),
    ("clock tree", "adders' clock delay", "adder_clock_delay*", "name", re.compile(r"^adder_clock_delay\d+_\d+$")),
    ("clock tree", "port clock delay", "port_clock_delay*", "name", re.compile(r"^port_clock_delay\d+$")),
    ("hold", "hold buffers", "hold*", "name", re.compile(r"^hold\d+$")),
    ("repair", "rebuffering", "rebuffer*", "name", re.compile(r"^rebuffer\d+$")),
    ("repair", "slew and load", "load_slew*", "name", re.compile(r"^load_slew\d+$")),
    ("repair", "long wires", "wire*", "name", re.compile(r"^wire\d+$")),
    ("repair", "load splits", "split*", "name", re.compile(r"^split\d+$")),
    ("repair", "remapped logic", "remap*", "name", re.compile(r"^remap\d+$")),
    ("port buffers", "placement port buffers", "input*, output*", "name", re.compile(r"^(input|output)\d+$")),
    ("port buffers", "put-back input buffers", "port_buffer_*", "name", re.compile(r"^port_buffer_\w+$")),
    ("scan", "scan_out buffers", "scan_out_reordered*, scan_out_buffer*", "name",
     re.compile(r"^scan_out_(reordered|buffer)\d+$")),
    ("synthesis", "anonymous logic", "_N_", "name", re.compile(r"^_\d+_$")),
    ("synthesis", "ECO logic of the changed RTL", "eco_N, eco_tie_*", "name", re.compile(r"^eco_(\d+|tie_\w+)$")),
    ("synthesis", "registers", "*$_DFF*, *$_SDFF*", "name", re.compile(r"\$_S?DFF")),
    ("synthesis", "named cells of the RTL", "u_*.*, gen_*.*", "name", re.compile(r"^(u|gen)_[^.]*\.")),
]
SUMMARY = ["synthesis", "clock tree", "hold", "repair", "port buffers", "scan", "tie"]
FLIP_FLOP = re.compile(r"^(DFF|SDF)")


def classify(name, master):
    for group, label, pattern, field, rule in CLASSES:
        if rule.search(master if field == "master" else name):
            return group, label, pattern
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except ReportError as error:
        print(f"cell split: FAIL {error}")
        return 1
    print(f"cell split: {len(components)} components in {args.def_file}")

    # Sort every component into a class
    counts = {}
    physical = {label: 0 for label, _ in PHYSICAL}
    macros = 0
    flip_flops = 0
    unplaced = []
    for name, master, placed in components:
        kind = next((label for label, rule in PHYSICAL if rule.match(master)), None)
        if kind:
            physical[kind] += 1
            continue
        if MACRO.match(master):
            macros += 1
            continue
        if not STANDARD_CELL.match(master):
            print(f"cell split: FAIL {name} has the unknown master {master}")
            return 1
        found = classify(name, master)
        if found is None:
            print(f"cell split: FAIL {name} ({master}) fits no class of cells")
            return 1
        counts[found] = counts.get(found, 0) + 1
        if found[0] == "synthesis" and FLIP_FLOP.match(master):
            flip_flops += 1
        if not placed:
            unplaced.append(name)
    if unplaced:
        print(f"cell split: FAIL {len(unplaced)} standard cells are not placed, first {unplaced[0]}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print("cell split: FAIL no standard cells")
        return 1

    # Print the classes, then the sum of each group
    print(f"{'group':<14} {'class':<24} {'names':<40} {'cells':>8}")
    for summary_group in SUMMARY:
        for group, label, pattern, _, _ in CLASSES:
            if group == summary_group:
                print(f"{group:<14} {label:<24} {pattern:<40} {counts.get((group, label, pattern), 0):>8}")
    print()
    print(f"{'group':<14} {'cells':>8} {'share':>7}")
    for group in SUMMARY:
        total = sum(count for key, count in counts.items() if key[0] == group)
        print(f"{group:<14} {total:>8} {100 * total / cells:>6.1f}%")
    print(f"{'placed cells':<14} {cells:>8}")
    print(f"{'flip-flops':<14} {flip_flops:>8}")
    for label, count in physical.items():
        print(f"{label:<14} {count:>8}")
    print(f"{'SRAM macros':<14} {macros:>8}")
    print(f"cell split: PASS, {cells} placed standard cells in {len(components)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
