r19: random resets in the bench
===============================

The bench's three reset runs each assert one reset at one fixed point of
the short case: the core reset after the first chunk of frame 0, the fabric
reset twice at fixed beat counts, and the TAP reset with the test clock
stopped and BYPASS loaded. The random runs of r18 hold no reset after
start-up. This record adds runs that assert one reset of one domain at a
point drawn from the seed, on random cases of several frames, and sweeps
them on the RTL, at e964fa2.

What changed
------------

``model/gen_random.py`` takes ``--frames N``, which starts a frame on tile
0 and on N - 1 further tiles drawn from the seed apart from the stream's
own draws, so that a case without the option is written byte for byte as
before (seeds 1 to 30 compared). With ``--restarts`` it also codes the
stream from each ``tuser`` beat, as after a core reset. Where the tile that
starts at that beat is coded, the output must be the whole stream's from
that tile on, since the tile starts a frame: the plan sets every context
and class statistic to its start value at a frame start and clears the
range coder at each tile, and the model's encoder keeps no other state
from tile to tile. The generator stops if the two differ. Where that tile
is discarded, the next tile continues a frame that the restarted encoder
never saw, from start values and without the frame-start flag, so the
generator writes that output into a folder of its own beside the case.

The bench has three new runs on such a case, ``random_reset_core``,
``random_reset_ahb`` and ``random_reset_tap``. The seed draws gaps and
stalls for about half of the seeds, then the point of the reset: a beat of
the case taken, a delay of up to 15,000 clk cycles, in one run of three
the next chunk going out, and in one of four the output held back from up
to 400 cycles before the reset. The core reset's beat lies before the last
frame start in seven runs of eight. The pins change anywhere in a clk
cycle, at least 50 ps from an edge.

=============== ============================== ====================================
reset           drawn                          checked
=============== ============================== ====================================
``rst_n``       3 to about 3,200 clk cycles,   ``s_axis_pix_tready`` and
                never under three whole; in    ``m_axis_enc_tvalid`` low and no
                one run of three a counter     chunk out from the fourth edge on;
                read issued up to 10 ``hclk``  in half the runs STATUS bit 0 low,
                cycles before; in half the     CTRL kept and a counter read 0 at
                runs register reads during it  once; the read met by the reset 0
                                               or a value held before it; no
                                               ``tready`` at the first edge after
                                               release; output from the first
                                               ``tuser`` beat presented after
                                               release equal to the model's, and
                                               the counters and STATUS after it
``ahb_hresetn`` 1 to 40 ``hclk`` cycles,       CTRL at its reset value after a
                random transfers during it; in write of 0 before the reset (one
                half the runs a counter read   run of three) and transfers during
                in flight                      it; a read of CTRL or STATUS, four
                                               writes and reads of CTRL, or a
                                               counter read in the first cycle
                                               after release, with no wait state
                                               before it; a counter read within
                                               its bounds; the whole output
``trst_n``      1 to 399 ns, with the test     IDCODE in the first scan after
                clock running (TMS moving)     release, MBIST_STATUS 0, BYPASS,
                or stopped; the TAP in         STATUS; the whole output and the
                Run-Test/Idle, Pause-DR,       counters
                Shift-DR, Pause-IR or
                Shift-IR, with IDCODE,
                BYPASS, MBIST_STATUS or an
                unlisted code
=============== ============================== ====================================

``make bench_random_reset`` writes the cases (8 tiles, 3 frames at least,
malformed tiles) for ``RESET_SEEDS``, 1 to 30 by default, runs the three
runs of each seed from one compile and judges each run as ``bench_random``
does. ``make bench_random_reset_fault`` runs the core reset run of seed 11
on a copy of the RTL whose class statistics are cleared at a frame start but
not by the core reset. Seed 11's reset restarts coding at a ``tuser`` beat
whose tile is discarded, and the run must fail with a chunk that differs::

    rtl_stats_reset: .../lane_model.sv clears the statistics on stats_clear alone
    bench_random_reset_fault: fails as it should: ERROR at 13828.312 ns: tile 0 lane 0 chunk 0 differs:

