#!/usr/bin/env python3
"""Placement picture by unit"""

import argparse
import os
import re
import shlex
import sys
import time
from collections import Counter
from pathlib import Path

# The pya module of the klayout package on PyPI has no Qt classes, only KLayout's own has
try:
    import pya
except ImportError:
    pya = None
if not hasattr(pya, "QPainter"):
    pya = None

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACRO = re.compile(r"^fake(ram|regfile)")
UNIT = re.compile(r"^(u_[a-z0-9_]+?|gen_lane\[\d+\])\.")
CLOCK_TREE = re.compile(r"^(clkbuf_|lite_clock_delay\d|u_lite_clock_mux\.)|_clock_buffer$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SWAPPED = {"E", "W", "FE", "FW"}

# Units in the order of the data flow, then control
UNITS = [
    ("u_stream_in", "stream input", "#1f77b4"),
    ("u_walker", "walker", "#17becf"),
    ("u_dispatch", "dispatch", "#9467bd"),
    ("gen_lane[0]", "lane 0", "#d62728"),
    ("gen_lane[1]", "lane 1", "#ff7f0e"),
    ("u_arbiter", "bank arbiter", "#8c564b"),
    ("u_accumulator", "row accumulator", "#2ca02c"),
    ("u_cross_term", "cross-term unit", "#e377c2"),
    ("u_fold", "fold unit", "#bcbd22"),
    ("u_commit", "commit port", "#000080"),
    ("u_stream_out", "stream output", "#000000"),
    ("u_control", "control registers", "#a6cee3"),
    ("reset", "reset synchronizers", "#ff00ff"),
]
UNIT_ALIASES = {"u_core_reset_sync": "reset", "u_lite_reset_sync": "reset"}
CLOCK_COLOR = "#7f7f7f"
UNREACHED_COLOR = "#c7c7c7"
MACRO_COLOR = "#ececec"


class InputError(Exception):
    pass


def repository_path(path):
    """A path as seen from the repository's root when it lies inside it"""
    root = Path(__file__).resolve().parent.parent
    full = Path(os.path.abspath(path))
    return str(full.relative_to(root)) if full.is_relative_to(root) else str(full)


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError(f"no cell sizes in {' '.join(map(str, paths))}")
    return sizes


def read_def(path, sizes, with_nets=True):
    """Die, hard placement blockages, macros, placed cells and, with_nets, signal nets"""
    layout = {"die": None, "keepout": [], "macros": [], "cells": [], "nets": [], "physical": 0}
    declared = {}
    counted = Counter()
    dbu = None
    section = None
    net = None
    header = False

    def finish_net():
        if net is not None:
            layout["nets"].append(net)
            counted["NETS"] += 1

    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                fields = text.split()
                if len(fields) < 4 or fields[0] != "-" or fields[-1] != ";":
                    raise InputError(f"{path}:{number}: unparsed component: {text[:80]}")
                counted["COMPONENTS"] += 1
                name, master = fields[1], fields[2]
                if master.startswith(PHYSICAL):
                    layout["physical"] += 1
                    continue
                if master not in sizes:
                    raise InputError(f"{path}:{number}: no LEF size for {master}")
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in fields:
                        at = fields.index(status)
                        break
                else:
                    raise InputError(f"{path}:{number}: {unescape(name)} is not placed")
                x0 = int(fields[at + 2]) / dbu
                y0 = int(fields[at + 3]) / dbu
                width, height = sizes[master]
                if fields[at + 5] in SWAPPED:
                    width, height = height, width
                record = (unescape(name), master, x0, y0, x0 + width, y0 + height)
                layout["macros" if MACRO.match(master) else "cells"].append(record)
            elif section == "BLOCKAGES":
                if text.startswith("END BLOCKAGES"):
                    section = None
                    continue
                counted["BLOCKAGES"] += 1
                match = re.match(r"^-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
                if match:
                    layout["keepout"].append(tuple(int(value) / dbu for value in match.groups()))
            elif section == "NETS":
                if text.startswith("END NETS"):
                    finish_net()
                    net = None
                    section = None
                elif text.startswith("- "):
                    finish_net()
                    head = text.split(" + ")[0]
                    net = {"use": "SIGNAL", "pins": PIN.findall(head[2:])}
                    header = " + " not in text
                    use = re.search(r"\+\s+USE\s+(\w+)", text)
                    if use:
                        net["use"] = use.group(1)
                elif header and text.startswith("("):
                    net["pins"] += PIN.findall(text.split(" + ")[0])
                    header = " + " not in text
                    use = re.search(r"\+\s+USE\s+(\w+)", text)
                    if use:
                        net["use"] = use.group(1)
                elif text.startswith("+ USE"):
                    net["use"] = text.split()[2]
                else:
                    header = False
            elif text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4 or dbu is None:
                    raise InputError(f"{path}:{number}: unparsed die area: {text}")
                layout["die"] = tuple(value / dbu for value in numbers)
            elif re.match(r"^(COMPONENTS|BLOCKAGES|NETS)\s+\d+\s*;", text):
                section, count = text.split()[:2]
                declared[section] = int(count)
                if section == "NETS" and not with_nets:
                    break

    # Check the sections against their declared counts
    wanted = ["COMPONENTS", "BLOCKAGES"] + (["NETS"] if with_nets else [])
    for section in wanted:
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if counted[section] != declared[section]:
            raise InputError(f"{path}: {counted[section]} {section.lower()} read, the section declares {declared[section]}")
    if layout["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    if not layout["keepout"]:
        raise InputError(f"{path}: no hard placement blockage for the keep-out")
    if not layout["macros"]:
        raise InputError(f"{path}: no SRAM macros")
    return layout


def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return None
    return UNIT_ALIASES.get(match.group(1), match.group(1))


def assign_units(layout, fanout_limit):
    """Unit of every cell: by name, else by vote of its neighbours, breadth-first from the registers"""
    known = {unit for unit, _, _ in UNITS}
    names = [cell[0] for cell in layout["cells"]]
    index = {name: number for number, name in enumerate(names)}
    units = [None] * len(names)
    kinds = ["anonymous"] * len(names)
    for number, name in enumerate(names):
        if CLOCK_TREE.search(name):
            kinds[number] = "clock tree"
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        if unit not in known:
            raise InputError(f"{name} belongs to {unit}, which has no colour")
        units[number] = unit
        kinds[number] = "name"

    # Link cells through signal nets of moderate fanout, and put the cells on clock nets in the tree
    links = [[] for _ in names]
    skipped = 0
    for net in layout["nets"]:
        members = sorted({index[unescape(instance)] for instance, _ in net["pins"] if unescape(instance) in index})
        if net["use"] == "CLOCK":
            for member in members:
                if kinds[member] == "anonymous":
                    kinds[member] = "clock tree"
            continue
        if net["use"] not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
            continue
        if len(net["pins"]) > fanout_limit:
            skipped += 1
            continue
        for member in members:
            links[member].append(members)

    # Assign a round at a time, each cell by the majority of its neighbours assigned so far
    order = {unit: rank for rank, (unit, _, _) in enumerate(UNITS)}
    frontier = [number for number, kind in enumerate(kinds) if kind == "name"]
    rounds = 0
    while frontier:
        candidates = set()
        for number in frontier:
            for members in links[number]:
                for other in members:
                    if units[other] is None and kinds[other] == "anonymous":
                        candidates.add(other)
        chosen = {}
        for number in candidates:
            votes = Counter()
            for members in links[number]:
                for other in members:
                    if other != number and units[other] is not None:
                        votes[units[other]] += 1
            chosen[number] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
        for number, unit in chosen.items():
            units[number] = unit
            kinds[number] = "netlist"
        frontier = list(chosen)
        if chosen:
            rounds += 1
    for number, kind in enumerate(kinds):
        if kind == "anonymous":
            kinds[number] = "unreached"
    return units, kinds, rounds, skipped


class Picture:
    """A white image with a plot area that maps the die, in um, north up"""

    def __init__(self, width, height, die, left, top, plot_width):
        self.image = pya.QImage(width, height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.die = die
        self.scale = plot_width / (die[2] - die[0])
        self.left = left
        self.top = top
        self.width = plot_width
        self.height = (die[3] - die[1]) * self.scale

    def x(self, um):
        return self.left + (um - self.die[0]) * self.scale

    def y(self, um):
        return self.top + (self.die[3] - um) * self.scale

    def box(self, x0, y0, x1, y1):
        return pya.QRectF(self.x(x0), self.y(y1), (x1 - x0) * self.scale, (y1 - y0) * self.scale)

    def font(self, size, bold=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)
        return font

    def text(self, x, y, width, height, text, size=14, bold=False, align="left", color="#000000"):
        flags = {"left": pya.Qt.AlignLeft, "center": pya.Qt.AlignHCenter, "right": pya.Qt.AlignRight}[align]
        self.font(size, bold)
        self.painter.setPen(pya.QColor(color))
        self.painter.drawText(pya.QRectF(x, y, width, height), int(flags) | int(pya.Qt.AlignVCenter), text)

    def label_width(self, text, size=13):
        return pya.QFontMetrics(self.font(size)).horizontalAdvance(text) + 8

    def label(self, x, y, text, size=13, color="#000000", background="#ffffff"):
        """Text on a box of its own, left-aligned at (x, y) in pixels, centred vertically"""
        metrics = pya.QFontMetrics(self.font(size))
        width = metrics.horizontalAdvance(text) + 8
        height = metrics.height() + 4
        self.painter.fillRect(pya.QRectF(x, y - height / 2, width, height), pya.QColor(background))
        self.painter.setPen(pya.QColor(color))
        self.painter.drawRect(pya.QRectF(x, y - height / 2, width, height))
        self.painter.drawText(pya.QRectF(x, y - height / 2, width, height), int(pya.Qt.AlignCenter), text)
        return width

    def axes(self, step=50.0):
        self.painter.setPen(pya.QColor("#000000"))
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(self.box(*self.die))
        tick = self.die[0]
        while tick <= self.die[2] + 1e-6:
            self.painter.drawLine(pya.QLineF(self.x(tick), self.top + self.height, self.x(tick), self.top + self.height + 6))
            self.text(self.x(tick) - 30, self.top + self.height + 8, 60, 18, f"{tick:g}", size=13, align="center")
            tick += step
        tick = self.die[1]
        while tick <= self.die[3] + 1e-6:
            self.painter.drawLine(pya.QLineF(self.left - 6, self.y(tick), self.left, self.y(tick)))
            self.text(self.left - 48, self.y(tick) - 9, 40, 18, f"{tick:g}", size=13, align="right")
            tick += step
        self.text(self.left, self.top + self.height + 28, self.width, 20, "x (um)", size=14, align="center")
        self.painter.save()
        self.painter.translate(self.left - 62, self.top + self.height / 2)
        self.painter.rotate(-90)
        self.text(-100, -10, 200, 20, "y (um)", size=14, align="center")
        self.painter.restore()

    def keepout(self, boxes, text="keep-out (process monitor)"):
        self.painter.setPen(pya.QColor("#000000"))
        for box in boxes:
            self.painter.fillRect(self.box(*box), pya.QColor("#ffffff"))
            self.painter.setBrush(pya.QBrush(pya.QColor("#9a9a9a"), pya.Qt.BDiagPattern))
            self.painter.drawRect(self.box(*box))
            self.painter.setBrush(pya.QBrush())
        x0, y0, x1, y1 = boxes[0]
        self.label(self.x(x0) + 8, self.y((y0 + y1) / 2), text, size=13)

    def macros(self, macros, fill=None, outline="#000000", names=True, size=12):
        for name, _, x0, y0, x1, y1 in macros:
            rect = self.box(x0, y0, x1, y1)
            if fill:
                self.painter.fillRect(rect, pya.QColor(fill))
            self.painter.setPen(pya.QColor(outline))
            self.painter.setBrush(pya.QBrush())
            self.painter.drawRect(rect)
            if names:
                self.font(size)
                self.painter.drawText(rect, int(pya.Qt.AlignCenter) | int(pya.Qt.TextWordWrap),
                                      name.replace(".u_macro", "").replace("_", "_\u200b"))

    def close(self):
        # End the painter before the image goes, or Qt ends it on a freed device
        if self.painter.isActive():
            self.painter.end()

    def save(self, path, generator):
        self.close()
        self.image.setText("Software", f"Generated by {generator}")
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        if Path(path).exists():
            Path(path).unlink()
        if not self.image.save(str(path), "PNG") or not Path(path).is_file():
            raise InputError(f"could not write {path}")


def start_in_klayout(script, arguments, tag):
    # python3 has no plotting package here, so the picture is drawn with KLayout's
    # Qt classes. Start again inside KLayout, which takes the arguments as a script
    # variable because it keeps sys.argv for itself.
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    command = ["klayout", "-z", "-nc", "-rx", "-r", str(Path(script).resolve()),
               "-rd", f"arguments={shlex.join(arguments)}"]
    try:
        os.execvpe(command[0], command, environment)
    except OSError as error:
        print(f"{tag}: FAIL, cannot start klayout: {error.strerror}")
        return 1


def draw(layout, units, kinds, counts, args):
    plot_width = round(args.width * 0.71)
    plot_height = plot_width * (layout["die"][3] - layout["die"][1]) / (layout["die"][2] - layout["die"][0])
    picture = Picture(args.width, round(plot_height + 230), layout["die"], 80, 84, plot_width)
    try:
        draw_layout(picture, layout, units, kinds, counts, args)
        picture.save(args.out, "scripts/unit_placement.py")
    finally:
        picture.close()


def draw_layout(picture, layout, units, kinds, counts, args):
    painter = picture.painter

    # Draw the cells, grey ones first so that no unit is hidden under them
    colors = {unit: pya.QColor(color) for unit, _, color in UNITS}
    for kind, color in (("unreached", UNREACHED_COLOR), ("clock tree", CLOCK_COLOR)):
        color = pya.QColor(color)
        for cell, cell_kind in zip(layout["cells"], kinds):
            if cell_kind == kind:
                painter.fillRect(picture.box(*cell[2:]), color)
    for cell, unit in zip(layout["cells"], units):
        if unit is not None:
            painter.fillRect(picture.box(*cell[2:]), colors[unit])

    # Draw the floorplan
    picture.macros(layout["macros"], fill=MACRO_COLOR)
    picture.keepout(layout["keepout"])
    picture.axes()

    # Write the title and the direction of the data flow
    right = picture.left + picture.width
    picture.text(picture.left, 8, picture.width, 30, "Placement by unit", size=22, bold=True)
    picture.text(picture.left, 38, picture.width, 20, repository_path(args.def_file), size=13, color="#404040")
    pen = pya.QPen(pya.QColor("#000000"))
    pen.setWidth(2)
    painter.setPen(pen)
    arrow_y = 68
    painter.drawLine(pya.QLineF(right - 240, arrow_y, right - 4, arrow_y))
    painter.drawLine(pya.QLineF(right - 16, arrow_y - 6, right - 4, arrow_y))
    painter.drawLine(pya.QLineF(right - 16, arrow_y + 6, right - 4, arrow_y))
    picture.text(right - 540, arrow_y - 10, 290, 20, "data flow, west to east", size=14, align="right")

    # Draw the legend
    x = right + 26
    y = picture.top
    column = picture.image.width() - x - 8
    picture.text(x, y, column, 22, "unit (instance)", size=14, bold=True)
    picture.text(x, y, column, 22, "cells", size=14, bold=True, align="right")
    y += 28
    entries = [(color, f"{name} ({unit})", counts[unit]) for unit, name, color in UNITS]
    entries += [(CLOCK_COLOR, "clock tree", counts["clock tree"]), (UNREACHED_COLOR, "not reached", counts["unreached"]),
                (MACRO_COLOR, "SRAM macro", len(layout["macros"]))]
    for color, text, count in entries:
        painter.fillRect(pya.QRectF(x, y + 3, 16, 16), pya.QColor(color))
        painter.setPen(pya.QColor("#000000"))
        painter.drawRect(pya.QRectF(x, y + 3, 16, 16))
        picture.text(x + 24, y, column - 24, 22, text, size=13)
        picture.text(x, y, column, 22, f"{count:,}", size=13, align="right")
        y += 24
    picture.text(x, y + 6, column, 22, f"all cells: {len(layout['cells']):,}", size=13)

    # Explain the assignment under the plot
    caption = (f"Registers and clock gates take the unit of their instance name ({counts['name']:,} cells). Every other "
               f"cell takes the unit most common among its neighbours already assigned, breadth-first from the registers "
               f"through signal nets of at most {args.fanout_limit} pins ({counts['netlist']:,} cells in "
               f"{counts['rounds']} rounds). Clock nets are not followed, and the cells on them are the clock tree. "
               f"Fill, tap and decap cells are left out. Generated by scripts/unit_placement.py.")
    picture.font(13)
    painter.setPen(pya.QColor("#000000"))
    top = picture.top + picture.height + 56
    painter.drawText(pya.QRectF(20, top, picture.image.width() - 40, picture.image.height() - top - 4),
                     int(pya.Qt.AlignLeft) | int(pya.Qt.AlignTop) | int(pya.Qt.TextWordWrap), caption)


def main(arguments):
    parser = argparse.ArgumentParser(prog="unit_placement.py", description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of the cells and macros")
    parser.add_argument("--out", default="build/images/placement_units.png", help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--fanout-limit", type=int, default=40, help="largest net, in pins, that the assignment follows")
    args = parser.parse_args(arguments)
    start = time.time()

    try:
        sizes = read_lef_sizes(args.lef)
        print(f"unit placement: {len(sizes)} cell sizes from {len(args.lef)} LEF files")
        layout = read_def(args.def_file, sizes)
        print(f"unit placement: {len(layout['cells'])} cells, {len(layout['macros'])} macros, "
              f"{len(layout['nets'])} nets read, {layout['physical']} fill, tap and decap cells left out "
              f"({time.time() - start:.1f} s)")
        units, kinds, rounds, skipped = assign_units(layout, args.fanout_limit)
    except InputError as error:
        print(f"unit placement: FAIL, {error}")
        return 1

    # Count the cells of each unit and by how they were assigned
    counts = Counter(unit for unit in units if unit is not None)
    counts.update(kind for kind in kinds if kind in ("clock tree", "unreached", "netlist", "name"))
    counts["rounds"] = rounds
    print(f"unit placement: {counts['name']} cells by name, {counts['netlist']} through the netlist in {rounds} rounds, "
          f"{skipped} nets over {args.fanout_limit} pins not followed ({time.time() - start:.1f} s)")
    for unit, name, _ in UNITS:
        print(f"unit placement: {unit:<16} {counts[unit]:>7}  {name}")
    print(f"unit placement: {'clock tree':<16} {counts['clock tree']:>7}")
    print(f"unit placement: {'not reached':<16} {counts['unreached']:>7}")
    if counts["name"] == 0:
        print("unit placement: FAIL, no cell is named by unit")
        return 1

    try:
        draw(layout, units, kinds, counts, args)
    except InputError as error:
        print(f"unit placement: FAIL, {error}")
        return 1
    print(f"unit placement: wrote {args.out} ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    if pya is None:
        sys.exit(start_in_klayout(__file__, sys.argv[1:], "unit placement"))
    sys.exit(main(shlex.split(globals().get("arguments", ""))))
