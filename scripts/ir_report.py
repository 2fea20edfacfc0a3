#!/usr/bin/env python3
"""Static drop per rail at 1.25 times the workload's power"""

import argparse
import csv
import sys
from pathlib import Path


def worst_point(path, rail, supply_v):
    # Find the node farthest from its rail's ideal voltage
    worst = None
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            volts = float(row["Voltage"])
            drop = supply_v - volts if rail == "VDD" else volts
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise ValueError(f"{path}: no nodes")
    return worst, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="the sign-off command's ir folder")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power corner in V")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit-mv", type=float, default=19.0, help="drop allowed per rail at that power")
    arguments = parser.parse_args()

    failed = False
    for rail in ("VDD", "VSS"):
        path = Path(arguments.ir_dir) / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"ir report: FAIL, {path} is missing")
            failed = True
            continue
        try:
            (drop, row), rows = worst_point(path, rail, arguments.supply)
        except (ValueError, KeyError) as error:
            print(f"ir report: FAIL, {error}")
            failed = True
            continue

        # Scale the drop, which is linear in the current
        scaled_mv = drop * 1000.0 * arguments.scale
        state = "pass" if scaled_mv <= arguments.limit_mv else "FAIL"
        failed |= state == "FAIL"
        print(f"ir report: {rail} {rows} nodes, worst {drop * 1000.0:.2f} mV at the workload's power, "
              f"{scaled_mv:.2f} mV ({100.0 * scaled_mv / 1000.0 / arguments.supply:.2f}%) at {arguments.scale} times, "
              f"limit {arguments.limit_mv:.1f} mV: {state}")
        print(f"ir report: {rail} worst at ({float(row['X location']):.2f}, {float(row['Y location']):.2f}) um "
              f"on {row['Layer']}, {row['Instance']}/{row['Terminal']}")
    print("ir report: an estimate, since the SRAM power is the specification's assumption")
    print("ir report: FAIL" if failed else "ir report: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
