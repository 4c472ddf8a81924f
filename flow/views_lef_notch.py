#!/usr/bin/env python3
"""Clears the notch of an L-shaped block in its LEF abstract.

usage: views_lef_notch.py FINAL.DEF RAW.LEF OUT.LEF

The abstract is written with the die taken as its bounding box, and its
interior closed by whole-layer obstructions, which then cover the notch as
well. The notch belongs to the chip: every obstruction rectangle is cut to
the part of it outside the notch (up to two rectangles). A pin shape in the
notch stops the script, since the block has none there. The notch comes
from the DEF's die outline; anything that can't be parsed stops the script.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402  the DEF reader and the notch


def cut(rect, notch):
    """rect less notch, as a list of rectangles; both (x0, y0, x1, y1)"""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [rect]
    pieces = []
    if y0 < ny0:
        pieces.append((x0, y0, x1, ny0))
    if y1 > ny1:
        pieces.append((x0, ny1, x1, y1))
    low, high = max(y0, ny0), min(y1, ny1)
    if x0 < nx0:
        pieces.append((x0, low, nx0, high))
    if x1 > nx1:
        pieces.append((nx1, low, x1, high))
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, raw_path, out_path = sys.argv[1:]
    points, _ = check_views.die_and_ports(check_views.read(def_path))
    _, notch = check_views.notch_of(points)
    if notch is None:
        sys.exit("views_lef_notch: the die is a box, with no notch to clear")
    lines = check_views.read(raw_path).split("\n")
    out = []
    section = None
    cut_count = 0
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "PIN"
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["END"] and section == "OBS":
            section = None
        if words[:1] == ["RECT"]:
            match = re.match(r"^(\s*RECT\s+(?:MASK \d+\s+)?)(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)\s*;\s*$", line)
            if not match:
                sys.exit(f"views_lef_notch: unparsed line: {line.strip()}")
            rect = tuple(float(value) for value in match.groups()[1:])
            pieces = cut(rect, notch)
            if pieces != [rect]:
                if section != "OBS":
                    sys.exit(f"views_lef_notch: a {section} shape lies in the notch: {line.strip()}")
                cut_count += 1
                dropped += not pieces
                out += [match.group(1) + " ".join(number(v) for v in piece) + " ;" for piece in pieces]
                continue
        elif words[:1] == ["POLYGON"]:
            sys.exit(f"views_lef_notch: a polygon, which this script does not cut: {line.strip()}")
        out.append(line)
    if cut_count == 0:
        sys.exit("views_lef_notch: no obstruction reached the notch, so the abstract was not written as expected")
    with open(out_path, "w") as file:
        file.write("\n".join(out))
    print(f"views_lef_notch: {cut_count} obstructions cut at the notch {notch}, {dropped} of them wholly in it")


if __name__ == "__main__":
    main()
