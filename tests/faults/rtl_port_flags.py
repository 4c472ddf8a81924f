#!/usr/bin/env python3
"""A copy of the top level whose stream-port flags clear late: with "core",
at the edge at which the core takes its reset rather than one edge before;
with "bist", at the edge at which BIST takes the datapath rather than one
edge before. In either copy a port can complete a transfer at an edge at
which the datapath takes a reset, which the top level's assertion must
report."""

import sys

FLAGS = "assign port_rst = core_rst_early | bist_sel | bist_sel_next;"
LATE = {
    "core": "assign port_rst = core_rst | bist_sel | bist_sel_next;",
    "bist": "assign port_rst = core_rst_early | bist_sel;",
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in LATE:
        sys.exit("usage: rtl_port_flags.py core|bist TOP.sv OUT")
    kind, source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    if text.count(FLAGS) != 1:
        sys.exit(f"{source}: not one assignment of the port flags' reset")
    text = text.replace(FLAGS, LATE[kind])
    with open(out, "w") as file:
        file.write(text)
    print(f"rtl_port_flags: {out} clears the port flags late at the {kind} reset")


if __name__ == "__main__":
    main()
