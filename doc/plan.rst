Musanze-ENC specification
=========================

Musanze-ENC is a lossless progressive encoder for 16-bit grayscale frames.
Frames arrive as 64x64 tiles on a 64-bit AXI4-Stream, four pixels a beat.
Each tile is stored in a double-buffered tile buffer, walked as an
interpolation pyramid from the coarsest level down, and split over four coding
lanes. Each lane predicts its pixels, binarizes the residual with an adaptive
Golomb code and codes every bin with a binary arithmetic coder. A byte packer
merges the lane sub-streams as tagged chunks onto a 64-bit AXI4-Stream output.
The block is one flat level in ASAP7, clocked at 900 MHz, with 12 SRAM macros.

This page is the specification. Ports and registers are listed in
``doc/interface.rst``, the review of the plan in ``doc/design_review.rst``,
and the notes for chip integration and the test floor in
``doc/integration.rst``. The reference model in ``model/`` follows this page
bit for bit, and where the two disagree this page is right.

Coding
------

Tile and coding order
~~~~~~~~~~~~~~~~~~~~~

A tile is 64x64 pixels, with x to the east and y to the south. Pixel (x, y)
of a tile arrives in beat ``16*y + x/4`` of the tile, in bits
``16*(x%4)+15`` down to ``16*(x%4)``.

A tile is coded in seven steps, coarsest first. Within a step the pixels go in
raster order (y, then x). The n-th pixel of the tile in coding order, counted
from 0 over all seven steps, goes to lane ``n % 4``.

===== ============ ====== ========================================= ======
step  kind         stride pixels (x, y)                              count
===== ============ ====== ========================================= ======
0     coarse grid  8      x%8 = 0 and y%8 = 0                        64
1     diagonal     4      x%8 = 4 and y%8 = 4                        64
2     axial        4      (x%8, y%8) = (4, 0) or (0, 4)              128
3     diagonal     2      x%4 = 2 and y%4 = 2                        256
4     axial        2      (x%4, y%4) = (2, 0) or (0, 2)              512
5     diagonal     1      x and y odd                                1024
6     axial        1      (x%2, y%2) = (1, 0) or (0, 1)              2048
===== ============ ====== ========================================= ======

Every row of every step holds a multiple of four pixels, so each row starts
on lane 0.

Neighbours
~~~~~~~~~~

Every pixel is predicted from four neighbours n0 to n3, all of which belong to
earlier steps or, in step 0, come earlier in the same step. The encoder reads
them from the tile buffer, so it never needs a decoded value.

In a diagonal step with stride s the neighbours are n0 = (x-s, y-s),
n1 = (x+s, y+s), n2 = (x+s, y-s) and n3 = (x-s, y+s), that is NW, SE, NE and
SW. In an axial step they are n0 = (x, y-s), n1 = (x, y+s), n2 = (x-s, y) and
n3 = (x+s, y), that is N, S, W and E. A coordinate that leaves the tile is
reflected on its own axis: x+s = 64 becomes x-s, and x-s = -s becomes x+s,
and likewise for y. For example, pixel (60, 60) of step 1 takes (56, 56) for
NW, NE, SW and SE alike.

Step 0 works on the 8x8 grid of coarse pixels, with i = x/8 and j = y/8, and
uses the causal neighbours of the lossless JPEG standard: n0 = a (west),
n1 = b (north), n2 = c (north-west) and n3 = d (north-east). At the edges the
standard's rules apply, as the reference paper (A Low Power, Fully Pipelined
JPEG-LS Encoder for Lossless Image Compression, section II) takes them from
the standard:

* in row j = 0, b = c = d = 0, and a is 0 for i = 0 and the western pixel
  otherwise;
* in column i = 0 of a later row, a = b, and c is the coarse pixel (0, j-2),
  or 0 in row j = 1;
* in column i = 7 of a later row, d = b.

Prediction and residual
~~~~~~~~~~~~~~~~~~~~~~~

All sums are exact integers. In steps 1 to 6 the three gradients are
D1 = n0 - n1, D2 = n2 - n3 and D3 = n0 - n2. The prediction interpolates along
the pair with the smaller difference::

    pred = (n0 + n1 + 1) >> 1   if |D1| <= |D2|
    pred = (n2 + n3 + 1) >> 1   otherwise

