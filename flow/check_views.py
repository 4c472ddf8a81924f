#!/usr/bin/env python3
"""Check of the hand-off views against the final layout.

usage: check_views.py DESIGN FINAL.DEF BLOCK.LEF SLOW.LIB FAST.LIB

The LEF abstract must name the design's cell, have the die's bounding box as
its size, have a pin for each port of the layout and nothing else, and keep
every shape out of the notch, which belongs to the chip. Both Liberty views
must describe that cell with the same pins and arcs, and every clock arc
(clock-to-output, clock-tree path) of the fast view must be faster than the
slow view's: a fast view written with the slow corner loaded fails here.

Prints FIGURE lines and "check_views: ok", or lines starting with FAIL and
exits 1. Anything that can't be read or parsed fails too.
"""

import re
import sys

CLOCK_ARCS = ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)


def die_and_ports(def_text):
    """die outline points and port names of a DEF, in um"""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    area = re.search(r"^DIEAREA (.*?);", def_text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", def_text, re.M | re.S)
    if not units or not area or not pins:
        print("FAIL the DEF has no UNITS, DIEAREA or PINS section")
        sys.exit(1)
    dbu = int(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    names = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins.group(2), re.M)
    if len(names) != int(pins.group(1)):
        print(f"FAIL the DEF's PINS section counts {pins.group(1)} pins, {len(names)} parsed")
        sys.exit(1)
    return points, {name.replace("\\", "") for name in names}


def notch_of(points):
    """the notch as a box (x0, y0, x1, y1): the part of the bounding box
    outside the L, from its one inner corner"""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(points) == 4:
        return box, None
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(points) != 6 or len(inner) != 1:
        print(f"FAIL the die is not a box or an L: {points}")
        sys.exit(1)
    x, y = inner[0]
    # the notch lies towards the corner of the box that the L leaves out
    corners = [(cx, cy) for cx in (box[0], box[2]) for cy in (box[1], box[3])]
    missing = [corner for corner in corners if corner not in points]
    if len(missing) != 1:
        print(f"FAIL no single corner of the box is cut away: {points}")
        sys.exit(1)
    cx, cy = missing[0]
    return box, (min(x, cx), min(y, cy), max(x, cx), max(y, cy))


def lef_macro(lef_text, design):
    """size, pins and shapes (section, layer, box) of the LEF's one macro"""
    macros = re.findall(r"^MACRO (\S+)", lef_text, re.M)
    if macros != [design]:
        fail(f"the LEF holds the macros {macros}, not {design} alone")
        return None, set(), []
    body = re.search(r"^MACRO \S+\n(.*?)^END " + re.escape(design) + r"\b", lef_text, re.M | re.S)
    if not body:
        print(f"FAIL the LEF's macro {design} has no END")
        sys.exit(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not re.search(r"^\s*CLASS BLOCK ;", body.group(1), re.M):
        fail("the LEF's macro is not CLASS BLOCK")
    pins = set()
    shapes = []
    section = None
    layer = None
    for line in body.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = words[1]
            pins.add(words[1])
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line.split("RECT", 1)[1])]
            if len(numbers) == 5:
                numbers = numbers[1:]
            if len(numbers) != 4:
                print(f"FAIL unparsed LEF line: {line.strip()}")
                sys.exit(1)
            shapes.append((section, layer, tuple(numbers)))
        elif words[0] == "POLYGON":
            print(f"FAIL the LEF has a polygon, which this check does not read: {line.strip()}")
            sys.exit(1)
    return (tuple(float(v) for v in size.groups()) if size else None), pins, shapes


