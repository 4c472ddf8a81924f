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

The reference is the one of equiv_reference_bits.py: its register cells
($_DFF_P_, $_DFF_N_) store the complement of their data, as the kit's
flip-flops do. In the netlist, a flip-flop's QN shows its state and its next
state is the complement of D (scan_en is held at 0, so SI and SE are not
read); an inverter of the kit gives that complement.

Refused, with exit 1: a flip-flop of the netlist of another kind than those
below, registers cut in one design and not in the other, clock gates or
kept registers that differ in name between the designs, and two names that
give one port.
"""

import re
import sys
from pathlib import Path

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
GOLDEN_REGISTER = re.compile(r"^\s*\\\$_DFF_[PN]_\s+\\(\S+)\s+\(([^;]*?)\);\n", re.M | re.S)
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
    ports, inputs, outputs, lines, cut = {}, [], [], [], []

    def replace(register):
        name, connections = register.group(1), pins(register.group(2))
        state, data = port("cq_", name, ports), port("cd_", name, ports)
        inputs.append(state)
        outputs.append(data)
        lines.append(f"  assign {connections['Q']} = {state};\n  assign {data} = {connections['D']};\n")
        cut.append(name)
        return ""

    text = GOLDEN_REGISTER.sub(replace, text)
    gates = clock_gates(text, ports, outputs, lines)
    kept = sorted(GOLDEN_KEPT.findall(text))
    return add_ports(text, inputs, outputs, lines), sorted(cut), gates, kept


def cut_netlist(text):
    ports, inputs, outputs, lines, cut = {}, [], [], [], []
    count = 0

    def replace(register):
        nonlocal count
        name, connections = register.group(2), pins(register.group(4))
        state, data = port("cq_", name, ports), port("cd_", name, ports)
        inputs.append(state)
        outputs.append(data)
        if connections.get("QN", " ").strip():
            lines.append(f"  assign {connections['QN']} = {state};\n")
        cut.append(name)
        count += 1
        return f"  INVx1_ASAP7_75t_R cut_next_{count} (.A({connections['D']}), .Y({data}));\n"

    text = NETLIST_REGISTER.sub(replace, text)
    kept = sorted(NETLIST_KEPT.findall(text))
    other = [kind for kind in NETLIST_ANY_FLOP.findall(text) if not kind.startswith("DFFASRHQN")]
    if other:
        fail(f"flip-flops of kinds that are not cut: {sorted(set(other))}")
    gates = clock_gates(text, ports, outputs, lines)
    return add_ports(text, inputs, outputs, lines), sorted(cut), gates, kept


def same(what, golden, netlist):
    if golden != netlist:
        only_golden = sorted(set(golden) - set(netlist))[:5]
        only_netlist = sorted(set(netlist) - set(golden))[:5]
        fail(f"{what} differ: reference alone {only_golden}, netlist alone {only_netlist}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    reference, netlist, reference_out, netlist_out = map(Path, sys.argv[1:])
    golden_text, golden_cut, golden_gates, golden_kept = cut_reference(reference.read_text())
    netlist_text, netlist_cut, netlist_gates, netlist_kept = cut_netlist(netlist.read_text())
    if not golden_cut:
        fail("no register to cut")
    same("the registers cut", golden_cut, netlist_cut)
    same("the clock gates", golden_gates, netlist_gates)
    same("the registers kept", golden_kept, netlist_kept)
    note = "// generated by tools/equiv_cut.py: cut at its registers for the cut job\n"
    reference_out.write_text(note + golden_text)
    netlist_out.write_text(note + netlist_text)
    print(
        f"equiv_cut: {len(golden_cut)} registers cut, {len(golden_gates)} clock gate enables "
        f"shown, {len(golden_kept)} registers with a clear or preset kept"
    )


if __name__ == "__main__":
    main()