In step 0 the gradients are D1 = d - b, D2 = b - c and D3 = c - a, and the
prediction is the median predictor: min(a, b) if c >= max(a, b), max(a, b) if
c <= min(a, b), and a + b - c otherwise.

The residual is taken modulo 2^16, as a 16-bit two's complement number
e in -32768 to 32767, so e = ((x - pred + 32768) mod 65536) - 32768. It is
mapped to M = 2e for e >= 0 and M = -2e - 1 for e < 0, so M lies in 0 to
65535.

Classes and statistics
~~~~~~~~~~~~~~~~~~~~~~

Each gradient is quantized by its magnitude with the reference's thresholds
for 16-bit samples, T1 = 18, T2 = 67 and T3 = 276: q(D) is 0 for D = 0,
1 below T1, 2 below T2, 3 below T3 and 4 otherwise. The activity
S = q(D1) + q(D2) + q(D3) lies in 0 to 12. In steps 1 to 6 the class is S.
In step 0 the class is 13 for S <= 2, 14 for S <= 6 and 15 otherwise.

Each lane keeps its own statistics A (22 bits) and N (7 bits) for each of the
16 classes, in flip-flops. Before a pixel is coded, its Golomb parameter is
the smallest k in 0 to 16 with ``N << k >= A`` (16 if none). After it::

    A = A + |e|
    if N == 64: A = A >> 1; N = N >> 1
    N = N + 1

A and N start at 1024 and 1 for every class at each frame start and after the
core reset. A pixel sees the update of every earlier pixel of its lane,
however close behind it runs, which is the reference's rule for consecutive
samples that share a context (section II.B).

Binarization
~~~~~~~~~~~~

The mapped residual is coded with the length-limited Golomb code of the
standard for 16-bit samples (limit 64, 16 bits a sample). With
q = M >> k:

* for q < 47, q bins of 0, one bin of 1, then the k low bits of M, most
  significant first (q + 1 + k bins);
* otherwise 47 bins of 0, one bin of 1, then the 16 bits of M - 1, most
  significant first (64 bins).

Each bin has a position from 0 to 15. Bin i of the unary part, the closing 1
included, has position min(i, 11). Of the k suffix bits, the first has
position 12, the second 13 and the rest 14. The 16 escape bits have
position 15. The context of a bin is ``16*class + position``, one of 256.

Probability estimates
~~~~~~~~~~~~~~~~~~~~~

Each context holds two 16-bit estimates of P(bin = 1), a fast one F and a slow
one S, in units of 2^-16. Both start at 32768. The coder codes a bin with
p = (F + S) >> 1 and q8 = max(1, p >> 8), and then updates both::

    bin 1:  F = F + ((65535 - F) >> 4)    S = S + ((65535 - S) >> 7)
    bin 0:  F = F - (F >> 4)              S = S - (S >> 7)

Contexts 2i and 2i+1 share word i of the lane's context macro. Context 2i
lies in bits 31:0 of the word and context 2i+1 in bits 63:32, each with F in
its low 16 bits and S in its high 16 bits. Every context is set to its start
value at each frame start and after the core reset.

Range coder
~~~~~~~~~~~

Each lane codes its bins of a tile with its own range coder, whose state is a
16-bit range R, a 17-bit low L (bit 16 is the carry), a cache byte with a
valid flag, and a count of pending 0xFF bytes. At the start of each tile
R = 0xFFFF, L = 0, the cache is empty and the count is 0. A bin b is coded
with::

    split = (R >> 8) * q8            (1 <= split <= R - 1)
    if b == 1:  R = split
    else:       L = L + split;  R = R - split
    if R < 256: shift_low();  R = R << 8

where shift_low moves the top byte of L out::

    top = (L >> 8) & 0xFF;  carry = L >> 16
    if cache is empty:             cache = top          (carry is 0 here)
    elif carry or top != 0xFF:     emit (cache + carry) & 0xFF
                                   emit count bytes of (0xFF + carry) & 0xFF
                                   cache = top;  count = 0
    else:                          count = count + 1
    L = (L & 0xFF) << 8

After a lane's last bin of a tile it flushes with three calls of shift_low;
the cache byte left after the third is dropped. A flush always emits at least
two bytes. The state is then cleared for the next tile, while the context
estimates and the class statistics carry on until the next frame start.