def liberty_groups(text):
    """nested groups of a Liberty file as (type, name, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", "")
    tokens = re.finditer(r'"[^"]*"|[{};]|[^\s{};"]+(?:\s*\([^)]*\))?', text)
    root = ("root", "", {}, [])
    stack = [root]
    words = []
    for token in tokens:
        word = token.group(0)
        if word == "{":
            head = " ".join(words)
            match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
            if not match:
                print(f"FAIL unparsed Liberty group head: {head[:80]}")
                sys.exit(1)
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif word == "}":
            if len(stack) == 1:
                print("FAIL a Liberty group closes that was not opened")
                sys.exit(1)
            stack.pop()
            words = []
        elif word == ";":
            statement = " ".join(words)
            words = []
            match = re.match(r"(\w+)\s*:\s*(.*)$", statement, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
                continue
            match = re.match(r"(\w+)\s*\((.*)\)$", statement, re.S)
            if match:
                stack[-1][2].setdefault(match.group(1), match.group(2))
                continue
            print(f"FAIL unparsed Liberty statement: {statement[:80]}")
            sys.exit(1)
        else:
            words.append(word)
    if len(stack) != 1:
        print("FAIL a Liberty group is not closed")
        sys.exit(1)
    return root


def liberty_cell(path, design):
    """pins and clock arcs of the design's cell: {pin}, {(pin, related,
    type, sense, early): (min, max) of its delay tables}; the writer puts
    an arc's early times in a group of its own with an sdf_cond"""
    root = liberty_groups(read(path))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        print(f"FAIL {path} holds {len(libraries)} libraries, not one")
        sys.exit(1)
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [design]:
        fail(f"{path} describes the cells {[cell[1] for cell in cells]}, not {design} alone")
        return set(), {}
    pins = set()
    arcs = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "bus":
                visit(child)
            elif child[0] == "pin":
                pins.add(child[1])
                for timing in child[3]:
                    if timing[0] != "timing" or timing[2].get("timing_type") not in CLOCK_ARCS:
                        continue
                    values = []
                    for table in timing[3]:
                        if table[0] in TABLES:
                            values += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table[2].get("values", ""))]
                    if not values:
                        fail(f"{path}: the arc {timing[2].get('related_pin')} to {child[1]} has no delay table")
                        continue
                    key = (child[1], timing[2].get("related_pin", ""), timing[2]["timing_type"],
                           timing[2].get("timing_sense", ""), "sdf_cond" in timing[2])
                    if key in arcs:
                        fail(f"{path}: the arc {key} stands twice")
                    arcs[key] = (min(values), max(values))

    visit(cells[0])
    return pins, arcs


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: check_views.py DESIGN FINAL.DEF BLOCK.LEF SLOW.LIB FAST.LIB")
    design, def_path, lef_path, slow_path, fast_path = sys.argv[1:]
    points, ports = die_and_ports(read(def_path))
    box, notch = notch_of(points)
    size, lef_pins, shapes = lef_macro(read(lef_path), design)

    if size is None:
        fail("the LEF's macro has no SIZE")
    elif abs(size[0] - (box[2] - box[0])) > 0.0005 or abs(size[1] - (box[3] - box[1])) > 0.0005:
        fail(f"the LEF's size {size[0]} by {size[1]} is not the die's box {box[2] - box[0]} by {box[3] - box[1]}")
    if lef_pins != ports:
        fail(f"LEF pins and layout ports differ: {sorted(lef_pins - ports)[:5]} only in the LEF, "
             f"{sorted(ports - lef_pins)[:5]} only in the layout")
    outside = [shape for shape in shapes
               if not (box[0] <= shape[2][0] and shape[2][2] <= box[2] and box[1] <= shape[2][1] and shape[2][3] <= box[3])]
    if outside:
        fail(f"{len(outside)} LEF shapes reach outside the die's box, the first {outside[0]}")
    in_notch = [shape for shape in shapes if notch and overlaps(shape[2], notch)]
    if in_notch:
        fail(f"{len(in_notch)} LEF shapes lie in the notch {notch}, the first {in_notch[0]}")
    print(f"FIGURE views_lef_pins {len(lef_pins)}")
    print(f"FIGURE views_lef_shapes {len(shapes)}")
    print(f"FIGURE views_lef_shapes_in_notch {len(in_notch)}")

    slow_pins, slow_arcs = liberty_cell(slow_path, design)
    fast_pins, fast_arcs = liberty_cell(fast_path, design)
    signal_ports = {port for port in ports if port not in ("VDD", "VSS")}
    for path, pins in ((slow_path, slow_pins), (fast_path, fast_pins)):
        if pins != signal_ports:
            fail(f"{path}: pins and the layout's signal ports differ: {sorted(pins - signal_ports)[:5]} only in the view, "
                 f"{sorted(signal_ports - pins)[:5]} only in the layout")
    if set(slow_arcs) != set(fast_arcs):
        fail(f"the views' clock arcs differ: {len(set(slow_arcs) - set(fast_arcs))} only in the slow one, "
             f"{len(set(fast_arcs) - set(slow_arcs))} only in the fast one")
    if not slow_arcs:
        fail("the slow view has no clock arc")
    not_faster = []
    for key in sorted(set(slow_arcs) & set(fast_arcs)):
        if not (fast_arcs[key][0] < slow_arcs[key][0] and fast_arcs[key][1] < slow_arcs[key][1]):
            not_faster.append(key)
    if not_faster:
        key = not_faster[0]
        fail(f"{len(not_faster)} of {len(slow_arcs)} clock arcs are not faster in the fast view than in the slow one, "
             f"the first {key[1]} to {key[0]} ({key[2]}): fast {fast_arcs[key]} ps, slow {slow_arcs[key]} ps")
    outputs = [key for key in slow_arcs if key[2] in ("rising_edge", "falling_edge")]
    if outputs:
        print(f"FIGURE views_clock_to_output_ps_slow {min(slow_arcs[k][0] for k in outputs):.1f} "
              f"to {max(slow_arcs[k][1] for k in outputs):.1f}")
        print(f"FIGURE views_clock_to_output_ps_fast {min(fast_arcs[k][0] for k in outputs if k in fast_arcs):.1f} "
              f"to {max(fast_arcs[k][1] for k in outputs if k in fast_arcs):.1f}")
    print(f"FIGURE views_clock_arcs {len(slow_arcs)}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: ok")


if __name__ == "__main__":
    main()
