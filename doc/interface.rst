Musanze-ENC interface
=====================

This page gives what is seen at the ports and registers of ``musanze_enc``,
fully enough to verify the block from outside. The coding itself is defined in
``doc/plan.rst``.

Ports
-----

Every port is driven by a BUFx2 and loads 3 fF. Budgets count from the mean
clock arrival at the registers.

========================== ===== ===== ====== ======== ==================================
port                       dir   width clock  budget   meaning
========================== ===== ===== ====== ======== ==================================
``clk``                    in    1            1.111 ns core clock
``rst_n``                  in    1                     core reset, low, asynchronous
``s_axis_pix_tdata``       in    64    clk    450 ps   four pixels, x%4 = k in bits 16k+15:16k
``s_axis_pix_tvalid``      in    1     clk    450 ps
``s_axis_pix_tready``      out   1     clk    450 ps   low in reset and while no slot is free
``s_axis_pix_tlast``       in    1     clk    450 ps   last beat of a tile (beat 1023)
``s_axis_pix_tuser``       in    1     clk    450 ps   first beat of a frame
``m_axis_enc_tdata``       out   64    clk    550 ps   one chunk beat
``m_axis_enc_tvalid``      out   1     clk    550 ps
``m_axis_enc_tready``      in    1     clk    550 ps
``m_axis_enc_tlast``       out   1     clk    550 ps   last beat of a tile
``hclk``                   in    1            2.5 ns   fabric clock
``ahb_hresetn``            in    1     hclk   1.1 ns   fabric reset, low, released on hclk
``ahb_hsel`` ...           in          hclk   1.1 ns   AHB-Lite slave inputs
``ahb_hreadyout``          out   1     hclk   1.1 ns
``ahb_hrdata``             out   32    hclk   1.1 ns
``ahb_hresp``              out   1     hclk   1.1 ns   always 0 (OKAY)
``tck``                    in    1            20 ns    test clock
``tms``, ``tdi``           in    1     tck    8 ns
``tdo``                    out   1     tck    8 ns     changes on the falling edge
``trst_n``                 in    1                     TAP reset, low, asynchronous
``scan_en``                in    1                     scan shift enable
``scan_mode``              in    1                     scan test mode
``scan_in``                in    16                    chain inputs
``scan_out``               out   16                    chain outputs, 0 until stitched
========================== ===== ===== ====== ======== ==================================

Pixel input
-----------

A tile is 1,024 beats in raster order, 16 beats a row. The first beat of a
frame carries ``tuser``. ``tready`` is low while the core is in reset, while
BIST runs, while CTRL.ENABLE is 0 at a tile's first beat, and while the slot
for the next tile is still being coded. In every other cycle ``tready`` is
high. It rises at the first edge after the slot is freed, and within three
``clk`` cycles of the ``hclk`` edge at which CTRL.ENABLE becomes 1.

The core takes the reset at the fourth rising edge of ``clk`` after
``rst_n`` falls (the fifth where the fall comes too close to the first
edge), because ``rst_n`` is sampled by three flip-flops before it reaches the
core, and leaves it three or four edges after ``rst_n`` rises. ``tready``
and ``tvalid`` are registered and clear one edge earlier, at the third edge,
so a transfer can still complete at the edges up to and including the third,
while the logic behind the port is not yet in reset. A beat taken there
belongs to a tile that the reset cuts and is lost with it, and a chunk beat
taken there is part of a chunk whose rest never comes. From the fourth edge
until the core leaves reset, neither port completes a transfer, and no port
completes one at an edge at which the core takes the reset. The same holds
for BIST: both flags clear one edge before BIST takes the datapath.

After the core reset, beats are dropped (taken with ``tready`` high and
discarded) until one carries ``tuser``, so coding always restarts at a frame
start. While the input waits for ``tuser`` it is at a tile's first beat, so
CTRL.ENABLE 0 holds ``tready`` low. After the core reset or BIST the first
complete tile is coded as a frame start, even where the ``tuser`` beat that
ended the wait was lost with a discarded tile.