The decoder in ``model/`` starts with C = the first two bytes, R = 0xFFFF,
and for each bin computes split alike, takes b = 1 and R = split if C < split,
else b = 0, C = C - split and R = R - split, and on R < 256 shifts R and C
left by 8 and takes the next byte (0 past the end) into C.

Chunks and the output stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane cuts its bytes of a tile into chunks of 30 payload bytes. A chunk is
32 bytes: header byte 0 holds the lane in bits 2:0, the frame-start flag in
bit 3 and the end-of-tile flag in bit 4 (bits 7:5 are 0); header byte 1 holds
the payload count; bytes 2 to 31 hold the payload, with unused bytes 0. Every
chunk but a lane's last of a tile is full (count 30). The last has the
end-of-tile flag and 1 to 30 bytes, so a lane sends at least one chunk in every
tile. The frame-start flag is set on the first chunk of each lane in the first
tile of a frame.

A chunk goes out as four beats, chunk byte i in beat i/8, bits
``8*(i%8)+7`` down to ``8*(i%8)``. All chunks of tile t are sent before any
chunk of tile t+1, and ``m_axis_enc_tlast`` marks the last beat of the last
chunk of tile t. Within a tile the lanes' chunks interleave in an order that
depends on timing, and each lane's chunks keep their own order. A receiver
sorts them by the lane field.

Frames
~~~~~~

A frame is the run of tiles from one that starts with ``s_axis_pix_tuser`` up
to the next such tile. At each frame start every lane sets its 128 context
words and its class statistics to their start values before it codes the
frame's first bin.

Architecture
------------

Units
~~~~~

================ ============================================================
module           job
================ ============================================================
``musanze_enc``  top level, ``LANES`` = 4
``pix_in``       AXI4-Stream slave, parity split into two banks, tile and
                 frame markers, slot handshake, malformed-input handling
``tile_buf``     two slots of four ``sram_256x64`` each, with collars
``pyr_walker``   coding-order coordinates into each lane's queue, row-cache
                 filling, slot release
``bank_xbar``    grants lane reads and cache fills, one per bank a cycle,
                 routes each word with its neighbours into the lane
``enc_lane``     read credit, predictor, context modeler, binarizer, range
                 coder, context macro, byte emitter, two chunk slots
``byte_pack``    tile-ordered round robin over lanes, AXI4-Stream master
``ahb_cfg``      AHB-Lite slave on ``hclk``, counters by handshake
``mbist_ctrl``   March C- sequencer, broadcast to one collar per macro
``jtag_tap``     IEEE 1149.1 TAP on ``tck``
wrappers         ``sram_256x64``, ``sram_128x64_2p``, ``clk_gate``,
                 ``sync_2ff``, ``reset_sync``
================ ============================================================

LANES is fixed at 4. Four lanes are what the requirements plan, and the
tile buffer's bank 0 supports no more: steps 0 to 4 read their 1,024 pixels
and 384 row-cache words all from bank 0, so six lanes would need about 1,410
bank cycles where they code the same pixels in 1,024, and a tile would take
at least 4,480 cycles, near 0.91 bins per lane and cycle. Six lanes would
also make 14 macros against twelve BIST fail bits.

The planned size of about 50,000 instances does not hold. With four lanes the
placed netlist has about 73,000 cells before the clock tree and hold repair
(the runs record gives each count). The lanes come close to their estimates at
about 8,600 cells each, but the front end is about 27,000 cells where 7,500
were estimated, because the row cache that keeps the lanes fed holds 4,096
flip-flops, each lane gathers its neighbours through its own 16-bit read port,
and the cache had to grow by a quarter to reach the sustained rate. Cutting it
would cost the throughput target, so the planned size is corrected instead.
The locked ceiling of 100,000 cells still holds.

Tile buffer
~~~~~~~~~~~

Each slot is four macros, banked by pixel parity: bank
``b = 2*(y%2) + (x%2)``. Pixel (x, y) lies in word ``(y>>1)*8 + (x>>3)`` of
its bank, at position ``(x>>1)%4``, bits ``16*position+15`` down to
``16*position``. Bank 0 holds steps 0 to 4, bank 3 step 5, and banks 1 and 2
step 6. Slot 0 is macros 0 to 3 and slot 1 macros 4 to 7, macro
``4*slot + bank``.

