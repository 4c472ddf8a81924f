#!/usr/bin/env python3
"""A copy of a gate-level netlist whose gate before a tile-buffer write enable is inverted"""

import re
import sys

MACRO = r"\u_tile_buf.u_mem_s0b0.u_macro"

# gates and their inverting twins, with the same pins
TWINS = {
    "AND2x2": "NAND2xp5",
    "OR2x2": "NOR2xp33",
    "AO21x1": "AOI21xp5",
    "AO21x2": "AOI21xp5",
    "AO22x1": "AOI22xp5",
    "AO22x2": "AOI22xp5",
    "AO32x1": "AOI32xp33",
    "AO32x2": "AOI32xp33",
    "AO33x2": "AOI33xp33",
    "OA21x2": "OAI21xp5",
    "OA22x2": "OAI22xp5",
    "BUFx2": "INVx1",
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_gate_swap.py NETLIST OUT")
    netlist, out = sys.argv[1:]
    with open(netlist) as file:
        text = file.read()

    macro = re.search(r"^ fakeram_256x64 " + re.escape(MACRO) + r" +\((.*?)\);", text, re.M | re.S)
    if not macro:
        sys.exit(f"no macro {MACRO}")
    enable = re.search(r"\.we_in\(([^()]*)\)", macro.group(1))
    if not enable:
        sys.exit(f"{MACRO} has no we_in")
    net = enable.group(1).strip()

    # the one gate whose Y drives that net
    pattern = r"^ (\w+?)_ASAP7_75t_(R|L|SL) (\S+ +)\(([^;]*?)\.Y\(" + re.escape(net) + r" ?\)"
    gate = re.search(pattern, text, re.M | re.S)
    if not gate:
        sys.exit(f"no gate drives {net}")
    kind, threshold, name = gate.group(1), gate.group(2), gate.group(3)
    if kind not in TWINS:
        sys.exit(f"{name.strip()} is a {kind}, which has no inverting twin here")
    twin = f"{TWINS[kind]}_ASAP7_75t_{threshold}"
    text = text[:gate.start()] + f" {twin} {name}(" + text[gate.start(4):]
    print(f"equiv_gate_swap: {name.strip()} on {net} is now {twin}, not {kind}")

    with open(out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
