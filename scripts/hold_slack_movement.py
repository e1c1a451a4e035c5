#!/usr/bin/env python3
"""Hold slack movement from a stage to the extracted route, from two hold_slack_dump.tcl reports."""
import sys


def read(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path} line {number}: cannot read '{line.rstrip()}'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path} has no endpoints")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_slack_movement.py STAGE_REPORT ROUTE_REPORT LIMIT_PS")
    stage = read(sys.argv[1])
    route = read(sys.argv[2])
    limit = float(sys.argv[3])
    moves = sorted(route[name] - slack for name, slack in stage.items() if slack < limit and name in route)
    if not moves:
        sys.exit(f"no endpoint under {limit} ps at the stage is in the route's report")
    count = len(moves)
    print(f"{count} endpoints under {limit:g} ps at the stage: median {moves[count // 2]:+.1f} ps, "
          f"1% worst {moves[count // 100]:+.1f} ps, worst {moves[0]:+.1f} ps")


main()
