#!/usr/bin/env python3
"""A copy of the row cache whose read takes the 9-bit select straight into
the 320 pixels, as it did before the read was split, so that a select past
the last pixel reads x"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_read_past_end.py ROW_CACHE.sv OUT")
    source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    read = re.compile(r"assign rd_pix\[port\] = rd_sel\[port\]\[SEL_BITS-1\].*?;", re.S)
    if len(read.findall(text)) != 1:
        sys.exit(f"{source}: not one split read of rd_pix")
    text = read.sub("assign rd_pix[port] = pixels[rd_sel[port]];", text)
    with open(out, "w") as file:
        file.write(text)
    print(f"rtl_read_past_end: {out} reads pixels[rd_sel[port]]")


if __name__ == "__main__":
    main()
