#!/usr/bin/env python3
"""A copy of a gate-level netlist with one gate inverted: by default the gate
before a tile-buffer write enable; with --cache-read, the first gate of the
row cache's read multiplexers that a storage flip-flop of the cache drives
and that has an inverting twin"""

import re
import sys

MACRO = r"\u_tile_buf.u_mem_s0b0.u_macro"
CACHE_FLOP = r"\u_walker.u_cache.g_half["
WALKER = r"\u_walker."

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

# one cell of the netlist: master, threshold flavour, name, pin list
CELL = re.compile(r"^[ \t]+(\w+?)_ASAP7_75t_(R|L|SL) (\S+ +)\(([^;]*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins(cell):
    return {pin: net.strip() for pin, net in PIN.findall(cell.group(4))}


def write_enable_gate(text):
    """the one gate whose Y drives the tile-buffer macro's write enable"""
    macro = re.search(r"^ fakeram_256x64 " + re.escape(MACRO) + r" +\((.*?)\);", text, re.M | re.S)
    if not macro:
        sys.exit(f"no macro {MACRO}")
    enable = re.search(r"\.we_in\(([^()]*)\)", macro.group(1))
    if not enable:
        sys.exit(f"{MACRO} has no we_in")
    net = enable.group(1).strip()
    for cell in CELL.finditer(text):
        if pins(cell).get("Y") == net:
            return cell, net
    sys.exit(f"no gate drives {net}")


def cache_read_gate(text):
    """the first logic gate of the walker, in netlist order, with an inverting
    twin and an input driven by a storage flip-flop of the row cache; buffers
    that repair put on those outputs, and the gates of the scan outputs, are
    passed over"""
    cells = list(CELL.finditer(text))
    storage = set()
    for cell in cells:
        if cell.group(3).strip().startswith(CACHE_FLOP):
            net = pins(cell).get("QN")
            if net:
                storage.add(net)
    if not storage:
        sys.exit("no storage flip-flop of the row cache")
    for cell in cells:
        if cell.group(1) not in TWINS or cell.group(1).startswith("BUF"):
            continue
        if not cell.group(3).startswith(WALKER):
            continue
        connections = pins(cell)
        for pin, net in connections.items():
            if pin != "Y" and net in storage:
                return cell, connections["Y"]
    sys.exit("no gate with an inverting twin reads the row cache's flip-flops")


def main():
    args = sys.argv[1:]
    cache_read = "--cache-read" in args
    args = [arg for arg in args if arg != "--cache-read"]
    if len(args) != 2:
        sys.exit("usage: equiv_gate_swap.py [--cache-read] NETLIST OUT")
    netlist, out = args
    with open(netlist) as file:
        text = file.read()

    gate, net = cache_read_gate(text) if cache_read else write_enable_gate(text)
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
