#!/usr/bin/env python3
"""Standard-cell power breakdown"""

import argparse
import gzip
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

from cell_split import FLIP_FLOP, classify
from unit_placement import UNITS, InputError, read_def, read_lef_sizes, unescape, unit_of

GENERATOR = "scripts/power_breakdown.py"
CORNERS = ("TT", "SS", "FF")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
# The core reset is spread from three registers of the top level, next to the synchronizers
RESET_REGISTER = re.compile(r"^core_reset_\w+\$_")
UNIT_NAMES = {unit: label for unit, label, _ in UNITS}
UNIT_ORDER = {unit: rank for rank, (unit, _, _) in enumerate(UNITS)}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
DATA_PINS = ("D", "SI")
HELD_PINS = ("D", "SI", "SE")
CLOCK_ROWS = ["tree buffers", "SRAM clock buffers", "clock gates", "lite clock mux",
              "lite_clk delay buffers"]
ADDED_ROWS = ["rebuffering", "remapped logic", "slew and load", "long wires", "load splits",
              "hold buffers", "placement port buffers", "put-back input buffers",
              "scan_out buffers", "tie cells"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SESSION_HEADER = INSTANCE_HEADER + ["clock_internal_w", "clock_pin_internal_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_figures(path):
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: unparsed JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures section")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: the figures have no {', '.join(missing)}")
    return {key: figures[key] for key in FIGURES}


def read_table(path, header, comments=False):
    """Rows of a tab-separated power table, in W, keyed by instance, with its comment lines"""
    rows = {}
    notes = []
    with open_text(path) as handle:
        seen_header = False
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if comments and line.startswith("# "):
                notes.append(line[2:].rstrip("\n"))
                continue
            if not seen_header:
                if fields != header:
                    raise InputError(f"{where}: unexpected header: {line.strip()[:80]}")
                seen_header = True
                continue
            if len(fields) != len(header):
                raise InputError(f"{where}: unparsed line, {len(fields)} fields: {line.strip()[:80]}")
            name, master = fields[:2]
            if not name or not re.match(r"^\w+$", master):
                raise InputError(f"{where}: unparsed line: {line.strip()[:80]}")
            values = [number(text, where) for text in fields[2:6]]
            values += [number(text, where) if text else None for text in fields[6:]]
            if name in rows:
                raise InputError(f"{where}: {name} appears twice")
            rows[name] = (master, values)
    if not seen_header:
        raise InputError(f"{path}: empty table")
    return rows, notes


def read_activity(path):
    """Toggle rate (per second) and high share of every pin and port"""
    activity = {}
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{line_number}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
        else:
            raise InputError(f"{path}: no loop that applies the activity")
    for port in ("clk", "lite_clk"):
        if port not in activity:
            raise InputError(f"{path}: no activity of the port {port}")
    return activity


def library_temperatures(paths):
    """Temperature and voltage that each library states"""
    stated = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                head = handle.read(20000)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", head)
        if not temperature or not voltage:
            raise InputError(f"{path}: no nom_temperature or nom_voltage")
        stated[path] = (float(temperature.group(1)), float(voltage.group(1)))
    return stated


def register_unit(name):
    if RESET_REGISTER.match(name):
        return "reset"
    return unit_of(name)


def majority(votes):
    return max(votes, key=lambda unit: (votes[unit], -UNIT_ORDER[unit]))


def attribute(cells, kinds, masters, nets):
    """Unit of every synthesis cell without one, through the nearest registers of its fan-out, else its fan-in"""
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net in nets:
        if net["use"] not in ("SIGNAL", "SCAN", "RESET", "TIEOFF"):
            continue
        driver = None
        sinks = []
        for instance, pin in net["pins"]:
            if instance == "PIN" or instance not in masters:
                continue
            output = pin in OUTPUT_PINS or (MACRO.match(masters[instance]) and pin.startswith("rd_out"))
            if output:
                driver = instance
            else:
                sinks.append((instance, pin))
        if driver is None:
            continue
        for instance, pin in sinks:
            inputs[instance].append((pin, driver))
            outputs[driver].append((instance, pin))

    # Logic and buffers pass a unit on, registers and clock gates start it
    passing = {name for name, kind in kinds.items() if kind in ("logic", "added")}
    units = {name: cells[name] for name, kind in kinds.items() if kind in ("register", "named") and cells[name]}
    sinks = [name for name, kind in kinds.items() if kind in ("register", "clock gate") and cells.get(name)]
    for name in sinks:
        units[name] = cells[name]
    how = {}

    # Walk back from the registers' data pins, a level at a time
    frontier = sinks
    first = True
    tied = []
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for pin, driver in inputs[name]:
                if first and kinds[name] == "register" and pin not in DATA_PINS:
                    continue
                if driver in passing and driver not in units:
                    votes[driver][units[name]] += 1
        for name, counted in votes.items():
            units[name] = majority(counted)
            how[name] = "fan-out"
            if sorted(counted.values())[-2:] == [counted[units[name]]] * 2:
                tied.append(name)
        frontier = list(votes)
        first = False

    # Walk forward from every cell with a unit into the cells left
    frontier = list(units)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for sink, _ in outputs[name]:
                if sink in passing and sink not in units:
                    votes[sink][units[name]] += 1
        for name, counted in votes.items():
            units[name] = majority(counted)
            how[name] = "fan-in"
        frontier = list(votes)

    # Settle the ties of the fan-out by the drivers, such as logic shared by both lanes
    for name in tied:
        votes = Counter(units[driver] for _, driver in inputs[name] if driver in units)
        if votes:
            units[name] = majority(votes)
            how[name] = "tie"
    return units, how


def milliwatts(values):
    return [1e3 * value for value in values]


def table(header, rows, align=None):
    """A reStructuredText simple table"""
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        texts = []
        for column, text in enumerate(row):
            if column == 0 or (align and align[column] == "l"):
                texts.append(text.ljust(widths[column]))
            else:
                texts.append(text.rjust(widths[column]))
        lines.append("  ".join(texts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def power_row(label, cells, values, total):
    internal, switching, leakage = values
    row_total = internal + switching + leakage
    return [label, cells, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{row_total:.3f}",
            f"{100 * row_total / total:.1f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", metavar="SIGNOFF_DIR", help="results of the sign-off command for the design")
    parser.add_argument("def_file", metavar="DEF", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of the DEF's cells")
    parser.add_argument("--power-dir", required=True, help="folder of the power_CORNER.tsv tables of power_breakdown.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--title", default="Standard-cell power breakdown")
    parser.add_argument("--source", help="what the sign-off results are, for the first line")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference of the totals in percent")
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"power breakdown: FAIL {error}")
        return 1


def run(args):
    signoff = Path(args.signoff_dir)
    power_dir = Path(args.power_dir)

    # Read the sign-off figures and power of every instance
    figures = read_figures(signoff / "report.json")
    print(f"power breakdown: {figures['power_mw']:.2f} mW at TT in {signoff / 'report.json'}")
    instances, _ = read_table(signoff / "power/instances.tsv", INSTANCE_HEADER)
    print(f"power breakdown: {len(instances)} instances in power/instances.tsv")

    # Sort the standard cells into classes
    kinds = {}
    cells = {}
    labels = {}
    for name, (master, _) in instances.items():
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        found = classify(name, master)
        if found is None:
            raise InputError(f"{name} ({master}) fits no class of cells")
        group, label, _ = found
        labels[name] = label
        if FLIP_FLOP.match(master):
            unit = register_unit(name)
            if unit not in UNIT_NAMES:
                raise InputError(f"the register {name} belongs to no unit")
            kinds[name], cells[name] = "register", unit
        elif group == "clock tree":
            unit = unit_of(name)
            kinds[name], cells[name] = ("clock gate" if label == "clock gates" else "clock"), \
                (unit if unit in UNIT_NAMES else None)
        elif group == "synthesis":
            unit = unit_of(name)
            kinds[name], cells[name] = ("named", unit) if unit in UNIT_NAMES else ("logic", None)
        else:
            kinds[name], cells[name] = "added", None
    standard = list(kinds)
    print(f"power breakdown: {len(standard)} standard cells, "
          f"{sum(kind == 'register' for kind in kinds.values())} registers")

    # Read the activity, the own sessions' tables and the layout's nets
    activity = read_activity(signoff / "activity/activity.tcl")
    print(f"power breakdown: {len(activity)} pin and port activities")
    sessions = {}
    libraries = {}
    for corner in CORNERS:
        path = power_dir / f"power_{corner}.tsv"
        sessions[corner], notes = read_table(path, SESSION_HEADER, comments=True)
        if not notes or not re.match(rf"^Generated by scripts/power_breakdown\.tcl from .* at {corner}$", notes[0]):
            raise InputError(f"{path}: not a {corner} table of scripts/power_breakdown.tcl")
        libraries[corner] = [note.split(None, 1)[1] for note in notes if note.startswith("library ")
                             and Path(note).name.startswith("asap7sc7p5t_")]
        if not libraries[corner]:
            raise InputError(f"{path}: no list of standard-cell libraries")
    layout = read_def(args.def_file, read_lef_sizes(args.lef))
    masters = {record[0]: record[1] for record in layout["cells"] + layout["macros"]}
    nets = [{"use": net["use"], "pins": [(unescape(instance), pin) for instance, pin in net["pins"]]}
            for net in layout["nets"]]
    print(f"power breakdown: {len(masters)} components and {len(nets)} nets in {args.def_file}")
    for name in standard:
        if masters.get(name) != instances[name][0]:
            raise InputError(f"{name} ({instances[name][0]}) is not in {args.def_file} as that master")
        for corner in CORNERS:
            if name not in sessions[corner]:
                raise InputError(f"{name} is not in power_{corner}.tsv")

    # Attribute the logic of synthesis to units
    units, how = attribute(cells, kinds, masters, nets)
    logic = [name for name in standard if kinds[name] in ("logic", "named")]
    by_name = sum(kinds[name] == "named" for name in logic)
    by_fanout = sum(how.get(name) == "fan-out" for name in logic)
    by_fanin = sum(how.get(name) == "fan-in" for name in logic)
    by_tie = sum(how.get(name) == "tie" for name in logic)
    unplaced = [name for name in logic if name not in units]
    print(f"power breakdown: logic by name {by_name}, by fan-out {by_fanout}, by fan-in {by_fanin}, by ties {by_tie}, "
          f"without a unit {len(unplaced)}")

    # Split each register's internal power into its clock and data parts
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = Counter()
    register_rows = {}
    clock_part = 0.0
    clock_pin_alone = 0.0
    for name in standard:
        master, (internal, switching, leakage, _) = instances[name]
        kind = kinds[name]
        if kind == "register":
            still, pin_alone = sessions["TT"][name][1][4:6]
            if still is None or pin_alone is None:
                raise InputError(f"power_TT.tsv has no clock part for the register {name}")
            still = min(still, internal)
            clock_part += still
            clock_pin_alone += min(pin_alone, still)
            data = internal - still
            key = ("register", units[name])
            register_rows[name] = (still, data, switching, leakage)
            values = (data, switching, leakage)
        elif kind in ("clock", "clock gate"):
            key = ("clock", labels[name])
            values = (internal, switching, leakage)
        elif kind in ("logic", "named"):
            key = ("logic", units.get(name))
            values = (internal, switching, leakage)
        else:
            key = ("added", labels[name])
            values = (internal, switching, leakage)
        counts[key] += 1
        for index, value in enumerate(values):
            sums[key][index] += value
    registers = len(register_rows)
    sums[("clock", "register clock pins")] = [clock_part, 0.0, 0.0]
    counts[("clock", "register clock pins")] = registers

    # Check the totals against the sign-off figures and the own session
    standard_total = sum(instances[name][1][3] for name in standard)
    signoff_standard = (figures["power_mw"] - figures["macro_power_mw"]) / 1e3
    split_total = sum(sum(values) for values in sums.values())
    checks = []
    everything = [sum(values[1][index] for values in instances.values()) for index in range(3)]
    for label, ours, theirs in (
            ("standard cells, total", standard_total, signoff_standard),
            ("standard cells, sum of the rows", split_total, signoff_standard),
            ("internal, every instance", everything[0], figures["internal_power_mw"] / 1e3),
            ("switching, every instance", everything[1], figures["switching_power_mw"] / 1e3),
            ("leakage, every instance", everything[2], figures["leakage_power_mw"] / 1e3),
            ("clock, sequential and combinational", standard_total,
             (figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]) / 1e3)):
        checks.append((label, ours, theirs, "report.json"))
    session_totals = [sum(sessions["TT"][name][1][index] for name in standard) for index in range(4)]
    tsv_totals = [sum(instances[name][1][index] for name in standard) for index in range(4)]
    for index, label in enumerate(("internal", "switching", "leakage", "total")):
        checks.append((f"own TT session, {label}", session_totals[index], tsv_totals[index], "instances.tsv"))
    largest = max(abs(sessions["TT"][name][1][3] - instances[name][1][3]) for name in standard)
    failed = False
    for label, ours, theirs, against in checks:
        difference = round(100 * (ours - theirs) / theirs, 4) + 0.0 if theirs else float("inf")
        state = "ok" if abs(difference) <= args.tolerance else "FAIL"
        print(f"power breakdown: {state:4} {label}: {1e3 * ours:.4f} mW against {1e3 * theirs:.4f} mW "
              f"in {against} ({difference:+.4f}%)")
        failed = failed or state == "FAIL"
    if failed:
        raise InputError(f"the totals differ from the sign-off totals by more than {args.tolerance}%")

    # Sort the registers by clock activity and by group
    clk_rate = activity["clk"][0]
    lite_rate = activity["lite_clk"][0]
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    groups = defaultdict(lambda: {"count": 0, "power": [0.0, 0.0, 0.0, 0.0], "clock": Counter(),
                                  "clock_rate": 0.0, "data_rate": 0.0})
    for name, parts in register_rows.items():
        clock_pin = activity.get(f"{name}.CLK")
        data_pin = activity.get(f"{name}.D")
        if clock_pin is None or data_pin is None:
            raise InputError(f"no activity of the clock or data pin of the register {name}")
        rate = clock_pin[0]
        if abs(rate - clk_rate) <= 0.01 * clk_rate:
            clock_class = "clk, every cycle"
        elif abs(rate - lite_rate) <= 0.01 * lite_rate:
            clock_class = "lite_clk, every cycle"
        elif rate == 0:
            clock_class = "clock stopped"
        else:
            clock_class = "behind clock gates"
        entry = classes[clock_class]
        entry[0] += 1
        entry[1] += rate
        entry[2] += parts[0]
        entry[3] += sum(parts[1:])
        group = groups[re.sub(r"\[\d+\]", "", name)]
        group["count"] += 1
        group["clock"][clock_class] += 1
        group["clock_rate"] += rate
        group["data_rate"] += data_pin[0]
        for index, value in enumerate(parts):
            group["power"][index] += value

    # Sum the leakage by class at each corner
    leakage = {}
    for corner in CORNERS:
        by_class = Counter()
        for name in standard:
            value = sessions[corner][name][1][2]
            kind = kinds[name]
            if kind in ("clock", "clock gate"):
                by_class["clock network"] += value
            elif kind == "register":
                by_class["registers"] += value
            elif kind in ("logic", "named"):
                by_class["combinational logic"] += value
            else:
                by_class["cells added by the flow"] += value
        leakage[corner] = by_class
    stated = {corner: library_temperatures(libraries[corner]) for corner in CORNERS}

    # Write the tables
    total = standard_total * 1e3
    lines = [args.title, "=" * len(args.title), ""]
    source = args.source or f"the sign-off results in {signoff}"
    lines += [f"Generated by {GENERATOR} from {source}.", ""]
    lines += [
        f"The sign-off power of the block is {figures['power_mw']:.2f} mW at TT over the workload window, "
        f"of which {total:.2f} mW is drawn by the standard cells and "
        f"{figures['macro_power_mw']:.2f} mW by the SRAM macros. "
        "The tables below split the standard-cell power using the sign-off command's own figures for each instance "
        "(power/instances.tsv) and the activity of the workload. "
        "Power is given in mW, and each share is a percentage of the standard-cell total.",
        "",
        "The clock part of a register is the internal power that it draws when its D, SI and SE pins are held "
        "still. The rest of its internal power is booked under its unit in the register rows. "
        "The switching power of a clock net, including the capacitance of the register clock pins on it, "
        "is booked on the cell that drives that net.",
        "",
        "Standard cells",
        "--------------",
        "",
    ]
    header = ["class", "cells", "internal", "switching", "leakage", "total", "share %"]
    rows = []
    section_totals = {}

    def add_section(title, keys):
        rows.append([f"**{title}**", "", "", "", "", "", ""])
        subtotal = [0.0, 0.0, 0.0]
        number_of_cells = 0
        for key, label in keys:
            values = milliwatts(sums.get(key, [0.0, 0.0, 0.0]))
            rows.append(power_row(label, counts.get(key, 0), values, total))
            subtotal = [a + b for a, b in zip(subtotal, values)]
            number_of_cells += counts.get(key, 0) if key != ("clock", "register clock pins") else 0
        rows.append(power_row(f"*{title}, sum*", number_of_cells, subtotal, total))
        section_totals[title] = sum(subtotal)

    # Clock cells of a class outside the usual rows, such as the ECO's or the grade's delay
    # and slew buffers, get rows of their own after them
    other_clock_rows = sorted(label for kind, label in counts if kind == "clock" and label not in CLOCK_ROWS
                              and label != "register clock pins")
    add_section("Clock network", [(("clock", label), label)
                                  for label in CLOCK_ROWS + other_clock_rows + ["register clock pins"]])
    add_section("Registers, data part", [(("register", unit), f"{unit} ({UNIT_NAMES[unit]})") for unit, _, _ in UNITS])
    add_section("Combinational logic of synthesis", [(("logic", unit), f"{unit} ({UNIT_NAMES[unit]})")
                                                     for unit, _, _ in UNITS] + [(("logic", None), "no unit found")])
    add_section("Cells added by the flow", [(("added", label), label) for label in ADDED_ROWS])
    all_values = [sum(values[index] for values in sums.values()) * 1e3 for index in range(3)]
    rows.append(power_row("**Standard cells**", len(standard), all_values, total))
    lines += [table(header, rows), ""]
    named = f"The logic of synthesis takes its unit from its name where it has one ({by_name} cells). " \
        if by_name else "No cell of the logic of synthesis has a unit in its name. "
    left = f"{len(unplaced)} cells could be given no unit and are shown in the row of their own." \
        if unplaced else "Every cell was given a unit, so the row of cells without one is empty."
    lines += [
        "The register clock pins row counts registers, not cells, and the section sum does not count them again. "
        + named +
        "Each cell takes the unit that owns most of the nearest registers and clock gates that its output "
        "reaches through logic and buffers, counted one pin at a time "
        f"({by_fanout} cells). A cell that reaches none takes the unit that most of its nearest drivers have "
        f"({by_fanin} cells). Where the fan-out is split evenly between units, the cell takes the unit of most "
        f"of its drivers ({by_tie} cells), and a tie that is left goes to "
        "the unit that comes first in the data flow. " + left,
        "",
        "Agreement",
        "---------",
        "",
    ]
    rows = []
    for label, ours, theirs, against in checks:
        rows.append([label, f"{1e3 * ours:.3f}", f"{1e3 * theirs:.3f}", against,
                     f"{round(100 * (ours - theirs) / theirs, 4) + 0.0:+.4f}"])
    lines += [table(["total", "mW", "reference mW", "reference", "difference %"], rows, "lrrlr"), ""]
    lines += [
        "The own TT session reads the sign-off layout, parasitics and libraries and applies the same activity. "
        + ("Its figures for every instance equal those of sign-off. " if largest == 0 else
           f"Its total for an instance differs from that of sign-off by at most {largest * 1e9:.3g} nW. ") +
        f"Its register clock parts come from a second power report with the {', '.join(HELD_PINS)} pins of "
        f"{registers} registers set to no activity. "
        f"This clock part ({1e3 * clock_part:.3f} mW) still holds the internal power of the registers' output "
        "transitions at the workload's rate. "
        f"A third report, with the outputs held still as well, leaves {1e3 * clock_pin_alone:.3f} mW "
        "for the clock pins alone.",
        "",
        "Registers by clock activity",
        "---------------------------",
        "",
        f"The toggle rate of each register's CLK pin sorts it. The clk port toggles {clk_rate / 1e9:.3f}e9 "
        f"times a second and the lite_clk port {lite_rate / 1e9:.3f}e9 times.",
        "",
    ]
    rows = []
    for clock_class in ("clk, every cycle", "lite_clk, every cycle", "behind clock gates", "clock stopped"):
        if clock_class not in classes:
            continue
        count, rate, still, rest = classes[clock_class]
        rows.append([clock_class, count, f"{rate / count / 1e9:.3f}", f"{1e3 * still:.3f}", f"{1e3 * rest:.3f}",
                     f"{1e3 * (still + rest):.3f}", f"{100e3 * (still + rest) / total:.1f}"])
    lines += [table(["clock", "registers", "CLK toggles 1e9/s", "clock part", "data part", "total", "share %"],
                    rows), ""]
    lines += [
        "The data part holds the rest of the internal power with the switching and leakage power. "
        "The ten register groups (names with their bit indices removed) that draw the most follow. "
        "D per cycle is the mean toggle rate of the D pins over the clock cycles in which the register is clocked, "
        "so a group with a low figure and a large clock part is loaded in most cycles with an unchanged value.",
        "",
    ]
    rows = []
    ranked = sorted(groups.items(), key=lambda item: -sum(item[1]["power"]))[:10]
    for name, group in ranked:
        power = group["power"]
        clock_class = group["clock"].most_common(1)[0][0]
        cycles = group["clock_rate"] / 2
        per_cycle = group["data_rate"] / cycles if cycles else 0.0
        rows.append([f"``{name}``", group["count"], clock_class, f"{per_cycle:.3f}", f"{1e3 * power[0]:.3f}",
                     f"{1e3 * sum(power[1:]):.3f}", f"{1e3 * sum(power):.3f}", f"{100e3 * sum(power) / total:.1f}"])
    lines += [table(["register group", "registers", "clock", "D per cycle", "clock part", "data part", "total",
                     "share %"], rows, "lrlrrrrr"), ""]
    lines += [
        "Leakage by corner",
        "-----------------",
        "",
        "Each corner is a session of its own on the same layout and activity, with the platform's libraries "
        "of that corner in the threshold voltages that sign-off loaded for TT.",
        "",
    ]
    header = ["class"]
    for corner in CORNERS:
        conditions = sorted(set(stated[corner].values()))
        temperature = "/".join(f"{value:g}" for value in sorted({item[0] for item in conditions}))
        voltage = "/".join(f"{value:g}" for value in sorted({item[1] for item in conditions}))
        header.append(f"{corner} ({temperature} C, {voltage} V)")
    rows = []
    leakage_classes = ["clock network", "registers", "combinational logic", "cells added by the flow"]
    for leakage_class in leakage_classes + ["standard cells"]:
        row = [leakage_class]
        for corner in CORNERS:
            value = sum(leakage[corner].values()) if leakage_class == "standard cells" else leakage[corner][leakage_class]
            row.append(f"{1e3 * value:.4f}")
        rows.append(row)
    lines += [table(header, rows), ""]
    shares = ", ".join(f"{corner} {100e3 * sum(leakage[corner].values()) / total:.2f}%" for corner in CORNERS)
    lines += [
        f"Set against the standard-cell total at TT, the leakage is {shares}. "
        "The temperature and voltage in each heading are those that the corner's standard-cell libraries state.",
        "",
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    text = [textwrap.fill(line, 88) if "\n" not in line and len(line) > 88 and not line.startswith("Generated by")
            else line for line in lines]
    out.write_text("\n".join(text))
    print(f"power breakdown: PASS, {total:.2f} mW of standard cells in {len(sums)} rows, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
