#!/usr/bin/env python3
"""Static drop maps"""

import argparse
import csv
import math
import re
import shlex
import sys
import time
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import worst_point
from unit_placement import InputError, Picture, pya, read_def, read_lef_sizes, repository_path, start_in_klayout

RAILS = ("VDD", "VSS")
# Viridis, from low to high drop
COLOR_MAP = [(68, 1, 84), (72, 35, 116), (64, 67, 135), (52, 94, 141), (41, 120, 142), (32, 144, 140),
             (34, 167, 132), (68, 190, 112), (121, 209, 81), (189, 222, 38), (253, 231, 37)]
EMPTY_COLOR = (214, 214, 214)


def read_bumps(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    bumps = []
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"bump", "net", "x_um", "y_um"} <= set(reader.fieldnames):
            raise InputError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            try:
                if row["net"] not in RAILS:
                    raise ValueError
                bumps.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"])))
            except (TypeError, ValueError):
                raise InputError(f"{path}:{reader.line_num}: unparsed bump {row}")
    for rail in RAILS:
        if not any(net == rail for _, net, _, _ in bumps):
            raise InputError(f"{path}: no {rail} bump")
    return bumps


def read_nodes(path, rail, supply):
    """Positions in um and drop in V of every node in a voltage file"""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    xs, ys, drops = [], [], []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None) or []
        try:
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            raise InputError(f"{path}: unexpected columns {header}")
        for row in reader:
            try:
                x, y, volts = (float(row[column]) for column in columns)
            except (IndexError, ValueError):
                raise InputError(f"{path}:{reader.line_num}: unparsed node {row}")
            xs.append(x)
            ys.append(y)
            drops.append(supply - volts if rail == "VDD" else volts)
    if not drops:
        raise InputError(f"{path}: no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def logged_worst(path):
    """Worst drop in V that the solver printed in its log"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    if not match:
        raise InputError(f"{path}: no worst-case drop")
    return float(match.group(1))


def read_rail(ir_dir, rail, args):
    voltage_file = Path(ir_dir) / f"{rail}.voltage.csv"
    xs, ys, drops = read_nodes(voltage_file, rail, args.supply)

    # Take the worst point as the project's drop report finds it
    try:
        (drop, row), rows = worst_point(voltage_file, rail, args.supply)
    except (ValueError, KeyError) as error:
        raise InputError(str(error))
    if rows != len(drops):
        raise InputError(f"{voltage_file}: {rows} nodes in the drop report, {len(drops)} read here")

    # Check the file against the solver's log, which prints three digits
    logged = logged_worst(Path(ir_dir) / f"{rail}.log")
    if abs(drop - logged) > 0.006 * abs(logged) + 1e-9:
        raise InputError(f"{rail}: worst drop {drop * 1000:.3f} mV in {voltage_file}, "
                         f"{logged * 1000:.3f} mV in {rail}.log")
    worst = {"mv": drop * 1000.0 * args.scale, "x": float(row["X location"]), "y": float(row["Y location"]),
             "instance": row["Instance"], "terminal": row["Terminal"], "layer": row["Layer"], "nodes": rows,
             "workload_mv": drop * 1000.0}
    return xs, ys, drops * 1000.0 * args.scale, worst


def drop_grid(xs, ys, drops, die, step):
    """Largest drop in each square of the die, NaN where no node falls"""
    columns = math.ceil((die[2] - die[0]) / step - 1e-9)
    rows = math.ceil((die[3] - die[1]) / step - 1e-9)
    outside = (xs < die[0]) | (xs > die[2]) | (ys < die[1]) | (ys > die[3])
    if outside.any():
        raise InputError(f"{int(outside.sum())} nodes lie outside the die, first at ({xs[outside][0]}, {ys[outside][0]})")
    column = numpy.minimum(((xs - die[0]) / step).astype(int), columns - 1)
    row = numpy.minimum(((ys - die[1]) / step).astype(int), rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), drops)
    grid[numpy.isinf(grid)] = numpy.nan
    return grid


def colors_of(values, top):
    stops = numpy.array(COLOR_MAP, dtype=float)
    position = numpy.clip(values / top, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return stops[low] * (1 - weight) + stops[low + 1] * weight


def grid_image(grid, top):
    """The grid as a Qt image, north up"""
    empty = numpy.isnan(grid)
    rgb = colors_of(numpy.where(empty, 0.0, grid), top)
    rgb[empty] = EMPTY_COLOR
    rgb = numpy.ascontiguousarray(rgb[::-1].round().astype(numpy.uint8))
    image = pya.QImage()
    if not image.loadFromData(f"P6 {grid.shape[1]} {grid.shape[0]} 255\n".encode() + rgb.tobytes()):
        raise InputError("could not build the drop image")
    return image


def draw_bump(painter, rect, own):
    painter.setBrush(pya.QBrush())
    if own:
        for color, width in (("#000000", 5), ("#ffffff", 2)):
            pen = pya.QPen(pya.QColor(color))
            pen.setWidth(width)
            painter.setPen(pen)
            painter.drawRect(rect)
    else:
        pen = pya.QPen(pya.QColor("#ffffff"))
        pen.setStyle(pya.Qt.DashLine)
        painter.setPen(pen)
        painter.drawRect(rect)


def draw_marker(picture, px, py):
    painter = picture.painter
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for color, width in (("#ffffff", 5), ("#e00000", 2)):
        pen = pya.QPen(pya.QColor(color))
        pen.setWidth(width)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush())
        painter.drawEllipse(pya.QPointF(px, py), 9, 9)
        painter.drawLine(pya.QLineF(px - 15, py, px + 15, py))
        painter.drawLine(pya.QLineF(px, py - 15, px, py + 15))
    painter.setRenderHint(pya.QPainter.Antialiasing, False)


def draw_rail(rail, grid, worst, top, layout, bumps, args, path):
    die = layout["die"]
    plot_width = round(args.width * 0.71)
    plot_height = plot_width * (die[3] - die[1]) / (die[2] - die[0])
    picture = Picture(args.width, round(plot_height + 210), die, 80, 96, plot_width)
    try:
        painter = picture.painter
        right = picture.left + picture.width

        # Draw the drop, the macros, the keep-out and the bumps
        painter.drawImage(picture.box(*die), grid_image(grid, top))
        picture.macros(layout["macros"], outline="#ffffff", names=False)
        picture.keepout(layout["keepout"])
        half = args.bump_size / 2.0
        for _, net, x, y in sorted(bumps, key=lambda bump: bump[1] == rail):
            draw_bump(painter, picture.box(x - half, y - half, x + half, y + half), net == rail)
        picture.axes()

        # Mark the worst point and label it on the side with more room
        px, py = picture.x(worst["x"]), picture.y(worst["y"])
        draw_marker(picture, px, py)
        text = f"worst {worst['mv']:.2f} mV at ({worst['x']:.1f}, {worst['y']:.1f}) um"
        width = picture.label_width(text, size=14)
        label_x = px + 20 if px + 20 + width < right else px - 20 - width
        label_y = min(max(py - 26, picture.top + 14), picture.top + picture.height - 14)
        picture.label(label_x, label_y, text, size=14, color="#b00000")

        # Write the title and the figures
        picture.text(picture.left, 6, picture.width + 300, 30,
                     f"{rail} static drop at {args.scale:g} times the workload's power (estimate)", size=22, bold=True)
        share = worst["mv"] / 10.0 / args.supply
        picture.text(picture.left, 38, picture.width + 300, 20,
                     f"worst {worst['mv']:.2f} mV ({share:.2f}% of {args.supply:.2f} V, limit {args.limit_mv:g} mV) "
                     f"at {worst['instance']}/{worst['terminal']} on {worst['layer']}, "
                     f"{worst['workload_mv']:.2f} mV at the workload's power", size=14)
        picture.text(picture.left, 60, picture.width + 300, 20, f"drop results: {repository_path(args.ir_dir)}",
                     size=13, color="#404040")

        # Draw the colour bar
        bar_x = right + 40
        bar_top = picture.top
        bar_height = picture.height * 0.6
        steps = 200
        values = numpy.linspace(top, 0.0, steps)
        for number, color in enumerate(colors_of(values, top)):
            painter.fillRect(pya.QRectF(bar_x, bar_top + number * bar_height / steps, 28, bar_height / steps + 1),
                             pya.QColor(*(int(round(channel)) for channel in color)))
        painter.setPen(pya.QColor("#000000"))
        painter.setBrush(pya.QBrush())
        painter.drawRect(pya.QRectF(bar_x, bar_top, 28, bar_height))
        tick_step = 1.0 if top <= 8 else 2.0 if top <= 16 else 5.0
        tick = 0.0
        while tick <= top + 1e-9:
            ty = bar_top + bar_height * (1 - tick / top)
            painter.drawLine(pya.QLineF(bar_x + 28, ty, bar_x + 34, ty))
            picture.text(bar_x + 38, ty - 9, 60, 18, f"{tick:g}", size=13)
            tick += tick_step
        picture.text(bar_x - 10, bar_top + bar_height + 8, 200, 20, "drop (mV)", size=14, bold=True)

        # Draw the legend under the colour bar
        y = bar_top + bar_height + 48
        other = "VSS" if rail == "VDD" else "VDD"
        legend = picture.image.width() - bar_x - 8
        painter.fillRect(pya.QRectF(bar_x, y - 4, legend, 4 * 28 + 8), pya.QColor(*COLOR_MAP[3]))
        for own, text in ((True, f"{rail} bump"), (False, f"{other} bump")):
            draw_bump(painter, pya.QRectF(bar_x + 6, y + 3, 16, 16), own)
            picture.text(bar_x + 34, y, legend - 34, 22, text, size=13, color="#ffffff")
            y += 28
        draw_marker(picture, bar_x + 14, y + 11)
        picture.text(bar_x + 34, y, legend - 34, 22, "worst point", size=13, color="#ffffff")
        y += 28
        painter.fillRect(pya.QRectF(bar_x + 6, y + 3, 16, 16), pya.QColor(*EMPTY_COLOR))
        painter.setPen(pya.QColor("#ffffff"))
        painter.drawRect(pya.QRectF(bar_x + 6, y + 3, 16, 16))
        picture.text(bar_x + 34, y, legend - 34, 22, "no cell pins (SRAM)", size=13, color="#ffffff")

        # Explain the map under the plot
        caption = (f"An estimate, since the SRAM power is the specification's assumption. Each square shows the largest "
                   f"drop among the cell supply pins within {args.step:g} x {args.step:g} um, from the sign-off "
                   f"command's static solution at the workload's power ({worst['nodes']:,} nodes), scaled by "
                   f"{args.scale:g} as the project's drop report scales it. Both rails share the colour scale. Bumps "
                   f"are drawn at their {args.bump_size:g} um footprint, and white outlines are SRAM macros. "
                   f"Generated by scripts/drop_map.py.")
        picture.font(13)
        painter.setPen(pya.QColor("#000000"))
        top_y = picture.top + picture.height + 56
        painter.drawText(pya.QRectF(20, top_y, picture.image.width() - 40, picture.image.height() - top_y - 4),
                         int(pya.Qt.AlignLeft) | int(pya.Qt.AlignTop) | int(pya.Qt.TextWordWrap), caption)
        picture.save(path, "scripts/drop_map.py")
    finally:
        picture.close()


def main(arguments):
    parser = argparse.ArgumentParser(prog="drop_map.py", description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off command's ir folder")
    parser.add_argument("bump_map", help="bump_map.csv of the flow")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout, for the die, keep-out and macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of the cells and macros")
    parser.add_argument("--out-dir", default="build/images", help="folder for drop_vdd.png and drop_vss.png")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power corner in V")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit-mv", type=float, default=19.0, help="drop allowed per rail at that power")
    parser.add_argument("--bump-size", type=float, default=16.0, help="bump footprint in um")
    parser.add_argument("--step", type=float, default=1.0, help="square of the map in um")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args(arguments)
    start = time.time()

    try:
        bumps = read_bumps(args.bump_map)
        layout = read_def(args.def_file, read_lef_sizes(args.lef), with_nets=False)
        print(f"drop map: {len(bumps)} bumps, die {layout['die'][2]:g} x {layout['die'][3]:g} um, "
              f"{len(layout['macros'])} macros ({time.time() - start:.1f} s)")
        rails = {}
        for rail in RAILS:
            xs, ys, drops, worst = read_rail(args.ir_dir, rail, args)
            rails[rail] = (drop_grid(xs, ys, drops, layout["die"], args.step), worst)
            print(f"drop map: {rail} {worst['nodes']} nodes, worst {worst['mv']:.2f} mV at {args.scale:g} times "
                  f"at ({worst['x']:.2f}, {worst['y']:.2f}) um, {worst['instance']}/{worst['terminal']} "
                  f"({time.time() - start:.1f} s)")

        # Share the colour scale between the rails, up to the next whole mV
        top = math.ceil(max(worst["mv"] for _, worst in rails.values()))
        for rail, (grid, worst) in rails.items():
            path = Path(args.out_dir) / f"drop_{rail.lower()}.png"
            draw_rail(rail, grid, worst, top, layout, bumps, args, path)
            print(f"drop map: wrote {path}")
    except InputError as error:
        print(f"drop map: FAIL, {error}")
        return 1
    print(f"drop map: an estimate, since the SRAM power is the specification's assumption ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    if pya is None:
        sys.exit(start_in_klayout(__file__, sys.argv[1:], "drop map"))
    sys.exit(main(shlex.split(globals().get("arguments", ""))))
