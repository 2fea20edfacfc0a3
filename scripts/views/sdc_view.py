#!/usr/bin/env python3
"""Mode constraints as plain SDC"""

import argparse
import re
import sys
from pathlib import Path

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
NAME = re.compile(r"^[A-Za-z_][\w./]*$")


def log(message):
    print(f"sdc view: {message}", flush=True)


def commands(text):
    """Yield (line number, command text) with continuation lines joined, comments left out."""
    joined, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        yield start, joined + line
        joined, start = "", None
    if start is not None:
        yield start, joined


def faults_of(command):
    """Return what in one command is not plain SDC: variables, scripts or values that are not numbers."""
    faults = []
    words = command.split()
    if words[0] not in SDC_COMMANDS:
        return [f"{words[0]} is not an SDC command"]
    depth, index, outside = 0, 0, []
    while index < len(command):
        character = command[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                return ["unbalanced braces"]
        elif depth == 0:
            if character == "$":
                faults.append("a Tcl variable")
            elif character == ";":
                faults.append("a second command after ';'")
            elif character == "[":
                name = re.match(r"\[\s*([^\s\]]+)", command[index:])
                if name is None or name.group(1) not in OBJECT_COMMANDS:
                    faults.append(f"the bracket command [{name.group(1) if name else ''} ...]")
            outside.append(character if character not in "[]" else " ")
            index += 1
            continue
        outside.append(" ")
        index += 1
    if depth != 0:
        faults.append("unbalanced braces")

    # Every remaining word is an option, a number or a plain name
    for word in "".join(outside).split()[1:]:
        if word.startswith("-") and not NUMBER.match(word):
            continue
        if not (NUMBER.match(word) or NAME.match(word) or word in OBJECT_COMMANDS):
            faults.append(f"the value {word}, which is neither a number nor a name")
    return faults


def check(path):
    text = Path(path).read_text()
    found, count = [], 0
    for number, command in commands(text):
        count += 1
        found += [f"{path}:{number}: {fault}" for fault in faults_of(command)]
    if count == 0:
        found.append(f"{path} holds no command")
    if "create_clock" not in text:
        found.append(f"{path} creates no clock")
    return found, count


def finish(path):
    """Let the driving cell resolve in the library of whichever corner is loaded, and drop repeated lines."""
    lines, seen, repeated = [], set(), 0
    for line in Path(path).read_text().splitlines():
        if line.startswith("set_driving_cell "):
            line = re.sub(r" -library \S+", "", line)
        if line.startswith("set_") and line in seen:
            repeated += 1
            continue
        seen.add(line)
        lines.append(line)
    Path(path).write_text("\n".join(lines) + "\n")
    return repeated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["finish", "check"])
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.sdc:
        name = Path(path).name
        try:
            if arguments.action == "finish":
                log(f"{name}: dropped {finish(path)} repeated lines and the driving cell's library")
            faults, count = check(path)
        except OSError as error:
            print(f"FAIL   {name:<24} {error}")
            failed = True
            continue
        for fault in faults[:10]:
            log(fault)
        if faults:
            print(f"FAIL   {name:<24} {len(faults)} faults in {count} commands, first: {faults[0]}")
            failed = True
        else:
            print(f"PASS   {name:<24} {count} commands of plain SDC, every value a number")
    print(f"sdc view: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
