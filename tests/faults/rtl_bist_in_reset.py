#!/usr/bin/env python3
"""A copy of the BIST sequencer that mishandles a request made while the
core is in reset: with "start", the request's synchronizer and the
sequencer pass through the core reset, so BIST runs while the core is in
reset; with "late", the request crosses through two more flip-flops, so
the input takes up to four beats between the core reset's release and BIST
starting."""

import sys

SYNC_RESET = """        .clk (clk),
        .rst (rst),
        .d   (bist_req_tck),
        .q   (req_synced)
    );
"""

SEQUENCER_RESET = """        if (rst) begin
            state_q      <= IDLE;"""

DECLARATION = "    logic        req_synced;\n"


def spoil(kind, text):
    if kind == "start":
        if text.count(SYNC_RESET) != 1 or text.count(SEQUENCER_RESET) != 1:
            sys.exit("not one request synchronizer and one sequencer reset as expected")
        text = text.replace(SYNC_RESET, SYNC_RESET.replace(".rst (rst)", ".rst (1'b0)"))
        return text.replace(SEQUENCER_RESET, SEQUENCER_RESET.replace("if (rst)", "if (rst && !req_synced)"))
    if text.count(SYNC_RESET) != 1 or text.count(DECLARATION) != 1:
        sys.exit("not one request synchronizer and one declaration of its output as expected")
    longer = SYNC_RESET.replace("(req_synced)", "(req_early)") + """
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_req_delay (
        .clk (clk),
        .rst (rst),
        .d   (req_early),
        .q   (req_synced)
    );
"""
    text = text.replace(DECLARATION, DECLARATION + "    logic        req_early;\n")
    return text.replace(SYNC_RESET, longer)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("start", "late"):
        sys.exit("usage: rtl_bist_in_reset.py start|late MBIST_CTRL.sv OUT")
    kind, source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    text = spoil(kind, text)
    with open(out, "w") as file:
        file.write(text)
    what = "runs BIST in the core reset" if kind == "start" else "starts BIST two edges late"
    print(f"rtl_bist_in_reset: {out} {what}")


if __name__ == "__main__":
    main()
