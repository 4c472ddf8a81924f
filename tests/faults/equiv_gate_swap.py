#!/usr/bin/env python3
"""A copy of a gate-level netlist with one fault: by default the gate before a
tile-buffer write enable inverted; with --cache-read, the first gate of the
row cache's read multiplexers that a storage flip-flop of the cache drives
and that has an inverting twin, inverted; with --clock-enable, the gate that
drives the enable of the first clock gate, in netlist order, whose driver
has an inverting twin, inverted; with --clock-bypass, the clock pin of the
first flip-flop under a clock gate moved from the gated clock to the clock
gate's own clock input, so that the flip-flop loads in every cycle; with
--clock-bypass-cache, the same for the first storage flip-flop of the row
cache; with --clock-other-gate, the first flip-flop under a clock gate
moved to the output of the next clock gate in netlist order; with
--clock-port, the clock pin of the first flip-flop clocked from
the clk port with no clock gate moved to the hclk port; with --clock-logic,
the same flip-flop's clock pin moved to the net of its own D pin, which a
logic gate drives"""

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


ICG = re.compile(r"^ICGx")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|CLKBUF|HB)")


def drivers(cells):
    """the cell that drives each net from its Y or GCLK pin"""
    driven = {}
    for cell in cells:
        connections = pins(cell)
        for pin in ("Y", "GCLK"):
            if pin in connections:
                driven[connections[pin]] = (cell, pin)
    return driven


def clock_enable_gate(text):
    """the gate before the enable of the first clock gate whose driver has an
    inverting twin"""
    cells = list(CELL.finditer(text))
    driven = drivers(cells)
    for cell in cells:
        if not ICG.match(cell.group(1)):
            continue
        enable = pins(cell).get("ENA")
        gate = driven.get(enable, (None, None))[0]
        if gate is not None and gate.group(1) in TWINS:
            return gate, f"{enable}, the enable of {cell.group(3).strip()}"
    sys.exit("no clock gate has an enable driven by a gate with an inverting twin")


def clock_bypass(text, prefix="", other_gate=False):
    """the first flip-flop whose name starts with prefix and whose clock
    comes from a clock gate's output, through clock buffers or not, and the
    clock gate's input net; the text with that flip-flop's clock pin moved
    to it, or with other_gate to the output of the next clock gate in
    netlist order"""
    cells = list(CELL.finditer(text))
    driven = drivers(cells)
    for cell in cells:
        if not FLOP.match(cell.group(1)) or not cell.group(3).strip().startswith(prefix):
            continue
        connections = pins(cell)
        net = connections.get("CLK")
        seen = 0
        while net in driven and seen < 64:
            source, pin = driven[net]
            if pin == "GCLK":
                break
            if not BUFFER.match(source.group(1)):
                net = None
                break
            net = pins(source).get("A")
            seen += 1
        if net not in driven or driven[net][1] != "GCLK":
            continue
        gate = driven[net][0]
        root = pins(gate).get("CLK")
        if not root:
            continue
        if other_gate:
            gates = [other for other in cells if ICG.match(other.group(1))]
            following = gates[(gates.index(gate) + 1) % len(gates)]
            root = pins(following).get("GCLK")
            if following is gate or not root:
                sys.exit(f"no other clock gate than {gate.group(3).strip()}")
            where = f"the output of {following.group(3).strip()}, not of {gate.group(3).strip()}"
        else:
            where = f"the input of {gate.group(3).strip()}, not from its output"
        body = cell.group(4)
        moved, count = re.subn(r"\.CLK\(([^()]*)\)", lambda _: f".CLK({root} )", body)
        if count != 1:
            sys.exit(f"{cell.group(3).strip()} has {count} clock pins")
        print(f"equiv_gate_swap: {cell.group(3).strip()} is clocked from {root.strip()}, {where}")
        return text[:cell.start(4)] + moved + text[cell.end(4):]
    sys.exit(f"no flip-flop{' of ' + prefix if prefix else ''} is clocked from a clock gate")


def clock_port(text, to_data=False):
    """the text with the clock pin of the first flip-flop that the clk port
    clocks, through clock buffers and no clock gate, moved to the hclk port,
    or with to_data to the net of the flip-flop's D pin"""
    cells = list(CELL.finditer(text))
    driven = drivers(cells)
    for cell in cells:
        if not FLOP.match(cell.group(1)):
            continue
        net = pins(cell).get("CLK")
        seen = 0
        while net in driven and seen < 64 and BUFFER.match(driven[net][0].group(1)):
            net = pins(driven[net][0]).get("A")
            seen += 1
        if net is None or net.strip() != "clk":
            continue
        body = cell.group(4)
        target = pins(cell).get("D") if to_data else "hclk"
        if not target:
            continue
        moved, count = re.subn(r"\.CLK\(([^()]*)\)", lambda _: f".CLK({target})", body)
        if count != 1:
            sys.exit(f"{cell.group(3).strip()} has {count} clock pins")
        print(f"equiv_gate_swap: {cell.group(3).strip()} is clocked from {target.strip()}, not from clk")
        return text[:cell.start(4)] + moved + text[cell.end(4):]
    sys.exit("no flip-flop is clocked from clk with no clock gate")


def main():
    args = sys.argv[1:]
    modes = [arg for arg in args if arg.startswith("--")]
    args = [arg for arg in args if not arg.startswith("--")]
    if len(args) != 2 or len(modes) > 1 or not set(modes) <= {
            "--cache-read", "--clock-enable", "--clock-bypass", "--clock-bypass-cache", "--clock-other-gate",
            "--clock-port", "--clock-logic"}:
        sys.exit("usage: equiv_gate_swap.py [--cache-read|--clock-enable|--clock-bypass|"
                 "--clock-bypass-cache|--clock-other-gate|--clock-port|--clock-logic] NETLIST OUT")
    netlist, out = args
    with open(netlist) as file:
        text = file.read()

    moved = {
        "--clock-bypass": lambda: clock_bypass(text),
        "--clock-bypass-cache": lambda: clock_bypass(text, CACHE_FLOP),
        "--clock-other-gate": lambda: clock_bypass(text, other_gate=True),
        "--clock-port": lambda: clock_port(text),
        "--clock-logic": lambda: clock_port(text, to_data=True),
    }
    if modes and modes[0] in moved:
        with open(out, "w") as file:
            file.write(moved[modes[0]]())
        return
    if modes == ["--cache-read"]:
        gate, net = cache_read_gate(text)
    elif modes == ["--clock-enable"]:
        gate, net = clock_enable_gate(text)
    else:
        gate, net = write_enable_gate(text)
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
