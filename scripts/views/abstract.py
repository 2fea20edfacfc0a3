#!/usr/bin/env python3
"""Block abstract"""

import argparse
import re
import sys
from pathlib import Path

# Import the sibling modules without leaving bytecode in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_facts import FactsError, read_facts  # noqa: E402

ROUTING_LAYER = re.compile(r"^M[1-9]$")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


class AbstractError(Exception):
    pass


def log(message):
    print(f"abstract: {message}", flush=True)


def split_macro(text):
    """Return the lines before the macro, its header, its pins by name, its obstructions and the lines after it."""
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("MACRO "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END ") and index > start
                   and line.split()[1] == lines[start].split()[1])
    except StopIteration:
        raise AbstractError("no MACRO ... END block in the raw abstract")
    header, pins, obstructions = [], {}, {}
    index = start + 1
    while index < end:
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            closing = next((stop for stop in range(index + 1, end) if lines[stop].split() == ["END", name]), None)
            if closing is None:
                raise AbstractError(f"pin {name} has no END")
            pins[name] = lines[index:closing + 1]
            index = closing + 1
            continue
        if words == ["OBS"]:
            closing = next((stop for stop in range(index + 1, end) if lines[stop].split() == ["END"]), None)
            if closing is None:
                raise AbstractError("the obstructions have no END")
            layer = None
            for item in lines[index + 1:closing]:
                item_words = item.replace(";", " ").split()
                if item_words[:1] == ["LAYER"]:
                    layer = item_words[1]
                    obstructions.setdefault(layer, [])
                elif item_words[:1] == ["RECT"] and layer is not None:
                    obstructions[layer].append(tuple(float(value) for value in item_words[1:5]))
                elif item_words:
                    raise AbstractError(f"unparsed obstruction line: {item.strip()}")
            index = closing + 1
            continue
        if pins or obstructions:
            raise AbstractError(f"unparsed macro line: {line.strip()}")
        header.append(line)
        index += 1
    return lines[:start + 1], header, pins, obstructions, lines[end:]


def format_number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def supply_pin(rail, boxes):
    lines = [f"  PIN {rail}", "    DIRECTION INOUT ;", f"    USE {SUPPLY_USE[rail]} ;"]
    for layer, x0, y0, x1, y1 in boxes:
        lines += ["    PORT", f"      LAYER {layer} ;",
                  f"        RECT  {format_number(x0)} {format_number(y0)} {format_number(x1)} {format_number(y1)} ;",
                  "    END"]
    lines.append(f"  END {rail}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="the abstract as the router wrote it")
    parser.add_argument("facts", help="layout_facts.tsv of the final layout")
    parser.add_argument("output", help="the finished abstract")
    arguments = parser.parse_args()

    try:
        facts = read_facts(arguments.facts)
        before, header, pins, obstructions, after = split_macro(Path(arguments.raw).read_text())
        die_x0, die_y0, die_x1, die_y1 = facts.die
        keepout_x0, keepout_y0 = facts.keepout[:2]

        # Check the outline
        size = next((line.replace(";", " ").split() for line in header if line.split()[:1] == ["SIZE"]), None)
        if size is None or abs(float(size[1]) - (die_x1 - die_x0)) > 1e-3 or abs(float(size[3]) - (die_y1 - die_y0)) > 1e-3:
            raise AbstractError(f"the abstract's SIZE {size} is not the outline {die_x1 - die_x0} by {die_y1 - die_y0}")

        # Replace the supply pins with the bump feed points of the layout
        signal_pins = {name: lines for name, lines in pins.items() if name not in SUPPLY_USE}
        for rail in SUPPLY_USE:
            written = sum(1 for line in pins.get(rail, []) if line.strip() == "PORT")
            log(f"{rail}: the router wrote {written} ports, the layout has {len(facts.pins[rail])} feed points")
            if not facts.pins[rail]:
                raise AbstractError(f"the layout has no {rail} feed point")
            if any(layer != "M9" for layer, *_ in facts.pins[rail]):
                raise AbstractError(f"a {rail} feed point is not on M9")

        # Obstruct each metal layer over the outline less the keep-out
        blocked = sorted((layer for layer in obstructions if ROUTING_LAYER.match(layer)), key=lambda name: int(name[1:]))
        dropped = sorted(layer for layer in obstructions if not ROUTING_LAYER.match(layer))
        if blocked != [f"M{number}" for number in range(1, 10)]:
            raise AbstractError(f"the raw abstract obstructs {blocked}, not M1 to M9")
        shape = [(die_x0, die_y0, die_x1, keepout_y0), (die_x0, keepout_y0, keepout_x0, die_y1)]

        text = [f"# Generated by scripts/views/abstract.py from the router's abstract of the final layout",
                "# The process monitor's keep-out, "
                f"({format_number(keepout_x0)}, {format_number(keepout_y0)}) to ({format_number(die_x1)}, {format_number(die_y1)}) um, "
                "is free on every layer.",
                "# VDD and VSS are the bump feed points on M9; M8 and M9 carry the block's power mesh."]
        text += before + header
        for name in signal_pins:
            text += signal_pins[name]
        for rail in SUPPLY_USE:
            text += supply_pin(rail, facts.pins[rail])
        text.append("  OBS")
        for layer in blocked:
            text.append(f"    LAYER {layer} ;")
            for x0, y0, x1, y1 in shape:
                text.append(f"     RECT  {format_number(x0)} {format_number(y0)} {format_number(x1)} {format_number(y1)} ;")
        text.append("  END")
        text += after
        Path(arguments.output).write_text("\n".join(text) + "\n")
    except (AbstractError, FactsError, OSError, ValueError) as error:
        log(f"FAIL {error}")
        return 1

    log(f"{len(signal_pins)} signal pins, {len(facts.pins['VDD'])} VDD and {len(facts.pins['VSS'])} VSS feed points, "
        f"obstructions on M1 to M9 outside the keep-out; dropped the obstructions on {', '.join(dropped) or 'no layer'}")
    log(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
