#!/usr/bin/env python3
"""A copy of the lane's context modeler whose class statistics are set to
their start values at a frame start only, not by the core reset, so that a
tile coded after the core reset without a frame start of its own takes the
statistics left from before the reset"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_stats_reset.py LANE_MODEL.sv OUT")
    source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    clear = "if (rst || stats_clear) begin"
    if text.count(clear) != 1:
        sys.exit(f"{source}: not one statistics clear on rst or stats_clear")
    text = text.replace(clear, "if (stats_clear) begin")
    with open(out, "w") as file:
        file.write(text)
    print(f"rtl_stats_reset: {out} clears the statistics on stats_clear alone")


if __name__ == "__main__":
    main()
