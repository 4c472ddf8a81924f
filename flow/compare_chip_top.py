#!/usr/bin/env python3
"""Compares the test chip top timed by the block's view with the same top
timed by the block's own netlist and parasitics.

usage: compare_chip_top.py CORNER FLAT.TXT VIEW.TXT

Each table, written by flow/chip_top_timing.tcl, holds for every flip-flop
of the top the worst setup and hold slack in ps of the paths that it
launches into the block or captures from it, or "none" where it has no such
path. The two must name the same flip-flops and agree on which have paths;
the view may be no more than OPTIMISTIC_PS more optimistic than the flat
timing on any of them, and no more than PESSIMISTIC_PS more pessimistic.
The bars are those of the views' own comparison in a wrapper (make
check_views_timing). The top must also meet setup and hold by the view:
a top that cannot close round the block shows nothing about the views.

Prints FIGURE lines and "chip_top CORNER: ok", or lines starting with FAIL
and exits 1. A table that is missing, empty or has an unparsed line fails.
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
        name, setup, hold = words
        for value in (setup, hold):
            if value != "none":
                try:
                    float(value)
                except ValueError:
                    print(f"FAIL unparsed slack in {path}: {line}")
                    sys.exit(1)
        table[name] = (setup, hold)
    if not table:
        print(f"FAIL {path} holds no flip-flop")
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
        failures.append(f"the tables name different flip-flops: {sorted(set(flat) ^ set(view))[:5]}")
    compared = 0
    worst = {"optimistic": (0.0, None), "pessimistic": (0.0, None)}
    least = {"setup": None, "hold": None}
    for name in sorted(set(flat) & set(view)):
        for index, check in enumerate(("setup", "hold")):
            a, b = flat[name][index], view[name][index]
            if (a == "none") != (b == "none"):
                failures.append(f"{check} at {name}: flat {a}, view {b}")
                continue
            if a == "none":
                continue
            compared += 1
            if least[check] is None or float(b) < least[check][0]:
                least[check] = (float(b), name)
            difference = float(b) - float(a)
            side = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, f"{check} at {name}: flat {a} ps, view {b} ps")
            if difference > OPTIMISTIC_PS:
                failures.append(f"{check} at {name}: the view is {difference:.2f} ps optimistic (flat {a}, view {b})")
            elif -difference > PESSIMISTIC_PS:
                failures.append(f"{check} at {name}: the view is {-difference:.2f} ps pessimistic (flat {a}, view {b})")
    if compared == 0:
        failures.append("no slack was compared")
    for check in ("setup", "hold"):
        if least[check] is None:
            failures.append(f"no {check} slack by the view")
            continue
        value, name = least[check]
        print(f"FIGURE chip_top_{corner}_{check}_ps {value:.2f}")
        if value < 0:
            failures.append(f"the top misses {check} by the view: {value:.2f} ps at {name}")
    print(f"FIGURE chip_top_{corner}_slacks_compared {compared}")
    print(f"FIGURE chip_top_{corner}_most_optimistic_ps {worst['optimistic'][0]:.2f}")
    print(f"FIGURE chip_top_{corner}_most_pessimistic_ps {-worst['pessimistic'][0]:.2f}")
    for side in ("optimistic", "pessimistic"):
        if worst[side][1]:
            print(f"chip_top {corner}: most {side}: {worst[side][1]}")
    for failure in failures[:10]:
        print(f"FAIL {failure}")
    if failures:
        print(f"chip_top {corner}: {len(failures)} failures")
        sys.exit(1)
    print(f"chip_top {corner}: ok")


if __name__ == "__main__":
    main()