``pix_in`` writes one slot while the lanes read the other. A pair of beats of
one row (x from 8m to 8m+7) fills word ``(y>>1)*8 + m`` of the even-x bank and
of the odd-x bank, both written from flip-flops in the cycle after the second
beat is taken. A slot is
handed to the walker when its last beat is written, and returns to the input
once every read of its tile, lane reads and cache fills alike, has been
granted. The input takes the next tile into the other slot, and holds
``s_axis_pix_tready`` low at a tile's first beat while that slot is not free.

Front end
~~~~~~~~~

Reads are issued by the lanes, on demand. The walker feeds each lane a queue
of four pixels, each with its coordinates, its four neighbours, the step, the
tile's first-of-frame flag and a flag for the lane's last pixel of the tile.
It gathers the neighbours, one a cycle, from a row cache of 20 units of 16
pixels. Row r of the tile, taken from bank 0 for even r and bank 3 for odd r,
holds the 32 pixels with x of r's parity. Steps 0 to 4 read only half of such
a row: steps 0 to 3 the pixels with x%4 = 0 of the rows with y%4 = 0, and step
4 the pixels with x%4 = y%4 of the even rows. Their fills keep that half in one
unit, and steps 5 and 6 keep whole rows in two units. A tile is filled as 144
rows in order of first use: 16 half rows for steps 0 to 3, 32 half rows for
step 4, the 32 even rows for step 5 and all 64 rows for step 6. A fill replaces
the unit filled 20 units before it and waits until no lane still reads that
word, so a lane may run ahead of the others by about eight rows in steps 5 and
6. A lane whose head pixel's neighbours are not yet in the cache waits.

Each lane reads the cache through a port of its own, with a 9-bit select of
unit and pixel. The 320 pixels are read as two parts, the low 256 by the
select's low eight bits and the top 64 by its low six, with bit 8 choosing
between them. A select past the last pixel (bit 8 set and bit 7 or 6 set)
therefore reads a pixel of the top 64 rather than an undefined value. No read
that the walker uses goes past the last pixel, which an assertion in the
walker checks in every bench run.

The crossbar grants at most one read per bank in a cycle: lanes round robin
first, cache fills after them. A granted lane read returns, one cycle later,
the pixel and its four neighbours (with the edge rules above applied) in the
lane's input register.

Lane pipeline
~~~~~~~~~~~~~

======= ==================================================================
cycle   stage
======= ==================================================================
0       the tile-buffer macro captures the lane's read address
1       crossbar, lane input register (pixel, neighbours, step, flags)
2       predictor: gradients, direction, prediction, residual
3       context modeler: quantization, class, A and N, k, M, bin count
4       binarizer presents the pixel's first bin and its context
5       coder stage A: context word address into the context macro
6       coder stage P: read data and forwarding into the P register
7       coder stage C: range update, renormalization, estimate update
8       coder stage W: masked write of the updated word
======= ==================================================================

A two-pixel queue sits between the context modeler and the binarizer. Stages
0 to 3 never stall, and the read credit guarantees room in that queue.

**Read credit.** Let B be the bins still to be presented by the binarizer in
this cycle and after, for every pixel already past stage 3, plus three for
each pending tile flush and the cycles left of a context initialization. Let
P be the pixels held by the binarizer and the queue. A lane requests the read
of its head pixel in cycle t only if its previous read was at t-4 or earlier,
B <= 11 and P <= 2. Its first bin then reaches stage A within
``5 + max(0, B - 4) <= 12`` cycles of the read, and the pixel finds a queue
place in cycle t+4 even if the binarizer has stalled. A head pixel that starts
a frame is not requested until the lane's back end is empty and its context
initialization is at most 11 cycles from its end.

**Latency.** With an idle coder a pixel's first bin reaches stage A five
cycles after its read. The latency is measured from the cycle in which the
macro captures the read address to the cycle in which the first bin is in
stage A, and the bench checks it for every pixel while the lane is not
stalled: at most 12 cycles.

**Context forwarding.** Stage P reads word ``ctx >> 1``. Stage C's updated
word, the W register and the word written at the last clock edge each carry
the whole merged 64-bit word, and stage P takes the youngest of them whose
address matches, ahead of the macro's data. That covers a bin of the same
word one, two and three cycles later; the third is the read captured at the
write's own edge, which the macro leaves undefined. From four cycles the
macro's data is right. Writes use the bit mask, so a write never rewrites the
other half of the word. The macro's read data passes only the half-word select
and the forwarding mux before the P register.

