Design review
=============

The review of the plan raised DR1 to DR11 before design work, each with a
failing case, and the plan was fixed before the RTL was written. A second
reading of the plan later added DR12 to DR14. The last column says where the
covering test or run stands, as of the routed design of commit 02cb452
(run record r25) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, and state
   * - DR1
     - Forwarding keyed on the context missed a bin of the sibling context
       in the same word (a 1-bin pixel of class c, any 1-bin pixel, then a
       2-bin pixel of class c), and a bin of the same context three cycles
       later read the word at its own write edge with nothing in flight.
     - high
     - Forwarding is keyed on the word address. Stage C, the W register and
       the word written at the last edge each carry the whole merged word,
       youngest first.
     - Bench run ``ctxdist`` (same and sibling context at bin distances 1 to
       4, counted by the model) and every other run; the macro models give X
       on a read of a word written at the same edge. Passes on the RTL.
   * - DR2
     - The out-of-tile rule "take the opposite neighbour" left the corner
       pixel of a diagonal step undefined, since its NE and SW neighbours are
       both outside, and made pixel (0, 0) of step 0 depend on later pixels.
     - high
     - Each out-of-tile coordinate is reflected on its own axis. Step 0 uses
       the causal edge rules of the lossless JPEG standard.
     - Bench run ``edges`` (distinct values on every edge row and column)
       against the model, and the model's decoder round trip on every case.
       Both pass.
   * - DR3
     - With synchronous resets everywhere, the TAP reset only while TCK ran,
       so a power-up with ``trst_n`` low and TCK stopped left the instruction
       and the BIST request unknown, and a TMS sequence right after release
       lost its first edges.
     - high
     - The TAP's flip-flops are cleared asynchronously by ``trst_n`` and stay
       off the scan chains. The BIST request is one of them.
     - Bench run ``reset_tap`` (TCK stopped during ``trst_n``, IDCODE in the
       first scan after release), which passes; the four-state simulation of
       the final netlist reads IDCODE 0x10E4C001 after ``trst_n`` with TCK
       stopped and finds no unknown control output.
   * - DR4
     - The AHB reset went through a two-flop synchronizer while HREADYOUT was
       high, so a write in the first cycle after release completed with OKAY
       and was lost.
     - high
     - ``ahb_hresetn`` is released on an ``hclk`` edge and used directly as
       the synchronous reset of ``ahb_cfg``, timed with the AHB budget.
     - Bench run ``reset_ahb`` (write and read in the first cycle after
       release, reset alone in mid-traffic), and ``ahb_snapshot_cut`` and
       ``ahb_snapshot_core`` (counter reads across a fabric reset that cuts a
       read, and across core resets of 3 to 80 cycles). All pass.
   * - DR5
     - A core reset alone in mid-frame kept the old estimates, the input
       resumed mid-frame, and the output carried no frame mark to
       resynchronize at.
     - medium
     - After the core reset the input drops beats until a frame start, the
       contexts are initialized after reset as well as at each frame start,
       and the chunk header carries a frame-start flag.
     - Bench run ``reset_core`` (``rst_n`` alone mid-frame, output checked
       from the next frame start), and ``reset_frame_start`` and
       ``bist_frame_start`` (the frame start after the reset or BIST lost
       with a discarded tile, the flag and the chunks checked). All pass.
   * - DR6
     - The plan placed half-word select and forwarding after the context read
       while also saying that only a register follows a macro output, so the
       coder pipeline was one stage short or the rule was broken.
     - medium
     - The context macro's read data passes only the half-word select and the
       forwarding mux before the P register.
     - Routed timing at SS: sign-off's func setup slack is +98.3 ps, and
       its slack check passes in every mode and corner (run record r06).
   * - DR7
     - Step 1 cannot be fed at one pixel a cycle, since each step-1 pixel sits
       alone in its bank-0 word.
     - low
     - The claim was removed. Steps 0 to 4 read only bank 0 and may lose a few
       cycles.
     - The workload figure ``bins_per_lane_cycle``: 0.9506.
   * - DR8
     - With an eight-entry pixel FIFO after the context modeler, a pixel read
       in steady state waited 43 to 85 cycles for its coder, far beyond the
       12-cycle limit.
     - high
     - Reads are issued by each lane on demand under a bin credit, with no
       queue between the read and the coder beyond the one that the credit
       bounds; coordinates queue before the read and neighbours come from a
       shared row cache.
     - An assertion on every pixel's read-to-stage-A latency in every bench
       run while the lane is not stalled, which never fired, and the workload
       figure, 0.9506.
   * - DR9
     - The cell estimate (67,000 to 74,000 with four lanes) missed the planned
       50,000 instances, and the locked ceiling of 100,000 cells lets
       synthesis reach 150,000.
     - high
     - Estimates revised to about 56,000. The cell count is taken at every
       synthesis and compared with 50,000 placed instances, and the
       specification corrects the planned size if it stays off.
     - Cell count at each synthesis, in the runs table: 68,437 synthesized
       (sign-off's count) and 80,135 placed with four lanes (run record r25),
       so the specification corrects the planned size.
   * - DR10
     - Sign-off adds the specified macro power to the power that the macro's
       own Liberty gives, so the IR analysis would count about 66 mW of
       macros against the specified 26 mW.
     - medium
     - Sign-off gets run-time copies of the two macro views with internal and
       leakage power removed and timing unchanged.
     - The power report's macro power equals 8 x 2.5 + 4 x 1.5 = 26 mW.
       Sign-off's power check gives 26.1 mW of 46.8 mW on the workload
       (run record r25).
   * - DR11
     - With every chain inside one arm, chains stay within 2% only if an
       arm's share of flip-flops is close to a multiple of 1/16 (a 59.7% west
       share gives chains 12% apart).
     - medium
     - Fifteen chains stay within one arm and the sixteenth crosses the inner
       corner with the remainder of both.
     - The chain script (lengths within 2%, arm of each chain) and the shift
       simulation through every chain. Both pass on the final database: 16
       chains of 1,011 flip-flops each, one crossing the corner.
   * - DR12
     - The read credit admitted a pixel whose first bin arrives while the
       binarizer is still busy with an earlier pixel (pixel A of 10 bins
       read in cycle 0, pixel B read in cycle 4), and the plan had no place
       for B to wait. Tightening the credit instead would idle the coder on
       every lost bank grant.
     - high
     - A two-pixel queue between the context modeler and the binarizer. The
       credit also requires at most two pixels in the binarizer and queue,
       and counts the tile flush and the context initialization as bins
       ahead of the new pixel.
     - The latency assertion in every run, the workload figure, and the
       ``stalls`` runs. All pass.
   * - DR13
     - One tester clock drives ``clk`` and ``hclk`` in capture, the
       functional crossings between them are live, and no mode times them
       together, so a configuration bit launched on ``hclk`` can be captured
       a cycle early by its ``clk`` synchronizer and fail good dies.
     - medium
     - Each capture cycle pulses only ``clk`` or only ``hclk``, never both.
       The rule stands in the test section of the specification and in the
       integration notes for the test floor.
     - ``flow/check_capture.tcl`` times the crossings as one capture with
       both clocks from the tester clock. On the routed layout at SS the
       worst hold slack is +187.7 ps from ``hclk`` to ``clk`` and +257.6 ps
       back, since the flow already repairs hold on these paths in shift
       mode, where both clocks come from one tester clock. The rule stays
       for margin. At FF (``make report_capture_fast``) the slacks are
       +65.1 and +147.3 ps (run record r25; r24 gave +317.7 and +309.7 ps at
       SS, +127.8 and +181.8 ps at FF; r09 gave +294.1 and +312.8 ps at
       SS, +118.1 and +181.1 ps at FF).
   * - DR14
     - Six lanes, which the plan allowed, cannot reach 0.95 bins per lane and
       cycle: steps 0 to 4 need about 1,600 bank-0 cycles where six lanes
       code those pixels in 1,024, giving about 0.88. Six lanes would also
       need 14 BIST fail bits against twelve.
     - medium
     - ``LANES`` is fixed at 4. If the cell count misses the planned size,
       the specification corrects the planned size.
     - Cell count and the workload figure with four lanes: 0.9506.
