#!/usr/bin/env python3
"""The reference and a netlist cut at their registers, for the cut job of
the equivalence check.

usage: equiv_cut.py REFERENCE_BITS NETLIST REFERENCE_OUT NETLIST_OUT

Each register that both designs hold under one name, clocked by an edge
with no clear or preset, becomes two ports of both designs: an input that
stands for its state (cq_NAME) and an output that shows its next state
(cd_NAME). Each clock gate's enable becomes an output too (ce_NAME). A
difference in the logic between registers then shows at a port in the
same cycle, and eqcheck judges it without a trace. The registers with a
clear or preset (the TAP's) stay registers, and the strict job's pairing by
name holds for them.

The clock pins are kept in the comparison. Each cut register's clock is
traced back, through buffers in the netlist and plain assignments in the
reference, through at most one clock gate, to a clock port. A register
behind a clock gate loads only while the gate is open (ENA or SE), so its
next state is written as that gate's enable selecting between its data and
its state; a register whose clock pin bypasses its gate, or is hung on
another gate, then differs at its next-state output. The clock port and
the edge of every cut register must be the same in both designs.

The reference is the one of equiv_reference_bits.py: its register cells
($_DFF_P_, $_DFF_N_) store the complement of their data, as the kit's
flip-flops do. In the netlist, a flip-flop's QN shows its state and its next
state is the complement of D (scan_en is held at 0, so SI and SE are not
read); an inverter of the kit gives that complement.

Refused, with exit 1: a flip-flop of the netlist of another kind than those
below, registers cut in one design and not in the other, clock gates or
kept registers that differ in name between the designs, two names that
give one port, a cut register whose clock can't be traced to a clock port
through buffers and at most one clock gate, and a cut register whose clock
port or edge differs between the designs.
"""

import re
import sys
from pathlib import Path

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
GOLDEN_REGISTER = re.compile(r"^\s*\\\$_DFF_([PN])_\s+\\(\S+)\s+\(([^;]*?)\);\n", re.M | re.S)
GOLDEN_KEPT = re.compile(r"^\s*\\\$_DFF_[PN][PN][01]_\s+\\(\S+)\s+\(", re.M)
# flip-flops of the kit that the netlist may hold; DFFASR (clear and preset)
# stays a register
NETLIST_REGISTER = re.compile(
    r"^\s*((?:SDFH|SDFL|DFFHQN|DFFLQN)x\d_ASAP7_75t_(?:R|L|SL))\s+\\(\S+?)(\$\S*)?\s+\(([^;]*?)\);\n",
    re.M | re.S,
)
NETLIST_KEPT = re.compile(r"^\s*DFFASRHQNx\d_ASAP7_75t_(?:R|L|SL)\s+\\(\S+?)(?:\$\S*)?\s+\(", re.M)
NETLIST_ANY_FLOP = re.compile(r"^\s*(\w*(?:DFF|SDF|DLL|DHL)\w*_ASAP7_75t_\w+)\s", re.M)
CLOCK_GATE = re.compile(r"^\s*(?:ICGx\d\w*_ASAP7_75t_\w+)\s+\\?(\S+)\s+\(([^;]*?)\);", re.M | re.S)
# any cell instance: master, name, pin list
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((\s*\.[^;]*?)\);", re.M | re.S)
# buffers that a clock tree or a hold repair may put on a clock net
NETLIST_BUFFER = re.compile(r"^(?:BUFx\w+|HB\dxp?\d+)_ASAP7_75t_(?:R|L|SL)$")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$.\[\]]+)\s*=\s*(\\\S+\s|[\w$.\[\]]+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|\w+)\s*;", re.M)
CLOCK_DEPTH = 256


def fail(message):
    sys.exit(f"equiv_cut: {message}")


def port(prefix, name, ports):
    """a plain port name for a register or clock gate; two names that give
    one port are refused"""
    plain = prefix + re.sub(r"[^A-Za-z0-9]", "_", name)
    if plain in ports:
        fail(f"{name} and {ports[plain]} give one port {plain}")
    ports[plain] = name
    return plain


def pins(text):
    return {pin: net.strip() + " " for pin, net in PIN.findall(text)}


class Clocks:
    """the clock source of a register: (port, clock gate or None), traced
    through buffers (netlist) or plain assignments (reference)"""

    def __init__(self, text, buffers):
        self.inputs = {name.strip() for name in INPUT.findall(text)}
        self.through = {}
        self.gates = {}
        for alias in ALIAS.finditer(text):
            self.through[alias.group(1).strip()] = alias.group(2).strip()
        for cell in INSTANCE.finditer(text):
            master, name, connections = cell.group(1), cell.group(2).strip(), pins(cell.group(3))
            if master.startswith("ICGx"):
                for pin in ("GCLK", "CLK", "ENA", "SE"):
                    if pin not in connections:
                        fail(f"clock gate {name} has no {pin}")
                self.gates[connections["GCLK"].strip()] = (name, connections)
            elif buffers and NETLIST_BUFFER.match(master) and "A" in connections and "Y" in connections:
                self.through[connections["Y"].strip()] = connections["A"].strip()

    def source(self, register, net):
        net = net.strip()
        gate = None
        for _ in range(CLOCK_DEPTH):
            if net in self.inputs:
                return net, gate
            if net in self.through:
                net = self.through[net]
            elif net in self.gates and gate is None:
                gate = self.gates[net]
                net = gate[1]["CLK"].strip()
            else:
                fail(f"the clock of {register} can't be traced to a clock port: it stops at {net}")
        fail(f"the clock of {register} passes more than {CLOCK_DEPTH} buffers")


