#!/usr/bin/env python3
"""Write a copy of a netlist in which one scan flop is bypassed."""

import argparse
import re
import sys


def chain_members(path, chain):
    members = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+) (\d+) (\S+)$", line.strip())
            if match and int(match.group(1)) == chain:
                members[int(match.group(2))] = match.group(3).replace("\\[", "[").replace("\\]", "]")
    return members


def find_instance(statements, name):
    for index, statement in enumerate(statements):
        head = re.match(r"^\s*\S+\s+\\?(\S+)\s*\(", statement)
        if head and head.group(1) == name:
            return index
    sys.exit(f"bypass_flop: no instance {name} in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("chains", help="chain list")
    parser.add_argument("target", help="netlist to write")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100, help="flop that takes the scan input of the flop before it")
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if args.position < 1 or args.position not in members:
        sys.exit(f"bypass_flop: chain {args.chain} has no position {args.position}")
    with open(args.netlist) as handle:
        statements = handle.read().split(";")

    # Take the SI net of the flop before and give it to the chosen flop
    before = statements[find_instance(statements, members[args.position - 1])]
    source = re.search(r"\.SI\((\\\S+\s|[^()]*?)\)", before)
    if not source:
        sys.exit(f"bypass_flop: {members[args.position - 1]} has no SI connection")
    index = find_instance(statements, members[args.position])
    statements[index], count = re.subn(r"\.SI\((\\\S+\s|[^()]*?)\)", lambda match: f".SI({source.group(1)})",
                                       statements[index])
    if count != 1:
        sys.exit(f"bypass_flop: {members[args.position]} has {count} SI connections")

    with open(args.target, "w") as handle:
        handle.write(";".join(statements))
    print(f"bypass_flop: chain {args.chain} position {args.position} ({members[args.position]}) now takes "
          f"the scan input of position {args.position - 1}, in {args.target}")


if __name__ == "__main__":
    main()
