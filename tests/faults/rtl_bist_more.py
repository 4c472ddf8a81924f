#!/usr/bin/env python3
"""Spoiled copies for the BIST runs with events around them: of the
configuration slave for "status", "ctrl" and "counter", of the TAP for
"reload" and "tap", and of the top level for "running".

status   the synchronizer of STATUS is cleared by the fabric reset, so the
         first transfer after the release sees the core in reset and BIST
         idle
ctrl     CTRL is reset by the fabric reset only while the core is in reset
counter  the event counters are cleared while BIST runs
reload   MBIST_RUN's register captures done only once done has been low
         since the last Update-IR, so MBIST_RUN loaded again after a
         finished run reads done low
tap      the instruction register and the BIST request are cleared by
         trst_n only at a rising edge of tck, so a TAP reset with the test
         clock stopped leaves BIST running
running  STATUS bit 1 falls when done rises, with BIST still holding the
         datapath
"""

import sys

STATUS_SYNC = """    ) u_status_sync (
        .clk (hclk),
        .rst (1'b0),
"""

CTRL_RESET = """        if (hrst) begin
            ctrl_enable_q <= 1'b1;
"""

COUNTER_RESET = """            if (core_rst) begin
                step_q[c]  <= '0;"""

DONE_DECLARATION = "    logic        done_synced;\n"

DONE_CAPTURE = "                IR_MBIST_RUN: dr_q <= {31'b0, done_synced};\n"

DONE_FRESH = """
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_fresh_q <= 1'b0;
        end else if (state_q == UPDATE_IR) begin
            done_fresh_q <= 1'b0;
        end else if (!done_synced) begin
            done_fresh_q <= 1'b1;
        end
    end
"""

IR_BLOCK = """    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift_q <= IR_CAPTURE;"""

BIST_ACTIVE = "        .bist_active   (bist_sel),\n"

SPOILS = {
    "status": [(STATUS_SYNC, STATUS_SYNC.replace(".rst (1'b0)", ".rst (hrst)"))],
    "ctrl": [(CTRL_RESET, CTRL_RESET.replace("if (hrst)", "if (hrst && !core_up_synced)"))],
    "counter": [(COUNTER_RESET, COUNTER_RESET.replace("if (core_rst)", "if (core_rst || bist_active)"))],
    "reload": [
        (DONE_DECLARATION, DONE_DECLARATION + "    logic        done_fresh_q;\n"),
        (DONE_CAPTURE, DONE_CAPTURE.replace("done_synced}", "done_synced && done_fresh_q}")),
        ("    // data registers\n", DONE_FRESH.lstrip("\n") + "\n    // data registers\n"),
    ],
    "tap": [(IR_BLOCK, IR_BLOCK.replace("posedge tck or negedge trst_n", "posedge tck"))],
    "running": [(BIST_ACTIVE, BIST_ACTIVE.replace("(bist_sel)", "(bist_sel && !bist_done)"))],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in SPOILS:
        sys.exit("usage: rtl_bist_more.py " + "|".join(SPOILS) + " SOURCE OUT")
    kind, source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    for before, after in SPOILS[kind]:
        if text.count(before) != 1:
            sys.exit(f"rtl_bist_more: {source} does not hold the {kind} text once")
        text = text.replace(before, after)
    with open(out, "w") as file:
        file.write(text)
    print(f"rtl_bist_more: {out} spoiled for {kind}")


if __name__ == "__main__":
    main()