**Stall.** When the lane's byte path is full the whole back end, binarizer to
stage W, stalls. While stalled, the context macro reads the address of the
bin in stage P every cycle and no write is made, so the P register never
relies on read data held over from an earlier cycle.

**Bytes.** Stage C updates the range and shifts the low register, and stage W
resolves the byte that left it: at most one run a bin, the cache byte and
``count`` repeated bytes. Keeping the cache, the 17-bit count and the emit
decision in stage W keeps them off the range loop. A four-entry run queue
passes runs to the byte emitter, which places one byte a cycle into the
current chunk. A lane has two chunk slots. When both are full the emitter
waits, and the lane stalls once the run queue is full too.

**Initialization.** After the core reset and at each frame start the lane
writes the start value to all 128 context words, one a cycle, through the
write port, and resets its class statistics. The back end holds ``op_stall``
high while it initializes.

**Arithmetic.** Two choices keep the coder's loops within a cycle. q8 is
formed from the top seven bits of F and S and a carry and clamp bit, which is
exactly ``max(1, ((F + S) >> 1) >> 8)`` without an adder ahead of the
product. Range and low are stored before their renormalization shift, with a
flag each, and the shift is applied when the next bin reads them.

Throughput and latency budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane presents one bin a cycle, back-to-back bins of one context included.
In steps 5 and 6 a lane runs without a bubble on pixels of four bins or
more. Steps 0 to 4 take their 1,024 pixels and 384 row-cache words from bank
0, one read a cycle, so they share 1,408 reads a tile, and there a lane runs
without a bubble only from about 5.5 bins a pixel. The workload run codes the
ten radiograph tiles of the workload case, at 6.04 bins a pixel. Four lanes
give 3.6 Gbin/s at 900 MHz, which is 600 Mpixel/s at six bins a pixel.

A tile takes as long as its busiest lane. Lane 3 takes the last pixel of
every row, so on smooth images it codes 5 to 10% more bins than the others
and the rate falls by about that much. A smooth radiograph-like image with
noise, at 6.1 to 6.3 bins a pixel, codes at 0.932 to 0.964 bins per lane and
cycle.
A tile loads in 1,024 cycles and codes in about 6,144 with four lanes. The
sustained figure that the specification asks for is 0.95 bins per lane and
cycle over the workload run.

Clocks, resets and modes
------------------------

Everything but the AHB registers and the TAP runs on ``clk``. Configuration
crosses from ``hclk`` to ``clk`` as a quasi-static bit through ``sync_2ff``;
counters go back through a request and acknowledge handshake. The BIST request
crosses from ``tck`` to ``clk`` through ``sync_2ff``, and done crosses back
through ``sync_2ff`` and qualifies the stable fail bits.

Flip-flops on ``clk`` and ``hclk`` have synchronous resets, because ASAP7 has
no scan flip-flop with an asynchronous reset. Both clocks must run while their
reset is asserted.

===================== =======================================================
reset                 what it does
===================== =======================================================
``rst_n`` alone       sampled by three flip-flops in ``reset_sync``, on both
                      edges, so the core takes the reset at the fourth
                      ``clk`` edge after the pin falls. Only in scan mode
                      does the pin drive the core reset directly. Every
                      ``clk`` flip-flop resets but the fail bits and those
                      that the configuration slave shares with ``hclk``
                      (the copy of CTRL.ENABLE, the counter handshake and
                      its snapshot), the tile buffer is emptied, and a BIST run is abandoned with
                      done low, so MBIST_STATUS reads no fail bits.
                      ``s_axis_pix_tready`` and ``m_axis_enc_tvalid`` take an
                      early reset from the second and third flip-flops, so
                      they clear at the third edge, one before the core,
                      and stay low until release (interface, Pixel input). After release the
                      lanes initialize their contexts and ``pix_in`` drops
                      beats until one carries ``s_axis_pix_tuser``. AHB
                      registers keep their values, counter reads return 0
                      while the core is in reset, and the TAP is untouched.
                      If MBIST_RUN is still the TAP instruction, BIST starts
                      again after release.
``ahb_hresetn`` alone released on an ``hclk`` edge as AMBA requires and used
                      directly as ``ahb_cfg``'s synchronous reset. CTRL
                      returns to its reset value and a counter read in flight
                      is abandoned. A transfer in the first cycle after
                      release is taken, and the next counter read waits for
                      a fence through ``clk`` that clears the handshake. The
                      core and TAP carry on.
