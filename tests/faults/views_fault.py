#!/usr/bin/env python3
"""Spoiled copies of the hand-off views, for the views check to fail on.

usage: views_fault.py FAULT LEF SLOW.LIB FAST.LIB OUT_DIR

Writes OUT_DIR/block.lef, OUT_DIR/slow.lib and OUT_DIR/fast.lib, one of them
spoiled:
  fast_is_slow   the fast view is the slow one under the fast library's
                 name, as when it is written with the slow corner loaded
  notch_shape    the LEF has an M4 obstruction in the die's north-east
                 corner, where the notch is
  pin_dropped    the LEF lacks its first signal pin
  tree_short     the slow view's latest insertion of clk (its
                 max_clock_tree_path arc) is 10 ps short
"""

import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    fault, lef, slow, fast, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    with open(lef) as file:
        lef_text = file.read()
    shutil.copy(slow, os.path.join(out, "slow.lib"))
    if fault == "tree_short":
        with open(slow) as file:
            slow_text = file.read()
        arc = re.search(r'pin\("clk"\) \{.*?timing_sense : positive_unate;\s*timing_type : max_clock_tree_path;'
                        r'\s*cell_rise\([^)]*\) \{\s*values\("([\d.]+)', slow_text, re.S)
        if not arc:
            sys.exit("views_fault: no max_clock_tree_path arc on clk in the slow view")
        shorter = f"{float(arc.group(1)) - 10:.2f}"
        slow_text = slow_text[:arc.start(1)] + shorter + slow_text[arc.end(1):]
        with open(os.path.join(out, "slow.lib"), "w") as file:
            file.write(slow_text)
    if fault == "fast_is_slow":
        with open(slow) as file:
            slow_text = file.read()
        with open(fast) as file:
            fast_name = re.search(r"^library \((\S+)\)", file.read(), re.M)
        slow_name = re.search(r"^library \((\S+)\)", slow_text, re.M)
        if not fast_name or not slow_name:
            sys.exit("views_fault: a view has no library line")
        fast_text = slow_text.replace(f"library ({slow_name.group(1)})", f"library ({fast_name.group(1)})", 1)
        with open(os.path.join(out, "fast.lib"), "w") as file:
            file.write(fast_text)
    else:
        shutil.copy(fast, os.path.join(out, "fast.lib"))
    if fault == "notch_shape":
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
        if not size or "\n  OBS\n" not in lef_text:
            sys.exit("views_fault: the LEF has no SIZE or no OBS")
        width, height = (float(value) for value in size.groups())
        shape = f"\n  OBS\n    LAYER M4 ;\n      RECT {width - 2:.3f} {height - 2:.3f} {width - 1:.3f} {height - 1:.3f} ;\n"
        lef_text = lef_text.replace("\n  OBS\n", shape, 1)
    elif fault == "pin_dropped":
        pin = re.search(r"^  PIN (\S+)\n.*?^  END \1\n", lef_text, re.M | re.S)
        if not pin:
            sys.exit("views_fault: the LEF has no PIN")
        lef_text = lef_text[:pin.start()] + lef_text[pin.end():]
    elif fault not in ("fast_is_slow", "tree_short"):
        sys.exit(f"views_fault: no fault {fault}")
    with open(os.path.join(out, "block.lef"), "w") as file:
        file.write(lef_text)


if __name__ == "__main__":
    main()
