#!/usr/bin/env python3
"""A copy of the configuration slave whose synchronizer of the core's state
is reset by the fabric reset to "out of reset". Alone, the fabric reset
meets the core out of reset and shows nothing. When the core is in reset
through the fabric reset, STATUS bit 0 reads 1 in the first cycles after
the release, and a counter read there waits for a snapshot instead of
returning 0 at once."""

import sys

STATUS_SYNC = """    sync_2ff #(
        .WIDTH       (2),
        .RESET_VALUE (1'b0)
    ) u_status_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   ({bist_active, core_up_q}),
        .q   ({bist_active_synced, core_up_synced})
    );
"""

SPOILED = """    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_status_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (bist_active),
        .q   (bist_active_synced)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_up_sync (
        .clk (hclk),
        .rst (hrst),
        .d   (core_up_q),
        .q   (core_up_synced)
    );
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_status_sync_reset.py AHB_CFG.sv OUT")
    source, out = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    if text.count(STATUS_SYNC) != 1:
        sys.exit(f"{source}: not one synchronizer of STATUS as expected")
    text = text.replace(STATUS_SYNC, SPOILED)
    with open(out, "w") as file:
        file.write(text)
    print(f"rtl_status_sync_reset: {out} sets the core's state to out of reset on the fabric reset")


if __name__ == "__main__":
    main()