``trst_n`` alone      clears the TAP's own flip-flops asynchronously, even with
                      ``tck`` stopped, so IDCODE is the instruction and the
                      BIST request is low. A BIST run in progress is
                      abandoned, with done low, and the datapath restarts as
                      after ``rst_n``.
===================== =======================================================

========= ======================== =================================== =============================
mode      clocks                   held by case analysis                timed
========= ======================== =================================== =============================
``func``  clk 1.111 ns, hclk 2.5   ``scan_mode`` 0, ``scan_en`` 0       all functional paths, BIST
          ns, tck 20 ns                                                 select's included
``shift`` clk and hclk 10 ns,      ``scan_mode`` 1, ``scan_en`` 1       scan shift through the chains
          one tester clock, tck 20
``bist``  as ``func``              ``scan_mode`` 0, ``scan_en`` 0,      BIST paths to the macros
                                   BIST select 1
========= ======================== =================================== =============================

The BIST select is the output of a flip-flop in ``mbist_ctrl``
(``u_mbist/bist_sel_q``); the constraints name its pin.

The block is one flat level with no partitions, so the timing that sign-off
reports is the flat timing of the whole block, and no timing views of parts of
it are written. For the chip, the block itself gets a LEF abstract and Liberty
timing views of functional mode and of scan shift at SS and at FF, each corner
written in a session of its own and without the ports' driving cell, which the
chip's constraints give, with the block's derates in every arc (see the
integration notes). The shift views leave ``scan_en`` free, so that its own
arcs are in them. The abstract's size is the bounding box, and it has no shape
over the notch.

Each clock has its own tree, and the macros' clock pins hang on the ``clk``
register tree rather than on a tree of their own, so that a macro is clocked
with the flip-flops around it. The ``clk`` tree must reach every flip-flop and
macro clock pin within 350 ps at SS, with at most 40 ps between the earliest
and the latest, measured on the extracted parasitics without derates. The
DLLx1 lockup latches are not counted in that skew. They open on the falling
edge, sit only in shift paths, and are timed by the shift mode.

Test
----

**Memory BIST.** ``mbist_ctrl`` sits by the TAP. On the synchronized request
it takes the macros (BIST select high, which holds the datapath in reset) and
broadcasts March C- operations through two pipeline registers to a collar
beside each macro: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1,
w0), down(r0), once with a solid background and once with a checkerboard
(bit j of word a is ``background ^ (j%2) ^ (a%2)``). The single-port tile
buffer macros run over 256 words and the context macros over their 128,
ignoring operations at higher addresses. Each collar compares read data
locally into a sticky fail bit. Done rises 5,131 cycles after the request,
under 6 us at 900 MHz. Fail bits 0 to 7 are the tile-buffer macros ``4*slot + bank`` and
bits 8 to 11 the context macros of lanes 0 to 3. The request's fall ends the
run, drops BIST select and lets the datapath restart as after the core reset.

**TAP.** A 4-bit instruction register, captured as 0101, with BYPASS (1111
and every unlisted code), IDCODE (0010, the reset instruction), MBIST_RUN
(1000) and MBIST_STATUS (1001). MBIST_RUN selects a one-bit register and
raises the BIST request while it is the instruction. MBIST_STATUS selects a
13-bit register captured as done in bit 0 and fail bits 0 to 11 in bits 1 to
12, shifted out from bit 0. The TAP's flip-flops are cleared by ``trst_n``
and stay off the scan chains. TDO changes on the falling edge of ``tck``.

**Scan.** Every flip-flop but the TAP's is replaced by a scan flip-flop after
the floorplan, and 16 chains are stitched by location after global placement.
Fifteen chains each stay within one arm of the L, and the sixteenth crosses
the inner corner and takes the remainder of both arms, so all lengths lie
within 2% of each other. A DLLx1 lockup latch stands wherever a chain passes
between ``clk`` and ``hclk``. No chain ends on a synchronizer's first stage.
Clock gates take ``scan_en`` on their test enable, and ``scan_mode`` bypasses
``reset_sync`` so that the core reset is controlled from ``rst_n``.

In a capture cycle only ``clk`` or only ``hclk`` is pulsed, never both: the
functional crossings between them are live in capture and no mode times them
together, so pulsing both could capture a value that the pattern does not
expect.

