#!/usr/bin/env python3
"""The flow's constraints are no looser than any mode's, at every endpoint.

The flow repairs timing under its own SDC only. It covers a mode when every
endpoint that the mode times is timed by the flow too, at no more setup or
hold slack than the mode gives it: then a path that misses in the mode misses
in the flow, where the flow sees and repairs it.

Usage: flow_covers_modes.py FLOW_FILE MODE_FILE...

Each file is written by flow/checks/endpoint_slack.tcl on the same database:
lines of 'max|min SLACK_PS PIN'. Exits 1 when a mode times an endpoint that
the flow does not, or gives one less slack than the flow does (beyond 0.01
ps of rounding), and 2 on a file that cannot be read or parsed.
"""

import os
import sys

TOLERANCE_PS = 0.01
SHOWN = 10


def read(path):
    worst = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"flow_covers_modes: cannot read {path}: {error}")
        sys.exit(2)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("max", "min"):
            print(f"flow_covers_modes: {path}:{number}: unparsed line '{line}'")
            sys.exit(2)
        try:
            slack = float(fields[1])
        except ValueError:
            print(f"flow_covers_modes: {path}:{number}: slack '{fields[1]}' is no number")
            sys.exit(2)
        key = (fields[0], fields[2])
        worst[key] = min(slack, worst.get(key, slack))
    for side in ("max", "min"):
        if not any(key[0] == side for key in worst):
            print(f"flow_covers_modes: {path} has no {side} endpoints")
            sys.exit(2)
    return worst


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    flow_path = sys.argv[1]
    flow = read(flow_path)
    failed = False
    for mode_path in sys.argv[2:]:
        mode = read(mode_path)
        untimed = sorted(key for key in mode if key not in flow)
        looser = sorted(
            ((flow[key] - slack, key, slack) for key, slack in mode.items()
             if key in flow and flow[key] > slack + TOLERANCE_PS),
            reverse=True)
        name = os.path.basename(mode_path)
        checks = {side: sum(1 for key in mode if key[0] == side) for side in ("max", "min")}
        if untimed:
            failed = True
            print(f"flow_covers_modes: {name}: {len(untimed)} endpoints timed in the mode are not timed by the flow")
            for side, pin in untimed[:SHOWN]:
                print(f"  {side} {pin}: {mode[(side, pin)]:.2f} ps in the mode")
        if looser:
            failed = True
            print(f"flow_covers_modes: {name}: {len(looser)} endpoints have less slack in the mode than in the flow")
            for excess, (side, pin), slack in looser[:SHOWN]:
                print(f"  {side} {pin}: {slack:.2f} ps in the mode, {flow[(side, pin)]:.2f} ps in the flow "
                      f"({excess:.2f} ps looser)")
        if not untimed and not looser:
            print(f"flow_covers_modes: {name}: the flow times all {checks['max']} setup and {checks['min']} hold "
                  f"endpoints of the mode at no more slack")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