============================ =================================================
input                        outcome
============================ =================================================
``tlast`` on beat 1023       normal end of the tile
``tlast`` before beat 1023   the partial tile is discarded, ERROR_COUNT counts
                             it, and the next beat is beat 0 of a new tile
no ``tlast`` on beat 1023    the tile is complete and coded, ERROR_COUNT counts
                             it, and the next beat is beat 0
``tuser`` on beat 1 to 1023  the partial tile is discarded, ERROR_COUNT counts
                             it, and this beat is beat 0 of a tile that starts
                             a frame
``tuser`` on beat 0          the tile starts a frame
============================ =================================================

A discarded tile is not coded and leaves no output. Beats dropped while
waiting for ``tuser`` after the core reset are not errors. A beat with both
``tuser`` and ``tlast`` inside a tile counts twice: the tile in progress is
discarded, and the one-beat tile that the beat starts ends early and is
discarded too. Otherwise a frame start is lost with its tile when that tile
is discarded, so the next tile continues the frame before it. A frame that starts
while the previous frame's tiles are still being coded is coded after them, in
order.

Coded output
------------

The output is a sequence of 32-byte chunks, four beats each, as
``doc/plan.rst`` defines them. All chunks of tile t come before any of tile
t+1, and ``tlast`` marks the last beat of tile t. The lanes' chunks of one tile
interleave in a free order, and each lane's chunks keep their own order.
``tvalid`` is low while the core is in reset or BIST runs. Once ``tvalid`` is
high, the beat and ``tlast`` hold until taken.

The stream carries no mark of a cut, and a chunk that a core reset or BIST
cuts never gets its other beats. A receiver learns of a core reset or BIST
from outside the stream. It drops the partial chunk and the cut tile, takes
the next beat as the first of a chunk, and decodes from the next chunks with
the frame-start flag.

Configuration registers
-----------------------

AHB-Lite slave, 32-bit registers on word addresses of ``ahb_haddr``. Every
transfer completes with OKAY. Reads and writes of 32 bits are intended; a
narrower write updates CTRL only if it covers byte 0. An address phase is
taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.

======= =============== ==== ============ ===========================================
offset  name            type reset        fields
======= =============== ==== ============ ===========================================
0x000   ID              RO   0x4D45_4E43  block identity
0x004   CONFIG          RO   0x0000_0604  [3:0] lanes (4), [11:8] log2 of tile side (6)
0x008   CTRL            RW   0x0000_0001  [0] ENABLE: 0 stops the input at the next
                                          tile boundary
0x00C   STATUS          RO   \-           [0] core out of reset, [1] BIST running
0x010   TILE_COUNT      RO   0            tiles sent (``tlast`` beats) since core reset
0x014   BIN_COUNT       RO   0            bins coded by all lanes since core reset,
                                          modulo 2^32
0x018   ERROR_COUNT     RO   0            malformed tiles since core reset
other   reserved        \-   \-           read 0, writes ignored, OKAY
======= =============== ==== ============ ===========================================

The counters count on ``clk``, and a counter moves one to three ``clk``
cycles after the port event that it counts. A read of a counter holds
``ahb_hreadyout`` low while a request and acknowledge handshake takes a
snapshot of all three on ``clk``, and returns the snapshot. At the rated
clocks that takes three or four wait states with the handshake idle, five
to seven for a read right behind another counter read, one or two more
where a counter's carry is pending, and six to twelve for a read in the
first cycle after the fabric reset, whatever transfer the master presents
behind the read. Two reads of one counter while it changes
each return a value that it held at some point between the read's address
phase and its completion. While the core is in reset (STATUS bit 0 low), a
counter read returns 0 at once. STATUS bit 0 reaches ``hclk`` through two
flip-flops, so it rises two or three ``hclk`` cycles after the core leaves
reset, and a counter read in that time returns 0 at once. A counter read
that the core reset reaches before its snapshot is taken returns 0. After
the fabric reset a counter read waits until the handshake has settled,
which the figure above includes. STATUS
and CTRL answer in one cycle. Every other transfer completes with no wait
state.

