#!/usr/bin/env python3
"""A copy of the pixel input that does not force a frame start on the first
complete tile after the reset, so that a tile coded after a frame start lost
with a discarded tile takes no frame-start flag"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_restart_frame.py PIX_IN.sv OUT")
    source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    set_on_reset = "restart_q <= 1'b1;"
    if text.count(set_on_reset) != 1:
        sys.exit(f"{source}: not one restart_q set by the reset")
    text = text.replace(set_on_reset, "restart_q <= 1'b0;")
    with open(out, "w") as file:
        file.write(text)
    print(f"rtl_restart_frame: {out} leaves restart_q clear after the reset")


if __name__ == "__main__":
    main()
