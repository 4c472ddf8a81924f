#!/usr/bin/env python3
"""Compares the port slacks of the flat block with those of its Liberty view.

usage: compare_views_timing.py CORNER FLAT.TXT VIEW.TXT VIEW.LIB

Each table, written by flow/check_views_timing.tcl, holds for every port its
worst setup and hold slack in ps, or "none" where no path starts or ends at
it. The view may be no more than OPTIMISTIC_PS more optimistic than the flat
block on any port, and no more than PESSIMISTIC_PS more pessimistic, and the
two must agree on which ports have paths. In run record r10 the derated
views came within 0.6 ps of the flat block on every port, so 1 ps leaves
room for the tables' interpolation alone.

The flat table also gives, on lines "clock:NAME latest earliest", the
insertion of clk and hclk without derates; the view's clock-tree arcs of
that clock (the positive-unate max_clock_tree_path and min_clock_tree_path,
rising, at a sharp clock edge) must give them within CLOCK_PS.
"""

import os
import sys

OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 5.0
CLOCK_PS = 1.0

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402  the Liberty parser


def clock_tree_arcs(lib_path, design):
    """{(clock, max|min): delay at the first index} of the view's
    positive-unate clock-tree arcs, rising"""
    root = check_views.liberty_groups(check_views.read(lib_path))
    library = [group for group in root[3] if group[0] == "library"]
    if len(library) != 1:
        print(f"FAIL {lib_path} holds {len(library)} libraries")
        sys.exit(1)
    templates = {group[1]: group[2] for group in library[0][3] if group[0] == "lu_table_template"}
    cells = [group for group in library[0][3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        print(f"FAIL {lib_path} has no cell {design}")
        sys.exit(1)
    arcs = {}
    for pin in cells[0][3]:
        if pin[0] != "pin":
            continue
        for timing in pin[3]:
            kind = timing[2].get("timing_type", "")
            if kind not in ("max_clock_tree_path", "min_clock_tree_path") \
                    or timing[2].get("timing_sense") != "positive_unate":
                continue
            rise = [table for table in timing[3] if table[0] == "cell_rise"]
            if len(rise) != 1 or rise[0][1] not in templates:
                print(f"FAIL {lib_path}: the {kind} arc of {pin[1]} has no rising table with a known template")
                sys.exit(1)
            index = templates[rise[0][1]].get("index_1", "").strip('"() ').split(",")
            values = rise[0][2].get("values", "").replace('"', "").strip("() ").split(",")
            if not index or float(index[0]) != 0.0 or not values or values == [""]:
                print(f"FAIL {lib_path}: the {kind} arc of {pin[1]} does not start at a sharp edge")
                sys.exit(1)
            arcs[(pin[1], kind[:3])] = float(values[0])
    return arcs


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
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    corner, flat_path, view_path, lib_path = sys.argv[1:]
    flat = read(flat_path)
    view = read(view_path)
    failures = []
    clocks = {port: flat.pop(port) for port in list(flat) if port.startswith("clock:")}
    if sorted(clocks) != ["clock:clk", "clock:hclk"]:
        failures.append(f"the flat table gives the insertion of {sorted(clocks)}, not of clk and hclk")
    arcs = clock_tree_arcs(lib_path, "musanze_enc")
    for key, (latest, earliest) in sorted(clocks.items()):
        clock = key.split(":", 1)[1]
        for side, flat_value in (("max", latest), ("min", earliest)):
            if (clock, side) not in arcs:
                failures.append(f"the view has no positive-unate {side}_clock_tree_path arc on {clock}")
                continue
            difference = arcs[(clock, side)] - float(flat_value)
            print(f"views_timing {corner}: {clock} {side} insertion flat {flat_value} ps, view {arcs[(clock, side)]} ps")
            if abs(difference) > CLOCK_PS:
                failures.append(f"the view's {side} insertion of {clock} is {difference:+.2f} ps off the flat block's")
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