def next_state(data, state, gate, lines, count):
    """the register's next state as a net: its data, or behind a clock gate
    the gate's enable selecting between its data and its state"""
    if gate is None:
        return data
    connections = gate[1]
    net = f"cut_gated_{count}"
    lines.append(
        f"  wire {net};\n  assign {net} = ({connections['ENA']}| {connections['SE']}) ? {data}: {state};\n"
    )
    return net + " "


def add_ports(text, inputs, outputs, lines):
    """ports into the header and their declarations, and lines before the
    end of the module"""
    header = re.search(r"module\s+\S+\s*\(", text)
    close = text.index(");", header.end())
    text = text[:close] + "".join(f", {name}" for name in inputs + outputs) + text[close:]
    after = text.index(";", close) + 1
    declarations = "".join(f"  input {name};\n" for name in inputs)
    declarations += "".join(f"  output {name};\n" for name in outputs)
    text = text[:after] + "\n" + declarations + text[after:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(lines) + text[end:]


def clock_gates(text, ports, outputs, lines):
    names = []
    for gate in CLOCK_GATE.finditer(text):
        name = gate.group(1)
        enable = pins(gate.group(2)).get("ENA")
        if enable is None:
            fail(f"clock gate {name} has no ENA")
        plain = port("ce_", name, ports)
        outputs.append(plain)
        lines.append(f"  assign {plain} = {enable};\n")
        names.append(name)
    return sorted(names)


def cut_reference(text):
    ports, inputs, outputs, lines, cut, sources = {}, [], [], [], [], {}
    clocks = Clocks(text, buffers=False)

    def replace(register):
        name, connections = register.group(2), pins(register.group(3))
        state, data = port("cq_", name, ports), port("cd_", name, ports)
        port_name, gate = clocks.source(name, connections["C"])
        sources[name] = (register.group(1), port_name, gate[0] if gate else None)
        inputs.append(state)
        outputs.append(data)
        following = next_state(connections["D"], state + " ", gate, lines, len(cut))
        lines.append(f"  assign {connections['Q']} = {state};\n  assign {data} = {following};\n")
        cut.append(name)
        return ""

    text = GOLDEN_REGISTER.sub(replace, text)
    gates = clock_gates(text, ports, outputs, lines)
    kept = sorted(GOLDEN_KEPT.findall(text))
    return add_ports(text, inputs, outputs, lines), sorted(cut), gates, kept, sources


def cut_netlist(text):
    ports, inputs, outputs, lines, cut, sources = {}, [], [], [], [], {}
    clocks = Clocks(text, buffers=True)
    count = 0

    def replace(register):
        nonlocal count
        name, connections = register.group(2), pins(register.group(4))
        state, data = port("cq_", name, ports), port("cd_", name, ports)
        port_name, gate = clocks.source(name, connections["CLK"])
        edge = "N" if register.group(1).startswith(("SDFL", "DFFL")) else "P"
        sources[name] = (edge, port_name, gate[0] if gate else None)
        inputs.append(state)
        outputs.append(data)
        if connections.get("QN", " ").strip():
            lines.append(f"  assign {connections['QN']} = {state};\n")
        cut.append(name)
        count += 1
        if gate is None:
            return f"  INVx1_ASAP7_75t_R cut_next_{count} (.A({connections['D']}), .Y({data}));\n"
        inverted = f"cut_data_{count}"
        lines.append(f"  assign {data} = {next_state(inverted + ' ', state + ' ', gate, lines, count)};\n")
        return (f"  wire {inverted};\n"
                f"  INVx1_ASAP7_75t_R cut_next_{count} (.A({connections['D']}), .Y({inverted}));\n")

    text = NETLIST_REGISTER.sub(replace, text)
    kept = sorted(NETLIST_KEPT.findall(text))
    other = [kind for kind in NETLIST_ANY_FLOP.findall(text) if not kind.startswith("DFFASRHQN")]
    if other:
        fail(f"flip-flops of kinds that are not cut: {sorted(set(other))}")
    gates = clock_gates(text, ports, outputs, lines)
    return add_ports(text, inputs, outputs, lines), sorted(cut), gates, kept, sources


def same(what, golden, netlist):
    if golden != netlist:
        only_golden = sorted(set(golden) - set(netlist))[:5]
        only_netlist = sorted(set(netlist) - set(golden))[:5]
        fail(f"{what} differ: reference alone {only_golden}, netlist alone {only_netlist}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    reference, netlist, reference_out, netlist_out = map(Path, sys.argv[1:])
    golden_text, golden_cut, golden_gates, golden_kept, golden_sources = cut_reference(reference.read_text())
    netlist_text, netlist_cut, netlist_gates, netlist_kept, netlist_sources = cut_netlist(netlist.read_text())
    if not golden_cut:
        fail("no register to cut")
    same("the registers cut", golden_cut, netlist_cut)
    same("the clock gates", golden_gates, netlist_gates)
    same("the registers kept", golden_kept, netlist_kept)
    for name in golden_cut:
        golden_edge, golden_port, _ = golden_sources[name]
        netlist_edge, netlist_port, _ = netlist_sources[name]
        if (golden_edge, golden_port) != (netlist_edge, netlist_port):
            fail(f"the clock of {name} differs: reference {golden_edge} edge of {golden_port}, "
                 f"netlist {netlist_edge} edge of {netlist_port}")
    gated = sum(1 for name in golden_cut if golden_sources[name][2])
    note = "// generated by tools/equiv_cut.py: cut at its registers for the cut job\n"
    reference_out.write_text(note + golden_text)
    netlist_out.write_text(note + netlist_text)
    print(
        f"equiv_cut: {len(golden_cut)} registers cut, {gated} of them behind a clock gate, "
        f"{len(golden_gates)} clock gate enables shown, {len(golden_kept)} registers with a clear "
        f"or preset kept"
    )


if __name__ == "__main__":
    main()
