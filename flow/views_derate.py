#!/usr/bin/env python3
"""Puts the block's on-chip-variation derates into the clock-to-output arcs
of a Liberty timing view.

usage: views_derate.py SDC RAW.LIB OUT.LIB

The timing-model writer builds the setup and hold arcs of the inputs with the
constraints' derates, but leaves them out of the clock-to-output arcs
(rising_edge and falling_edge), which then come out about 5% short at the
late end and 5% long at the early end: optimistic for both setup and hold at
the chip (run record r10). This scales the delay tables (cell_rise,
cell_fall) of those arcs by the late derate, and those of their early groups
(the ones with an sdf_cond, where the writer puts early times) by the early
derate. Transitions are not derated, as in the timer.

The derates are read from SDC: its set_timing_derate lines for cell and net
delays must give one late and one early factor, the same for cells and nets,
or the script stops. Anything it cannot parse stops it too.
"""

import re
import sys


def derates(sdc_path):
    with open(sdc_path) as file:
        text = file.read()
    found = {}
    for side, kind, value in re.findall(
            r"^set_timing_derate -(early|late) -(cell_delay|net_delay) ([\d.]+)\s*$", text, re.M):
        found.setdefault(side, set()).add(float(value))
    if set(found) != {"early", "late"} or any(len(values) != 1 for values in found.values()):
        sys.exit(f"views_derate: {sdc_path} does not give one early and one late derate for cells and nets: {found}")
    return found["late"].pop(), found["early"].pop()


def scale_values(block, factor):
    """scale every number inside the values(...) of a delay table"""
    def scale(match):
        return f"{float(match.group(0)) * factor:.3f}".rstrip("0").rstrip(".")
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", scale, block)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sdc_path, raw_path, out_path = sys.argv[1:]
    late, early = derates(sdc_path)
    with open(raw_path) as file:
        text = file.read()

    counts = {"late": 0, "early": 0}

    def timing_group(match):
        group = match.group(0)
        kind = re.search(r"^\s*timing_type\s*:\s*(\w+)\s*;", group, re.M)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
            return group
        side = "early" if re.search(r"^\s*sdf_cond\s*:", group, re.M) else "late"
        factor = early if side == "early" else late
        tables = re.compile(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S)
        found = len(tables.findall(group))
        if found == 0:
            sys.exit(f"views_derate: a {kind.group(1)} arc without a delay table:\n{group[:300]}")
        counts[side] += found
        return tables.sub(lambda table: table.group(1) + scale_values(table.group(2), factor) + table.group(3), group)

    # the writer's timing groups hold only table groups, one level deep
    text, groups = re.subn(r"^(\s*)timing\(\) \{\n(?:.*\n)*?\1\}\n", timing_group, text, flags=re.M)
    if groups == 0 or counts["late"] == 0 or counts["early"] == 0:
        sys.exit(f"views_derate: no clock-to-output tables found in {raw_path} ({groups} timing groups)")
    lines = text.split("\n", 1)
    note = (f"/* Clock-to-output delay tables scaled by flow/views_derate.py: late x{late}, early x{early}, "
            f"the derates of the block's constraints. */")
    with open(out_path, "w") as file:
        file.write(lines[0] + "\n" + note + "\n" + lines[1])
    print(f"views_derate: {counts['late']} late and {counts['early']} early clock-to-output tables scaled "
          f"by {late} and {early} into {out_path}")


if __name__ == "__main__":
    main()
