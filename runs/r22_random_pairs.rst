r22: paired resets and BIST in reset in the bench
=================================================

The random reset runs (run record 'random resets in the bench') assert one
reset of one domain, and the random BIST run (run record 'random BIST
requests in the bench') loads MBIST_RUN with the core out of reset. Both
records list two cases as not run, two resets at once and a BIST request
while the core is in reset. This record adds a random run for each and
sweeps them on the RTL, at 616a3e0. The sweep of seeds 1 to 300 ran on the
same bench before two of its comments were reworded.

What changed
------------

The bench has two new runs on the cases of the reset runs, each with a
random stream of its own, so that the draws of the existing runs do not
change.

``random_reset_pair`` asserts ``rst_n`` and ``ahb_hresetn`` so that they
overlap. The seed draws the point in the traffic as the reset runs do,
which reset falls first and which rises first, a least hold for each as in
the core and fabric runs, and the delay from the first fall to the second.
A reset that is to rise first waits for the other to fall, and the other
waits for it to rise. In one run of three CTRL is written with 0 before the
pair, and in half the runs a counter read is in flight at the fabric reset.
Each reset is judged as for that reset alone.

========================= =================================================
reset                     checked
========================= =================================================
``rst_n``                 both stream ports quiet and no chunk out from the
                          fourth edge, no ``tready`` at the first edge after
                          release, the output from the first ``tuser`` beat
                          presented after release equal to the model's, the
                          counters and STATUS at the end
``ahb_hresetn``           transfers during it leave CTRL at its reset value.
                          In the first cycle after release a read of CTRL,
                          four writes and reads of CTRL, a read of STATUS or
                          a counter read, with no wait state before it
========================= =================================================

The first transfer after the fabric reset is judged by the core's state at
that moment. With ``rst_n`` low for 14 edges or more, STATUS bit 0 must
read 0 and a counter 0 at once. Forty clk cycles or more after the core's
release, STATUS bit 0 must read 1 and a counter a value between the
bench's counts since the release. In between, STATUS bit 0 is not judged
and a counter may read 0, a value since the release or one from before the
reset.

``random_bist_in_reset`` asserts ``rst_n`` at a drawn point and loads
MBIST_RUN after the core has taken the reset, up to 400 clk cycles later.
The reset then lasts up to about 3,200 cycles more. In half the runs STATUS
is read during it and must read 0 in bits 0 and 1, and in one run of three
MBIST_RUN's register is scanned and must read done low. After the release
BIST must start, with at most two beats in and none out before it, the
ports quiet from the 39th edge, STATUS bit 1 high 400 cycles in, done not
before 5,120 cycles, then MBIST_STATUS done with the expected fail bits
after a drawn instruction. The output must then be the model's from the
next frame start, and the counters must hold their counts since BIST, since
the core reset cleared them. The run takes ``+sram_fault`` and
``+expect_fail`` as ``random_bist`` does.

Both runs are in ``RESET_RUNS``, so ``make bench_random_reset`` runs five
runs for each of its 30 seeds. ``make bench_random_pair_fault`` runs each
new check on a spoiled copy of one RTL file, or with a planted macro fault,
and each run must fail with its message:

====== ================================================ ====================================
copy   spoiled                                          run, seed, message
====== ================================================ ====================================
status ``ahb_cfg``'s synchronizer of the core's state   pair, 2, ``TILE_COUNT read in the
       set to out of reset by the fabric reset          first cycle after the fabric reset,
                                                        the core in reset, gives 00000000
                                                        after 0 and 2 wait states``
start  ``mbist_ctrl``'s request synchronizer and        BIST in reset, 1, ``STATUS with
       sequencer pass through the core reset            MBIST_RUN loaded in the core reset
                                                        reads 00000002``
late   ``mbist_ctrl``'s request takes two more          BIST in reset, 7, ``4 beats in and 0
       flip-flops                                       beats out between the core reset's
                                                        release and BIST``
macro  none, macro 1 stuck and fail bit 6 expected      BIST in reset, 1, ``BIST fail bits
                                                        000000000010 after BIST from the
                                                        core reset``
====== ================================================ ====================================

The start copy also sets off the sequencer's own assertion on
``bist_sel_next``. The status and late copies were not run with the
existing runs, so whether those find them is not known.

The interface (Test access port) now says that MBIST_RUN loaded while the
core is in reset starts its run after the release, as the RTL does. The
request's synchronizer in ``mbist_ctrl`` takes the core reset, so the
sequencer sees the request two edges after the release, as after a core
reset with MBIST_RUN kept. No port completes a transfer while the core is
in reset, and the flags clear one edge before BIST takes the datapath, so
the top level's assertion held in every run.

Results
-------

Seeds 1 to 300 of the two new runs, 600 runs on the RTL, all passed, in
329 s on 3 threads::

    600 rows, 1 compiles, 185.01 s
    FIGURE bench_random_reset_runs_passed 600 of 600

The existing targets with their defaults, and the new fault target, then
passed::

    FIGURE bench_random_reset_runs_passed 150 of 150
    bench_random_reset_fault: fails as it should: ERROR at 13828.312 ns: tile 0 lane 0 chunk 0 differs:
    bench_port_reset_fault: core, seed 5: fails as it should: ... s_axis_pix took a beat at a clk edge at which the datapath takes a reset
    bench_port_reset_fault: core, seed 9: fails as it should: ... m_axis_enc gave a beat at a clk edge at which the datapath takes a reset
    bench_port_reset_fault: bist, seed 1: fails as it should: ... s_axis_pix took a beat at a clk edge at which the datapath takes a reset
    FIGURE bench_random_bist_runs_passed 60 of 60
    bench_random_bist_fault: fails as it should: ERROR at 47023.100 ns: BIST fail bits 000000000010 after the instruction changed, expected 000001000000

The 150 runs of ``bench_random_reset`` took 61 s in the simulator's batch.
Its 90 runs of the existing three kinds and the 60 runs of
``bench_random_bist`` gave the same logs byte for byte as before the
change. The new fault target failed as it should on all four copies, in
17 s::

    bench_random_pair_fault: status, seed 2: fails as it should: ERROR at 34719.620 ns: TILE_COUNT read in the first cycle after the fabric reset, the core in reset, gives 00000000 after 0 and 2 wait states, expected 0 at once
    bench_random_pair_fault: start, seed 1: fails as it should: ERROR at 21269.620 ns: STATUS with MBIST_RUN loaded in the core reset reads 00000002, expected 00000000 (mask 00000003)
    bench_random_pair_fault: late, seed 7: fails as it should: ERROR at 27915.792 ns: 4 beats in and 0 beats out between the core reset's release and BIST, expected at most two in and none out
    bench_random_pair_fault: macro, seed 1: fails as it should: ERROR at 29143.100 ns: BIST fail bits 000000000010 after BIST from the core reset, expected 000001000000

In the 300 pair runs, by the order of the resets:

=================== ================== ========================
fell first          rose first         runs
=================== ================== ========================
``rst_n``           ``rst_n``          72
``rst_n``           ``ahb_hresetn``    76
``ahb_hresetn``     ``rst_n``          78
``ahb_hresetn``     ``ahb_hresetn``    74
=================== ================== ========================

and by the first transfer after the fabric reset and the core's state then:

=================== ======== ============== =========
first transfer      in reset out of reset   between
=================== ======== ============== =========
read of CTRL        19       2              48
writes of CTRL      23       1              53
read of STATUS      20       3              55
counter read        23       1              52
=================== ======== ============== =========

A counter read was in flight at the fabric reset in 152 runs, and CTRL had
been written with 0 in 104. Coding restarted at a frame start whose tile is
coded in 216 runs and at a ``tuser`` beat whose tile is discarded in 66,
and no frame start followed in 18. The ports completed transfers while
``rst_n`` was low in 172 runs, the last at the third edge in 152 of them,
never later.

In the 300 BIST-in-reset runs the input took two beats between the release
and BIST in 260 runs, one in 37 and none in 3, and ``tready`` was high last
at the sixth clk edge after the release in all of them. MBIST_RUN was
loaded fewer than 8 cycles before the release in 61 runs. STATUS was read
in the reset in 147 runs and MBIST_RUN scanned there in 110. Coding
restarted at a frame start whose tile is coded in 208 runs, at a discarded
tile in 53, and no frame start followed in 39.

What was not run
----------------

On the final netlist of r21's layout (``RANDOM_DESIGN`` as for
``bench_random``), seeds 1 to 60 of both new runs passed, 120 of 120 runs
in 192 s on 7 threads. Verilator was not run. The pair's first transfer came 40
cycles or more after the core's release in only 7 runs, so STATUS bit 0
and the counters out of reset were judged there seldom, and in the 208
runs in between STATUS bit 0 was not judged. No pair lets the core reset
meet a counter read that the fabric reset has not ended. No stuck macro is
drawn in the BIST-in-reset runs of ``bench_random_reset``, so a planted
fault on that path is run only by the fault target. Three resets at once,
the TAP reset with either, a fabric reset during BIST and MBIST_RUN loaded
while ``rst_n`` falls but before the core takes the reset are not drawn.
CI from a clean clone of 5e9d36e, which runs both new runs for 30 seeds
and ``bench_random_pair_fault``, passed: 10 steps, 0 failed, in 1,321 s on
7 cores, the random reset step 66 s of it. Line and branch coverage of the
new runs was not measured.
