Integration notes
=================

Musanze-ENC is handed over as one hard block, ``musanze_enc``, with its GDS,
LEF, Liberty views, netlist, SPEF and one SDC per mode. This page lists what
the chip needs to know beyond the ports and registers of the interface page.

Views
-----

``make signoff`` (or ``make views`` on a finished layout) writes them under
``build/musanze_enc/``:

==================================== =============================================
file                                 what it is
==================================== =============================================
``final.gds``                        the layout; the 12 SRAM macros stay black
                                     boxes, since the kit's macros have no layout
``handoff/musanze_enc.lef``          the LEF abstract: pins on M4 and M5 at the
                                     edges, VDD and VSS on M9; within 2 um of the
                                     edge the layout's own shapes, inside that
                                     M1 to M7 closed whole, M8 and M9 as drawn
``handoff/musanze_enc_slow.lib``     timing view of functional mode at SS (0.63
                                     V, 100 C) on the extracted wires
``handoff/musanze_enc_fast.lib``     the same at FF (0.77 V, 0 C)
``handoff/musanze_enc_shift_*.lib``  timing views of scan shift at SS and FF
``final.v``                          the netlist, without fill, decap and tap
                                     cells
``final_slow.spef``,                 the parasitics (the kit has one set of
``final_fast.spef``                  extraction rules, so the two are the same)
``constraints/*.sdc``                one SDC a mode: ``func``, ``shift``,
                                     ``bist``
==================================== =============================================

The LEF's SIZE is the bounding box, 204.66 um square. The kit's technology
LEF has no overlap layer to draw the L, so the abstract cannot say that the
notch is outside the block. It carries no pin, obstruction or shape there,
and the chip's placer has to be told that the panel-link block may stand in
it.

Each timing view was written in a session with only its own corner loaded,
and without a driving cell on the ports, so its arcs start at the pin and
the chip's own drivers count once. The functional views hold the block in
functional mode (``scan_mode`` and ``scan_en`` at 0). The shift views hold
``scan_mode`` at 1 and leave ``scan_en`` free, so that they carry the setup
and hold arcs of ``scan_en`` itself, which the chip needs to time the
enable's rise and fall against ``clk`` and ``hclk``; a view written with
``scan_en`` held at 1, as the block's ``shift`` SDC holds it, has no arc on
``scan_en``. A free ``scan_en`` also leaves the functional ports' arcs in the
shift views. BIST runs on ``tck`` and ``clk`` and changes nothing at the
ports, so it has no view of its own. Exceptions between the block's own
clocks are not in the views, which makes them tighter there, never looser.

The views hold the block's on-chip-variation derates (the constraints' 5% on
cells and wires, and 10% on an SRAM macro's arc where a path passes one) in
every arc, so the chip should not derate the block's arcs again. Their
clock-tree arcs give the insertion of each clock without derates, as a tree
builder balances nominal delays: from a sharp edge at the pin, ``clk``
reaches its registers and macros in 250.5 to 297.7 ps at SS and 153.5 to
183.7 ps at FF, and ``hclk`` in 55.7 to 59.4 ps and 34.7 to 37.1 ps. Time
the chip with its clocks propagated into the block's clock pins, and let its
tree balance those pins by the views' insertion. An input is captured inside
the block that much after the edge at its clock pin, so it must hold for
longer than the pin's edge alone suggests. Against the edge at the pin, with
no delay outside, ``scan_en`` must hold for 301.5 ps at SS and 196.7 ps at
FF, the scan inputs for up to 220.1 and 139.4 ps, and ``m_axis_enc_tready``
for 139.2 ps at FF. A chip tree that clocks its own registers later by the
block's insertion covers this.

Checks of the views
-------------------

``make check_views`` holds the views to the final layout (size, one pin for
each port, nothing in the notch, every clock arc faster at FF than at SS),
and ``make check_views_faults`` shows it failing on a fast view that is the
slow one, an obstruction in the notch and a dropped pin. ``make
check_views_route`` places the block from its abstract in a test top with a
buffer on each of its 264 signal pins, and routes them on M2 to M7. In run
record r10 every net routed with no marker, where the writer's default
abstract, whose obstructions cover the pins' neighbours, left one (``make
check_views_route_faults``).

``make check_views_timing`` times each view in a wrapper and the flat block
with the same plain budgets (every port against its clock's edge at the
block's clock pin) and compares the worst setup and hold slack of every
port, and the clock-tree arcs of ``clk`` and ``hclk`` with the flat block's
insertion. In functional mode it compares every port with a functional
budget, and in shift ``scan_in``, ``scan_en`` and ``scan_out``, with
``scan_en`` free on both sides. In run record r11 the views were never
optimistic, at most 0.59 ps pessimistic at SS and 0.33 ps at FF in
functional mode, and 0.66 and 0.37 ps in shift, and their insertion was
equal to the flat block's to 0.01 ps. The writer's own views, without the
derates in their clock-to-output arcs, fail it (up to 29.2 ps optimistic on
``scan_out`` at SS), and so does a shift view written with ``scan_en`` held.

``make check_chip_top`` builds a test chip top from the abstract and the
views alone: a flip-flop of the top on each of the block's 258 timed ports,
trees for ``clk``, ``hclk`` and ``tck`` that balance the block's clock pins
by the views' insertion, hold repair in both modes at both corners, routing
and extraction. It then times the top in each mode at each corner twice, by
the views and by the block's own netlist and parasitics in one flat design,
and compares the worst slack at each flip-flop of the top. In run record
r25 the views were at most 0.15 ps optimistic and 0.91 ps pessimistic, and
the top met setup and hold by both (hold at FF +45.06 ps in functional mode
and +28.42 ps in shift; r24 gave 0.46 and 1.05 ps, r21 0.16 and 0.82 ps,
r11 0.32 and 0.97 ps). ``make check_chip_top_faults`` shows the comparison
failing on the writer's own views and on a fast view that is the slow one,
which reads hold at the top 110.7 ps better than it is. The top has no
power grid, so the block's supply was not tried at a chip's level.

Clocks and resets
-----------------

The block has three clocks, all asynchronous to each other: ``clk`` at 900
MHz, ``hclk`` at 400 MHz and ``tck`` up to 50 MHz. Both ``clk`` and ``hclk``
must run while their resets are asserted, because their flip-flops reset
synchronously. ``rst_n`` must be held low for at least three ``clk`` cycles. The core
takes the reset at the fourth ``clk`` edge after ``rst_n`` falls, the stream
ports' flags clear one edge before, and a pixel or chunk beat that completes
at or before the third edge is lost with the tile or chunk that the reset
cuts.
``ahb_hresetn`` must be released on a rising edge of ``hclk``. At power-up
``rst_n`` and ``ahb_hresetn`` must both be asserted, with both clocks
running, because the fabric reset also starts the counter handshake from a
known state. ``trst_n`` works with ``tck`` stopped.

Power
-----

The block takes VDD and VSS from bumps on a 50 um grid (VSS offset by 25 um in
x and y) through its M8 and M9 mesh. M8 and M9 carry power only. Signals use
M1 to M7. The notch at the north-east corner is free for the panel-link block,
with no pins, cells or routing of ours in it.

On the workload (a full-rate stream, 6.04 bins per pixel) the block
draws 46.8 mW at TT and 0.7 V, 26 mW of it counted for the macros at their
specified figures. The static drop is signed off with the VDD bump grid on
the block's origin, where 8 VDD pads and 14 VSS pads lie wholly over the L:
2.04% (14.3 mV) on VDD and 1.12% (7.9 mV) on VSS, against 2.4% at this power
(run record r25). Each VDD pad then carries about 8.4 mA.

The limit is 3% of the supply per rail at 1.25 times the workload's power,
and drops in a hierarchy add. The block's own VDD drop is 2.6% at that
power, so whatever the chip adds between its bumps and the block's M9
straps (bump resistance and any redistribution) must stay within 0.4% of the
supply, 2.8 mV, at 1.25 times the workload, or 0.32% (2.2 mV) at the
workload itself.

The drop depends on where the chip's bump grid falls on the block. At 47
other offsets, sampled on a 10 um grid and more finely near the worst, the
drop stays within the limit on both nets on the current layout, at worst
2.22% on VDD (VDD grid offset by 0 and 45 um) and 2.17% on VSS (20 and
32.5 um), see r25 and r26. Offsets between the samples were not run. The block should be placed with its
origin on a VDD bump site, as signed off; for any other offset, ``make
ir_offsets IR_OFFSETS=x_y`` runs sign-off's drop check with the bumps
there.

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
MBIST_RUN's own register, which captures done, until it reads 1), then read
MBIST_STATUS. Bits 1 to 8 are the
tile-buffer macros (slot times four plus bank) and bits 9 to 12 the context
macros of lanes 0 to 3; a set bit is a failing macro. Loading another
instruction ends BIST, after which the encoder waits for a frame start.
