#!/usr/bin/env python3
"""Compares the port slacks of the flat block with those of its Liberty view.

usage: compare_views_timing.py CORNER FLAT.TXT VIEW.TXT

Each table, written by flow/check_views_timing.tcl, holds for every port its
worst setup and hold slack in ps, or "none" where no path starts or ends at
it. The view may be no more than OPTIMISTIC_PS more optimistic than the flat
block on any port, and no more than PESSIMISTIC_PS more pessimistic, and the
two must agree on which ports have paths. In run record r10 the derated
views came within 0.6 ps of the flat block on every port, so 1 ps leaves
room for the tables' interpolation alone.
"""

import sys

OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 5.0


def read(path):
    table = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    for line in lines:
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            print(f"FAIL unparsed line in {path}: {line}")
            sys.exit(1)
        port, setup, hold = words
        for value in (setup, hold):
            if value != "none":
                try:
                    float(value)
                except ValueError:
                    print(f"FAIL unparsed slack in {path}: {line}")
                    sys.exit(1)
        table[port] = (setup, hold)
    if not table:
        print(f"FAIL {path} holds no port")
        sys.exit(1)
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    corner, flat_path, view_path = sys.argv[1:]
    flat = read(flat_path)
    view = read(view_path)
    failures = []
    if set(flat) != set(view):
        failures.append(f"the tables name different ports: {sorted(set(flat) ^ set(view))[:5]}")
    compared = 0
    worst = {"optimistic": (0.0, None), "pessimistic": (0.0, None)}
    for port in sorted(set(flat) & set(view)):
        for index, check in enumerate(("setup", "hold")):
            a, b = flat[port][index], view[port][index]
            if (a == "none") != (b == "none"):
                failures.append(f"{check} at {port}: flat {a}, view {b}")
                continue
            if a == "none":
                continue
            compared += 1
            difference = float(b) - float(a)
            side = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, f"{check} at {port}: flat {a} ps, view {b} ps")
            if difference > OPTIMISTIC_PS:
                failures.append(f"{check} at {port}: the view is {difference:.2f} ps optimistic (flat {a}, view {b})")
            elif -difference > PESSIMISTIC_PS:
                failures.append(f"{check} at {port}: the view is {-difference:.2f} ps pessimistic (flat {a}, view {b})")
    if compared == 0:
        failures.append("no slack was compared")
    print(f"FIGURE views_timing_{corner}_slacks_compared {compared}")
    print(f"FIGURE views_timing_{corner}_most_optimistic_ps {worst['optimistic'][0]:.2f}")
    print(f"FIGURE views_timing_{corner}_most_pessimistic_ps {-worst['pessimistic'][0]:.2f}")
    for side in ("optimistic", "pessimistic"):
        if worst[side][1]:
            print(f"views_timing {corner}: most {side}: {worst[side][1]}")
    for failure in failures[:10]:
        print(f"FAIL {failure}")
    if failures:
        print(f"views_timing {corner}: {len(failures)} failures")
        sys.exit(1)
    print(f"views_timing {corner}: ok")


if __name__ == "__main__":
    main()
