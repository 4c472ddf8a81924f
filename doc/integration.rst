Integration notes
=================

Musanze-ENC is handed over as one hard block, ``musanze_enc``, with its GDS,
LEF, Liberty views, netlist, SPEF and one SDC per mode. This page lists what
the chip needs to know beyond the ports and registers of the interface page.

Views
-----

``make signoff`` (or ``make views`` on a finished layout) writes them under
``build/musanze_enc/``:

================================== =============================================
file                               what it is
================================== =============================================
``final.gds``                      the layout; the 12 SRAM macros stay black
                                   boxes, since the kit's macros have no layout
``handoff/musanze_enc.lef``        the LEF abstract: pins on M4 and M5 at the
                                   edges, VDD and VSS on M9; within 2 um of the
                                   edge the layout's own shapes, inside that
                                   M1 to M7 closed whole, M8 and M9 as drawn
``handoff/musanze_enc_slow.lib``   timing view of functional mode at SS (0.63
                                   V, 100 C) on the extracted wires
``handoff/musanze_enc_fast.lib``   the same at FF (0.77 V, 0 C)
``final.v``                        the netlist, without fill, decap and tap
                                   cells
``final_slow.spef``,               the parasitics (the kit has one set of
``final_fast.spef``                extraction rules, so the two are the same)
``constraints/*.sdc``              one SDC a mode: ``func``, ``shift``,
                                   ``bist``
================================== =============================================

The LEF's SIZE is the bounding box, 204.66 um square. The kit's technology
LEF has no overlap layer to draw the L, so the abstract cannot say that the
notch is outside the block; it carries no pin, obstruction or shape there,
and the chip's placer has to be told that the panel-link block may stand in
it. Each timing view was written in a session with only its own corner
loaded, and without a driving cell on the ports, so its arcs start at the
pin and the chip's own drivers count once. The views describe functional
mode only; scan shift and BIST are timed inside the block by sign-off, with
``scan_in`` and ``scan_out`` given 2 ns of the 10 ns shift period outside
the block, counted from the registers' mean clock arrival (the ``shift``
SDC). No shift-mode view is written: by the sign-off command's notes on
closing, OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, as ``scan_en`` is in shift, so such a view could lose
the registers behind the gates. A shift-mode view was not tried.
Exceptions between the block's own clocks are not in the views, which makes
them tighter there, never looser.

The views hold the block's on-chip-variation derates (the constraints' 5% on
cells and wires, and 10% on an SRAM macro's arc where a path passes one) in
every arc, so the chip should not derate the block's arcs again. Its clock-tree arcs give the insertion of each clock without
derates, as a tree builder balances nominal delays: from a sharp edge at
the pin, ``clk`` reaches its registers and macros in 250.5 to 297.7 ps at SS
and 153.5 to 183.7 ps at FF, and ``hclk`` in 55.7 to 59.4 ps and 34.7 to 37.1
ps. Time the chip with its clocks propagated into the block's clock pins. ``make check_views`` holds the views to the final layout
(size, one pin for each port, nothing in the notch, every clock arc faster
at FF than at SS), and ``make check_views_faults`` shows it failing on a fast
view that is the slow one, an obstruction in the notch and a dropped pin.
``make check_views_route`` places the block from its abstract in a test top
with a buffer on each of its 264 signal pins, and routes them on M2 to M7:
in run record r10 every net routed with no marker, where the writer's
default abstract, whose obstructions cover the pins' neighbours, left one
(``make check_views_route_faults``).
``make check_views_timing`` times each view in a wrapper and the flat block
with the same plain budgets (every port against its clock's edge at the
block's clock pin) and compares the worst setup and hold slack of every
port, and the clock-tree arcs of ``clk`` and ``hclk`` with the flat block's
insertion: in run record r10 the views were never optimistic, at most 0.59
ps pessimistic at SS and 0.33 ps at FF, and their insertion equal to the
flat block's to 0.01 ps. It does not compare ``rst_n``,
``trst_n``, ``scan_en``, ``scan_mode`` and ``scan_out``, which have no plain
budget in functional mode.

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