On that copy ``make bench_random`` (seeds 1 to 100, 200 runs) and the
directed ``reset_core`` run pass. Both targets together take 37 s on 7
threads, and CI runs them as the step ``random_reset_bench``. The twelve
runs that sign-off makes gave the same logs byte for byte as before the
change, and the bench built by Verilator passed the three new runs on
seeds 1, 11 and 17 and the workload and reset runs.

Results
-------

Seeds 1 to 2,000, 6,000 runs on the RTL, all passed, in 2,403 s on 7
threads (the simulator's batch 1,950 s of it)::

    6000 rows, 1 compiles, 1949.91 s
    FIGURE bench_random_reset_runs_passed 6000 of 6000

Seeds 2,001 to 3,000 then passed as well, 3,000 runs in 1,090 s::

    3000 rows, 1 compiles, 846.99 s
    FIGURE bench_random_reset_runs_passed 3000 of 3000

The figures below are those of seeds 1 to 2,000. Their cases code 13,415 tiles and hold restart vectors for 1,912
discarded tiles. Where the resets met the traffic, by the ports at the
moment of assertion:

================================ ====== ======= =====
ports at the reset               core   fabric  TAP
================================ ====== ======= =====
input taking beats, output idle  819    825     867
input taking beats, output moves 133    68      72
input taking beats, output stall 356    292     330
input held, output idle          389    434     415
input held, output moves         70     35      26
input held, output stalled       202    216     181
input done                       31     130     109
================================ ====== ======= =====

After the core reset, coding restarted at a frame start whose tile is coded
in 1,457 runs and at a ``tuser`` beat whose tile is discarded in 423, and
no frame start followed in 120. A counter read was met by the reset in 387
runs, 220 of which returned 0. The fabric reset met a counter read in
flight in 985 runs and followed a write of 0 to CTRL in 653. The TAP reset
came with the test clock stopped in 713 runs.

========================================== ================== ================
reset runs                                 before (r18)       after
========================================== ================== ================
runs with a reset in mid-traffic           3 directed         3 directed and
                                                              3 a seed
points of the core reset                   1                  2,000
core restarts at a discarded tile          0                  423
counter reads met by the core reset        0                  387
fabric resets with a counter read in       1                  985
flight
TAP states and instructions at the reset   Pause-DR, BYPASS   5 states, 4 kinds
========================================== ================== ================

Open point in the specification
-------------------------------

The plan says that ``rst_n`` is asserted asynchronously at the pin and that
``s_axis_pix_tready`` and ``m_axis_enc_tvalid`` stay low throughout the
reset, while the interface page says only that they are low in reset. It
gives no delay from the pin's fall to the ports going quiet. The bench
allows three clk edges after the fall, as the directed ``reset_core`` run
does, and checks the ports from the fourth. Inside that allowance the ports
completed transfers in 1,188 of the 2,000 core runs, beats in in 1,069 and
beats out in 267, the last of them at the third edge in 982 runs. Behind
the two-stage synchronizer the core's flip-flops take the reset at that
third edge, so a beat taken there is accepted and discarded by logic
already in reset. In the core run of seed 2,367, for one, ``rst_n`` fell
in cycle 4,474 for four cycles, and the input took one beat at the third
edge, where the synchronized core reset was already high. Coding restarted where the bench expected in every run,
but the plan should state the delay, or the ports should fall with the pin.

The plan (Clocks, resets and modes) and the interface (Pixel input) now
state this timing, and the README lists the edge as open under a strict
reading of the rule that no port accept a transfer while the logic behind
it is in reset.

What was not run
----------------

On the final netlist of r16's build (``RANDOM_DESIGN`` as for
``bench_random``), seeds 1 to 300 passed as well, 900 of 900 runs in
1,681 s of the simulator on 7 threads::

    900 rows, 1 compiles, 1680.74 s
    FIGURE bench_random_reset_runs_passed 900 of 900

Two resets at once, resets with
BIST running or MBIST_RUN loaded, and resets in scan mode stay with the
directed runs. STATUS bit 0 after a counter read that the core reset
interrupted is not checked, nor ``ahb_hreadyout`` during the fabric reset
before its last cycle. The logs do not say which seeds drew gaps and
stalls, so that split is not counted. CI from a clean clone of f4a0745 with
an empty home folder then passed: 9 steps, 0 failed, in 20 minutes 37
seconds on 7 cores, the random reset step 35 s of it. Line and branch coverage of the new runs was not measured.