Floorplan
---------

The outline is an L: a bounding box W by H with a notch W/3 by 0.4H cut from
its north-east corner for the panel-link block. The core area is the
synthesized cell area after scan plus the macro area (6,742 um2), divided by
the starting utilization of 53%. No pin lies on the notch edges.

The bounding box is kept square, so that both arms of the L reach equally far
and neither the path from the pixel pins on the west edge to the output pins
in the south-east nor the lane buses across the inner corner are longer than
the area asks. The box is widened only where the west arm could not hold the
tile buffer's four columns and two channels. The floorplan script derives the
figures from the synthesized area on every run, so they move with the
netlist. At RTL freeze (see below), 11,507 um2 of cells after scan and the
macros give W = H = 204.66 um on the 0.54 um outline grid, a notch of 68.58
by 82.08 um, and an L core of 34,507 um2 inside a 2.16 um margin, at 52.9%
starting utilization.

Data flows from the west edge through the tile buffer, south through the
crossbar, and out at the south edge. The tile-buffer macros stand in the north
of the west arm, two rows of four, with column b holding bank b of both slots
and column pairs facing a shared channel (MY on the left, R0 on the right)
that holds the bank muxes and BIST collars. The walker and crossbar sit south
of them toward the inner corner, lanes 0 and 1 share the strip below them in
the west arm, side by side, and lanes 2 and 3 stand one above the other in the
south-east arm, each in a soft region guide that reaches half-way up to the
notch. Each context macro sits flush with the core edge of its lane, unrotated,
with its pins toward the lane: lane 0's on the west edge, lane 1's on the
south edge and those of lanes 2 and 3 on the east edge. The packer sits by the
output pins and ``ahb_cfg`` by the AHB pins. Every macro has a 1.08 um halo
free of rows and a 3.24 um keep-out in front of its pins, where global
placement holds cell density under 10% so that hold buffers find room later.
The field between the lanes and those keep-outs, where the walker's row cache
stands, is held to at most 60% density in the second pass of global
placement, since the cache's read multiplexers and gated clocks need more
routing per cell than the rest of the core.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over
logic and macros, and an M8 and M9 mesh that carries power only. The via
stacks from the rails to the M5 straps keep their M3 and M4 pads on the
routing tracks. M6 and M8
both run horizontally, so sparse M7 straps (0.544 um wide, a pair every
21.6 um) join them. VDD bumps
stand on a 50 um grid and VSS bumps on the same grid shifted by 25 um in x and
y, each a 20 um square pad fed at the M9 straps under it.

Power and IR drop
~~~~~~~~~~~~~~~~~

The drop limit is 3% of the 0.7 V supply on each rail at 1.25 times the
workload's power, which is 2.4% or 16.8 mV at the workload's own power. The
macros count 26 mW (8 x 2.5 + 4 x 1.5 mW). Sign-off's power analysis of the
workload run at TT gives 46.8 mW in all (run record r25; 47.2 mW in r24,
46.7 mW in r21, 47.1 mW in r09 and r16), so the logic takes about 21 mW, and the block draws 67 mA from
0.7 V, about 1.1 W/mm2 over its 41,886 um2.

Only a pad that lies wholly over the L feeds the block. With the VDD grid on
the block's origin, the pads centred on x or y = 0 or 200 um overhang the
204.66 um outline, so 8 VDD pads and 14 VSS pads feed it. Each VDD pad then
carries about 8.3 mA and each VSS pad 4.8 mA, so VDD is the harder rail. The
grid must bring every cell within 16.8 mV of its VDD pads at that current,
an effective resistance of about 2 ohm from a pad to the farthest cell that
it feeds, through the mesh, the M5 to M7 straps and the rails. For that the
M8 and M9 straps are 1.6 um wide with a VDD and VSS pair every 10.8 um, the
M5 and M6 straps pair every 5.4 um, and the M7 straps pair every 21.6 um. The
10.8 um pitch also keeps at least one M9 strap of each net under every pad,
wherever the pad falls on the 50 um grid.

