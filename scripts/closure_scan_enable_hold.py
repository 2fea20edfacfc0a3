#!/usr/bin/env python3
"""Write a copy of a layout's DEF in which one buffer of the scan enable tree is named as a
hold buffer (hold_scan_enable_test), as the bad input of make test-closure-constant.

The buffer chosen is the first, in the DEF's order, whose output net drives scan enable
(SE) pins and nothing else; the clock tree preparation requires a scan enable tree, so
every layout of the block has one. Exits 1 if the DEF has no such buffer or already has an
instance of that name.
"""

import argparse
import re
import sys

NEW_NAME = "hold_scan_enable_test"


def split_statements(section):
    """Split a DEF section body into its statements, each ending with ';'."""
    return [statement.strip() for statement in section.split(";") if statement.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    text = open(args.def_in).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        print(f"closure_scan_enable_hold: {args.def_in} has no COMPONENTS or NETS section")
        return 1

    masters = {}
    for statement in split_statements(components.group(1)):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if match:
            masters[match.group(1)] = match.group(2)
    if NEW_NAME in masters:
        print(f"closure_scan_enable_hold: {args.def_in} already has an instance {NEW_NAME}")
        return 1

    chosen = None
    for statement in split_statements(nets.group(1)):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        drivers = [inst for inst, pin in pins if pin == "Y" and re.match(r"BUF", masters.get(inst, ""))]
        loads = [(inst, pin) for inst, pin in pins if not (pin == "Y" and inst in drivers)]
        if len(drivers) == 1 and loads and all(pin == "SE" for _, pin in loads):
            chosen = drivers[0]
            break
    if chosen is None:
        print(f"closure_scan_enable_hold: no buffer in {args.def_in} drives scan enable pins only")
        return 1

    # Rename the instance wherever the DEF names it: its component and its net connections
    escaped = re.escape(chosen)
    renamed, count = re.subn(r"(?<=[\s(])" + escaped + r"(?=\s)", NEW_NAME, text)
    if count < 3:
        print(f"closure_scan_enable_hold: {chosen} named {count} times in {args.def_in}, expected at least 3")
        return 1
    with open(args.def_out, "w") as handle:
        handle.write(renamed)
    print(f"closure_scan_enable_hold: {chosen} ({masters[chosen]}) named {NEW_NAME}, {count} places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
