#!/usr/bin/env python3
"""README of the hand-off views"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# Import the sibling modules without leaving bytecode in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_facts import FactsError, read_facts  # noqa: E402
from sdc_view import commands  # noqa: E402

CORNERS = ("ss", "tt", "ff")


class ReadmeError(Exception):
    pass


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def abstract_figures(path):
    text = Path(path).read_text()
    pins = collections.Counter()
    supplies = collections.Counter()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if "USE POWER" in body or "USE GROUND" in body:
            supplies[name] += body.count("PORT")
        else:
            pins[" and ".join(sorted(layers))] += 1
    if not pins or not supplies:
        raise ReadmeError(f"{path} has no signal or supply pins")
    return pins, supplies


def liberty_figures(path):
    text = Path(path).read_text()
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{key} : ([\d.]+);", text)
        if match is None:
            raise ReadmeError(f"{path} gives no {key}")
        figures[key] = float(match.group(1))
    kinds = collections.Counter(re.findall(r"timing_type : (\w+);", text))
    figures["pins"] = len(re.findall(r'^\s+pin\("', text, re.M))
    figures["arcs"] = sum(kinds.values())
    figures["delay"] = kinds["rising_edge"] + kinds["falling_edge"] + kinds["combinational"]
    figures["checks"] = sum(count for kind, count in kinds.items() if kind.startswith(("setup", "hold", "recovery", "removal")))
    figures["other"] = figures["arcs"] - figures["delay"] - figures["checks"]
    return figures


def port_group(name):
    stem = name.split("[")[0]
    parts = stem.split("_")
    if parts[0] in ("s", "m") and len(parts) > 2:
        return "_".join(parts[:2]) + "_*"
    if parts[0] in ("commit", "scan"):
        return parts[0] + "_*"
    return stem


def sdc_figures(path):
    """Return the clocks, setup uncertainties, port delay rows, reference pins, minimum delays and bounds of an SDC."""
    clocks, uncertainty, references = {}, {}, {}
    delays = collections.defaultdict(dict)
    minimums, bounds = set(), []
    for _, command in commands(Path(path).read_text()):
        words = command.split()
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            uncertainty[words[-1]] = float(words[words.index("-setup") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", command)
            references[clock] = reference.group(1) if reference else "the clock port"
            if "-max" not in words:
                minimums.add(float(words[1]))
                continue
            direction = "input" if words[0] == "set_input_delay" else "output"
            for port in re.findall(r"\[get_ports \{([^}]+)\}\]\s*$", command)[0].split():
                delays[(port_group(port), clock)].setdefault(direction, set()).add(float(words[1]))
        elif words[0] == "set_max_delay":
            ports = " and ".join(f"``{port}``" for port in sorted(re.findall(r"get_ports \{(\S+)\}", command)))
            bounds.append(f"{ports} at most {float(words[-1]):g} ps")
    rows = []
    for (group, clock), sides in sorted(delays.items(), key=lambda item: (item[0][1], item[0][0])):
        if any(len(values) != 1 for values in sides.values()):
            raise ReadmeError(f"{path}: the ports {group} have several delays on {clock}")
        values = {direction: next(iter(found)) for direction, found in sides.items()}
        left = {clocks[clock] - value - uncertainty.get(clock, 0.0) for value in values.values()}
        rows.append([f"``{group}``", f"``{clock}``", f"{values['input']:g}" if "input" in values else "none",
                     f"{values['output']:g}" if "output" in values else "none",
                     ", ".join(f"{value:g}" for value in sorted(left))])
    if not clocks or not rows:
        raise ReadmeError(f"{path} has no clock or no port delay")

    # One row where every port of the mode has the same budget
    budgets = {value for row in rows for value in row[2:4]} - {"none"}
    if len({row[1] for row in rows}) == 1 and len(budgets) == 1:
        budget = budgets.pop()
        rows = [["every port with a delay", rows[0][1], budget, budget, rows[0][4]]]
    return clocks, uncertainty, rows, references, minimums, bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="the views folder")
    parser.add_argument("facts", help="layout_facts.tsv of the final layout")
    parser.add_argument("design")
    arguments = parser.parse_args()
    views, design = Path(arguments.views), arguments.design

    try:
        facts = read_facts(arguments.facts)
        die_x0, die_y0, die_x1, die_y1 = facts.die
        keepout = facts.keepout
        pins, supplies = abstract_figures(views / f"{design}.lef")
        liberty = {corner: liberty_figures(views / f"{design}_{corner}.lib") for corner in CORNERS}
        modes = {mode: sdc_figures(views / f"{design}_{mode}.sdc") for mode in ("func", "shift")}
        nets = sum(1 for line in open(views / f"{design}.spef") if line.startswith("*D_NET"))
        bumps = read_csv(views / "bump_map.csv")
        straps = read_csv(views / "strap_plan.csv")
        chains = read_csv(views / "scan_chains.csv")
        drop = [line[len("ir report: "):] for line in (views / "ir_drop.txt").read_text().splitlines()
                if line.startswith("ir report: V")]
    except (ReadmeError, FactsError, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"readme: FAIL {error}")
        return 1
    if len(drop) != 4:
        print("readme: FAIL the drop report lacks the per-rail lines")
        return 1

    cells = facts.instances - facts.physical_instances
    lengths = [int(chain["length"]) for chain in chains]
    out = ["Wolin-FAU hand-off views", "========================", "",
           "Generated by scripts/views/readme.py from the views in this folder. Every view is built by",
           "``make views`` from the committed sources and the final layout, after the post-route ECO.", "",
           f"``{design}`` is one slice of the folding accumulator, a flat ASAP7 block of "
           f"{die_x1 - die_x0:g} x {die_y1 - die_y0:g} um with",
           f"{cells - len(facts.macros):,} standard cells and {len(facts.macros)} SRAM macros. "
           "The accelerator places 16 copies of it, and every",
           f"copy uses the same views. Its core clock ``clk`` runs at {modes['func'][0]['clk']:g} ps and ``lite_clk`` "
           "at half that rate.", "",
           "Files", "-----", ""]
    out += table(["file", "contents"], [
        [f"``{design}.gds``", "the routed layout, top cell ``" + design + "``"],
        [f"``{design}.lef``", f"the abstract: outline, {sum(pins.values())} signal pins, VDD and VSS on M9 at the bump "
                              "feed points, obstructions on M1 to M9 outside the keep-out"],
        [f"``{design}_ss.lib``, ``_tt.lib``, ``_ff.lib``", "timing views at SS, TT and FF"],
        [f"``{design}.v``", f"the final netlist, {cells:,} instances, without fill, tap and decap cells"],
        [f"``{design}_physical.v``", f"the final netlist with its {facts.physical_instances:,} fill, tap and decap cells, "
                                     f"{facts.instances:,} instances"],
        [f"``{design}.spef``", f"extracted parasitics of {nets:,} nets, for every corner"],
        [f"``{design}_func.sdc``, ``{design}_shift.sdc``", "the constraints of the functional and the scan shift mode"],
        ["``bump_map.csv``", f"{len({bump['site'] for bump in bumps})} bump sites with their rail, centre and feed point"],
        ["``strap_plan.csv``", "width, pitch and first strap of each rail on each grid layer"],
        ["``scan_chains.csv``, ``scan_order.csv``", f"{len(chains)} scan chains with their ports and length, "
                                                    "and the order of every chain"],
        ["``ir_drop.txt``", "the static drop per rail at 1.25 times the peak workload's power"],
    ])
    out += ["Each text view names its generator in its first line. The CSV files begin with one ``#``",
            "line, which you skip when you read them.", "",
            "Abstract", "--------", "",
            f"The abstract is a ``CLASS BLOCK`` macro of the outline's size. Signal pins lie on the west, east and "
            "south edges:", ""]
    out += table(["layers", "signal pins"], [[layer, str(count)] for layer, count in sorted(pins.items())])
    out += [f"VDD has {supplies['VDD']} and VSS {supplies['VSS']} pin shapes, each the 1.8 um wide M9 strap of its rail "
            "inside a 16 um bump footprint. Connect each bump to those straps alone, since no other shape feeds the grid.",
            "", "Every metal layer from M1 to M9 is obstructed over the outline less the process monitor's keep-out, "
            f"({keepout[0]:g}, {keepout[1]:g}) to ({keepout[2]:g}, {keepout[3]:g}) um. The block holds no metal there, "
            "so you place the monitor in that corner and route to it from outside. M8 and M9 carry the block's power "
            "mesh, so you route no signal over the block.", "",
            "Timing views", "------------", "",
            "Each timing view was written in a session with only its own corner's libraries loaded, from the "
            "extracted parasitics and the functional constraints. The ports' driving cells were taken out of a copy of "
            "those constraints, so that no arc counts a driver of the block's own choosing.", ""]
    out += table(["view", "voltage", "temperature", "pins", "delay arcs", "setup and hold arcs", "other arcs"],
                 [[f"``{design}_{corner}``", f"{figures['nom_voltage']:g} V", f"{figures['nom_temperature']:g} C",
                   str(figures["pins"]), str(figures["delay"]), str(figures["checks"]), str(figures["other"])]
                  for corner, figures in liberty.items()])
    out += ["The other arcs are the clock tree delays, pulse widths and minimum periods of ``clk`` and ``lite_clk``.",
            "The arcs count from the block's clock pins through its own clock tree, so propagate the clocks that reach",
            "them (``set_propagated_clock``); with ideal clocks the tree delay is left out.", "",
            "The arcs include the functional mode's derates, 5% on cells and nets and 10% on the SRAMs, so do not",
            "derate the block again. Note that ``test_mode`` and ``scan_en`` are held at 0, so the scan ports have no",
            "arcs. Time the shift mode flat, from the netlist, the parasitics and the shift constraints.", "",
            "The SRAM macros have typical-only views, which serve every corner. Every arc whose path runs through "
            "an SRAM, and the minimum period where an SRAM path sets it, is therefore an estimate, at SS and FF most "
            "of all.", "",
            "Parasitics", "----------", "",
            "The platform's extraction rules hold one process corner, so a single SPEF serves SS, TT and FF. Read it "
            "after linking the netlist. Nets without wires (unused macro outputs and tie cells that drive nothing) are "
            "not in it.", "",
            "Constraints", "-----------", ""]
    func_clocks, func_uncertainty, func_rows, func_references, func_minimums, func_bounds = modes["func"]
    shift_clocks, _, shift_rows, shift_references, shift_minimums, _ = modes["shift"]
    minimums = ", ".join(f"{value:g}" for value in sorted(func_minimums | shift_minimums))
    out += ["Both files hold plain SDC: every value is a number, and they use no variable, procedure or "
            "script of this project. Read them with the final netlist and the parasitics. They propagate the "
            "clocks, since the block's clock trees are built.", "",
            "The port delays are the specification's port budgets (Timing section), written out as numbers. Each "
            "external delay counts from the mean clock arrival at the block's registers. The file gives that origin "
            "as ``-reference_pin`` on the register clock pin whose arrival lies nearest the mean at SS, TT and FF "
            f"({', '.join(f'``{pin}`` for ``{clock}``' for clock, pin in sorted({**func_references, **shift_references}.items()))}). "
            "The time left in the block is the period less the external delay and the setup uncertainty. "
            f"Minimum delays are {minimums} ps, so an input must not change before the clock reaches the block's "
            "registers.", ""]
    out += table(["ports", "clock", "input delay (ps)", "output delay (ps)", "left in the block (ps)"],
                 func_rows + shift_rows)
    periods = ", ".join(f"``{clock}`` {period:g} ps" for clock, period in {**func_clocks, **shift_clocks}.items())
    out += [f"The periods are {periods}, with a setup uncertainty of "
            f"{next(iter(func_uncertainty.values())):g} ps. The resets are asynchronous: their wires are bounded "
            f"({'; '.join(func_bounds)} from the port) and have no hold check. In the shift mode ``lite_clk`` is "
            "parked and timed as a plain input.", "",
            "Power and scan", "--------------", ""]
    sites = {bump["site"]: bump["rail"] for bump in bumps}
    rails = collections.Counter(sites.values())
    out += [f"The grid is fed from {len(bumps)} feed points at {len(sites)} bump sites, {rails['VDD']} VDD and "
            f"{rails['VSS']} VSS, on a 50 um checkerboard from VDD at (25, 25) um. "
            "``strap_plan.csv`` gives each rail's offset as the centre of its first strap, from the outline's origin "
            "or, for the straps over the SRAMs, from each macro's lower-left corner.", "",
            "The drop report comes from the sign-off command's last static analysis at the workload's power, scaled "
            "by 1.25. Its figures are estimates, because the SRAM power is the specification's assumption:", ""]
    out += [f"- {line}" for line in drop] + [""]
    out += [f"The {len(chains)} scan chains hold {min(lengths):,} to {max(lengths):,} flip-flops each. Chain *n* runs "
            "from ``scan_in[n]`` to ``scan_out[n]``. Every scan flip-flop passes on the inverse of what it holds, "
            "so a chain's output is its input inverted once for each flip-flop (``output_inverted``).", "",
            "Known limitations", "-----------------", "",
            "- The SRAM macros appear in the GDS as empty cells, because the platform has no layout for them. Merge "
            "the real memories' layouts at the chip.",
            "- The timing views carry no power, and the netlists no supply connections.",
            "- The technology has no antenna rules, so the abstract carries no antenna figures.",
            "- The parasitics come from the router's extraction with the platform's rules. Sign-off extracts the same "
            "layout again with its own tool, so its slacks differ from a flat timing of these views by several ps.", ""]
    (views / "README.rst").write_text("\n".join(out))
    print(f"readme: wrote {views / 'README.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