Sign-off's static analysis of the routed block gives 14.3 mV (2.04%) on VDD
and 7.9 mV (1.12%) on VSS (sign-off run of r25; 2.06% and 1.19% in r24,
2.05% and 1.11% in r21, 2.08% and 1.16% in r16 and r17). The worst
VDD node is lane 2's context macro at the east edge (198.3, 31.8 um), about
50 um from the nearest VDD pad at (150, 50 um), because the pads at x = 200
um overhang the outline. With the bump grid offset from the origin, the
number of pads over the L changes, and r25 and r26 give the drop at
sampled offsets. Drops add across a hierarchy, so the 0.32% left on VDD at the
workload (0.4% at 1.25 times) is what the chip may add above the block's
straps, which the integration notes state.

RTL freeze
----------

The RTL is frozen as of commit 17da099: the units, the two-pixel queue and
read credit, the row cache of 20 units and the instantiated reset bypass all
pass the bench, and the whole flow reaches GDS with timing met in every mode.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Changes after freeze:

* An assertion in the walker that every neighbour a lane takes from the row
  cache names one of its 320 pixels. The reason is the equivalence job's
  finding that the cache's 9-bit select can address past them, where the
  RTL reads x (a row of the pending list until run record r14). The
  assertion adds no logic: synthesis writes the same netlist byte for byte.
* The row cache's read split into the low 256 and the top 64 pixels, so that
  a select past the last pixel reads a defined pixel (see Front end). The
  reason is the same finding: the reference that the equivalence job builds
  from the RTL held x there, and the job had to take it as don't-care. With
  the change the reference holds no x in the cache, and the job proves the
  netlist with every x of the reference free. Synthesis grows from 68,082 to
  68,425 cells (16,932.4 to 16,952.6 um2); the outline at freeze is
  unchanged.
* A third flip-flop in the core reset's synchronizer, and an early reset of
  the stream ports' flags, taken from the synchronizer's second and third
  flip-flops and from the value that the BIST select takes at the next
  edge, so that ``tready`` and ``tvalid`` clear one edge before the
  datapath takes the core's or BIST's reset and leave it with the datapath.
  The reason is a failing test: the random reset runs (run record r19)
  showed a transfer at the edge at which the core takes the reset, and an
  assertion added to the top level, that no stream port completes a
  transfer at an edge at which the datapath takes a reset, failed on the
  RTL before the change in 4 of 16 random core-reset runs and in 11 of 24
  random BIST runs (run record r21). The core now takes the reset one edge
  later; nothing changes at the ports at the reset's fall. Synthesis gives
  68,129 cells and 16,215 registers (16,932.0 um2); the outline at freeze
  is unchanged.
* The counter handshake of ``ahb_cfg`` moves only in turn. Only the fabric
  reset clears the request, and it raises a fence through ``clk`` that
  later requests wait for. The acknowledge rises only on a request, and a
  read completes only on the answer to its own request.
  The reason is a failing test: a read after a fabric reset that cut a
  read, or after a core reset, could complete on the acknowledge of the
  earlier request and return its snapshot (``ahb_snapshot_cut``, 68 of 400
  reads, ``ahb_snapshot_core``, 14 reads in 5 of 300 tries, run record
  r24).
* The ``clk`` copy of CTRL.ENABLE is no longer reset by the core reset,
  which set it to 1 for two cycles after the release and let a waiting
  tile in while CTRL held 0 (``reset_enable``, r24).
* ``pix_in`` codes the first complete tile after a core reset or BIST as a
  frame start, where a discarded tile had taken the frame start that ended
  the wait (``reset_frame_start``, ``bist_frame_start``, r24).
* The BIST fail bits have no reset and change only as done rises, and the
  TAP captures them ANDed with its synchronized done, where a core reset
  within two ``tck`` cycles of Capture-DR read done 1 with the fail bits
  cleared (``bist_status_reset``, r24).

  With these four, synthesis gives 68,377 cells and 16,224 registers
  (16,961.2 um2); the outline at freeze is unchanged.
* A counter read that waits for the handshake raises its request whatever
  transfer the master presents behind it, where a write presented there
  held the request low and hung the bus (``ahb_write_behind``, r25).
  Synthesis gives 68,449 cells and 16,224 registers (16,967.0 um2); the
  outline at freeze is unchanged.

The outline at freeze is the one above. The die is the L inside a bounding
box of 204.66 by 204.66 um (41,886 um2, the die area that sign-off reads), of
which the L itself covers 36,257 um2. The core is the L inside a 2.16 um
margin, 34,507 um2, within a box of 200.34 by 200.34 um. The sign-off
configuration holds the die area as a goal, so a later layout may not grow
it.
