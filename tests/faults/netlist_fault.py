#!/usr/bin/env python3
"""Spoiled copies of a gate-level netlist for the scan and reset simulations"""

import re
import sys


def chain_member(chain_file, chain, position):
    with open(chain_file) as lines:
        for line in lines:
            fields = line.split()
            if line.startswith("#") or len(fields) != 6:
                continue
            if int(fields[0]) == chain and int(fields[1]) == position:
                return fields[2]
    sys.exit(f"no position {position} in chain {chain}")


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    escaped = "\\" + name if re.search(r"[^A-Za-z0-9_]", name) else name
    found = re.search(" " + re.escape(escaped) + r" +\(", text)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found.start(), text.index(";", found.start())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no pin {pin}")
    return found.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def find_instance(text, pattern):
    found = re.search(r" \\?(" + pattern + r"\S*) +\(", text)
    if not found:
        sys.exit(f"no instance matches {pattern}")
    return found.group(1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: netlist_fault.py FAULT NETLIST CHAIN_FILE OUT")
    fault, netlist, chain_file, out = sys.argv[1:]
    with open(netlist) as file:
        text = file.read()

    # chain 6 one shorter, past its 100th flip-flop
    if fault == "shift_skip":
        skipped = chain_member(chain_file, 6, 100)
        following = chain_member(chain_file, 6, 101)
        text = set_pin(text, following, "SI", pin_net(text, skipped, "SI"))
    # chain 9 open at its 50th flip-flop
    elif fault == "shift_open":
        text = set_pin(text, chain_member(chain_file, 9, 50), "SI", "")
    # no data into the register behind s_axis_pix_tready
    elif fault == "ready_open":
        text = set_pin(text, find_instance(text, r"u_pix_in\.ready_q"), "D", "")
    # instruction bit 1 cleared by trst_n instead of set
    elif fault == "idcode_lost":
        flop = find_instance(text, r"u_tap\.ir_q\[1\]")
        reset = pin_net(text, flop, "RESETN")
        text = set_pin(text, flop, "RESETN", pin_net(text, flop, "SETN"))
        text = set_pin(text, flop, "SETN", reset)
    else:
        sys.exit(f"unknown fault {fault}")

    with open(out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