STATUS bit 0 follows the core reset alone and reads 1 during BIST. Bit 1 is
high from BIST's start until MBIST_RUN is no longer the instruction, after
done too. During BIST a counter read returns its count.

Test access port
----------------

IEEE 1149.1 TAP with a 4-bit instruction register, captured as 0101.

============ ====== ============================================================
instruction  code   data register
============ ====== ============================================================
IDCODE       0010   32 bits, 0x10E4_C001; the instruction after reset
BYPASS       1111   1 bit; also every code not listed here
MBIST_RUN    1000   1 bit, captured as done; BIST runs while this is the
                    instruction
MBIST_STATUS 1001   13 bits: bit 0 done, bits 1 to 12 the fail bits of macros 0
                    to 11, captured in Capture-DR and shifted out from bit 0
============ ====== ============================================================

Macros 0 to 7 are the tile-buffer macros, slot times four plus bank, and
macros 8 to 11 the context macros of lanes 0 to 3. A run starts when
MBIST_RUN becomes the instruction (Update-IR). Done rises 5,131 ``clk``
cycles after the TAP raises the request (two cycles of synchronizer, one to
start, 5,120 March operations and eight to drain), and the fail bits
hold. Loading MBIST_RUN again
while it is the instruction keeps the request high, so the run carries on
without a restart and a finished run still reads done. The run is polled
through MBIST_RUN's own register, which captures done. Loading another
instruction ends the run, or aborts it with done low if it has not
finished, and the encoder restarts as after a core reset, waiting for a
frame start. Done and the fail bits stay readable through MBIST_STATUS
until the next run starts or the core is reset, so a TAP reset after a
finished run leaves them as they are. Where MBIST_STATUS captures done 0, its
fail bits read 0. BIST leaves TILE_COUNT, BIN_COUNT and
ERROR_COUNT as they are.

The request reaches the core through a synchronizer, so the pixel input and
the coded output stop within one ``tck`` cycle and 20 ``clk`` cycles of
Update-IR. A transfer that completes before then belongs to a tile or chunk
that BIST cuts and is lost with it. After a core reset with MBIST_RUN still
the instruction, BIST starts again a few cycles after the release, and the
input can take up to two beats before it does, while the datapath is out
of reset. Those beats are dropped, and a frame start among them is lost
with its tile. MBIST_RUN loaded while the core is in reset starts its run in
the same way, after the release. ERROR_COUNT may or may not count a
malformed tile whose last beat is taken after Update-IR and before the input
stops.

The manufacturer field of IDCODE (bits 11:1) is 0 and names no JEP106 maker.
The TAP has the state machine, instruction register, BYPASS and IDCODE of
IEEE 1149.1 but no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are
not provided and their codes select BYPASS.

Where requests meet
-------------------

========================================== ===================================
case                                       outcome
========================================== ===================================
two bins of one context word in the coder  each bin sees every earlier bin's
at distance 1, 2, 3 or more                update, the other half of the word
                                           included
two lanes read one bank in one cycle       one is granted, round robin among
                                           lanes; the other waits; cache fills
                                           wait for the lanes
a lane read and a cache fill on one bank   the lane first
the input and the lanes on one slot        never: the input fills the other
                                           slot and waits for it to be freed
AHB access while the core is in reset      CTRL and STATUS work; counters read
                                           0 at once
BIST request while coding                  coding stops, output and input go
                                           quiet within one ``tck`` cycle and
                                           20 ``clk`` cycles, and after BIST
                                           the encoder waits for a frame start
counter read while it changes              a value that it held during the
                                           read
``tuser`` or ``tlast`` out of place        as in the pixel input table
chunks of several lanes in one tile        free order, each lane in order
========================================== ===================================
