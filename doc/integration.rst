Integration notes
=================

Musanze-ENC is handed over as one hard block, ``musanze_enc``, with its GDS,
LEF, Liberty views, netlist, SPEF and one SDC per mode. This page lists what
the chip needs to know beyond the ports and registers of the interface page.

Clocks and resets
-----------------

The block has three clocks, all asynchronous to each other: ``clk`` at 900
MHz, ``hclk`` at 400 MHz and ``tck`` up to 50 MHz. Both ``clk`` and ``hclk``
must run while their resets are asserted, because their flip-flops reset
synchronously. ``rst_n`` must be held low for at least three ``clk`` cycles.
``ahb_hresetn`` must be released on a rising edge of ``hclk``. ``trst_n``
works with ``tck`` stopped.

Power
-----

The block takes VDD and VSS from bumps on a 50 um grid (VSS offset by 25 um in
x and y) through its M8 and M9 mesh. M8 and M9 carry power only. Signals use
M1 to M7. The notch at the north-east corner is free for the panel-link block,
with no pins, cells or routing of ours in it.

Test floor
----------

Scan uses 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with ``scan_mode`` and
``scan_en`` high during shift at up to 100 MHz on ``clk`` and ``hclk``, both
driven from one tester clock. The chain order is written by the layout flow
next to the netlist. ASAP7's scan flip-flop has only an inverting output, so
every chain inverts its data at each flip-flop, and patterns must allow for
it. A lockup latch stands where a chain passes from one clock to the other.

In a capture cycle pulse only ``clk`` or only ``hclk``, never both. The
functional crossings between the two clocks are live in capture and are not
timed together in any mode, so pulsing both could capture a value that the
pattern does not expect.

Memory BIST runs through the TAP: load MBIST_RUN, wait about 6 us (or poll
MBIST_STATUS until bit 0 is set), then read MBIST_STATUS. Bits 1 to 8 are the
tile-buffer macros (slot times four plus bank) and bits 9 to 12 the context
macros of lanes 0 to 3; a set bit is a failing macro. Loading another
instruction ends BIST, after which the encoder waits for a frame start.
