r23: events inside the random BIST run
======================================

The random BIST run (run record 'random BIST requests in the bench') loads
MBIST_RUN in mid-traffic and ends the run, but nothing else happens while
BIST goes on. Four cases were not drawn: a fabric reset during BIST,
counter and STATUS reads during BIST, MBIST_RUN loaded again while it is
the instruction, and a TAP reset with ``tck`` stopped. This record adds a
random run that draws them and sweeps it on the RTL, at ca83a90.

What changed
------------

The bench has a new run, ``random_bist_more``, with a random stream of its
own, so that the draws of the existing runs do not change. It loads
MBIST_RUN at a point drawn as in ``random_bist`` and, 58 clk cycles into
the run, takes the counters' bounds from the bench's own counts. It then
draws one to four events, each up to 1,200 cycles after the last and none
later than 4,900 cycles into the run. In three runs of four it then polls
done and draws up to two more events after it. Each event is one of the
following:

================ ==========================================================
event            checked
================ ==========================================================
fabric reset     ``ahb_hresetn`` low for 1 to 40 ``hclk`` cycles, with a
                 counter read in flight in half the events and ENABLE
                 written to 0 before it in half. In the first cycle after
                 the release, STATUS must read 3 with no wait state, CTRL
                 its reset value with no wait state, or a counter as BIST
                 holds it
counter read     TILE_COUNT, BIN_COUNT or ERROR_COUNT. The first reading of
                 a counter in the run must lie within its count at the
                 request, and every later one must equal it
STATUS read      bits 0 and 1 both high, before and after done
MBIST_RUN again  the run carries on, and after done the next scan of
                 MBIST_RUN's register must still read done
================ ==========================================================

In half the runs, the run ends by another instruction after done, and
MBIST_STATUS must read done with the expected fail bits. In a quarter it
ends by the TAP reset with the test clock stopped after done, and in the
last quarter by that reset at a point drawn up to 3,000 cycles after the
events, without a poll for done. ``trst_n`` falls and rises with ``tck``
stopped, and 60 clk cycles after the fall or the rise STATUS must read bit
1 low, with ``trst_n`` still low in half the runs and after its release in
the other half. The clock then runs again, and MBIST_STATUS must read
done with the fail bits if done was seen, done low if the reset came less
than 5,120 cycles into the run, and either otherwise. After BIST the run is
judged as ``random_bist``. The output must be the model's from the next
frame start, and each counter must hold the value read in BIST, or its
bounds at the request, plus its count since BIST. The run takes
``+sram_fault`` and ``+expect_fail`` as ``random_bist`` does.

The rows of ``random_bist_more`` follow all the rows of ``random_bist`` in
``make bench_random_bist``, so its 60 seeds now give 120 runs and the first
60 are as before. ``bench_random_bist_fault`` keeps ``random_bist`` alone.
``make bench_random_bist_more_fault`` runs each new check on a spoiled copy
of one RTL file, or with a planted macro fault, and each run must fail with
its message:

======= ============================================ ==========================================
copy    spoiled                                      seed, message
======= ============================================ ==========================================
status  ``ahb_cfg``'s STATUS synchronizer cleared by 10, ``STATUS in the first cycle after a
        the fabric reset                             fabric reset in BIST reads 00000000``
ctrl    ``ahb_cfg``'s CTRL reset only while the core 16, ``CTRL in the first cycle after a
        is in reset                                  fabric reset in BIST reads 00000000``
counter ``ahb_cfg``'s counters cleared while BIST    5, ``TILE_COUNT while BIST runs reads 0,
        runs                                         expected 5 to 5 as at the request``
reload  ``jtag_tap``'s MBIST_RUN register reads done 1, ``MBIST_RUN loaded again after done
        only once done has been low since the last   reads done 0``
        Update-IR
tap     ``jtag_tap``'s instruction register and      3, ``STATUS in the TAP reset with the
        request cleared only at a ``tck`` edge       test clock stopped reads 00000003``
running ``musanze_enc``'s STATUS bit 1 low once done 1, ``STATUS among the events of BIST reads
        rises                                        00000001``
macro   none, macro 1 stuck and fail bit 6 expected  6, ``BIST fail bits 000000000010 after the
                                                     TAP reset with the test clock stopped``
======= ============================================ ==========================================

The interface (Test access port) did not say what MBIST_RUN loaded again
does. It now says that the request stays high, so the run carries on
without a restart and a finished run still reads done, as ``jtag_tap``
does. The Update-IR of the second load sets the request to the value it
already has, so BIST holds the datapath and both ports stay quiet
throughout. The other three cases are settled by the interface and the
plan (Clocks, resets and modes): the fabric reset leaves the core and the
TAP running, BIST leaves the counters as they are, and the TAP reset
clears the request without ``tck``. STATUS bit 1 is judged high after done,
since BIST runs while MBIST_RUN is the instruction.

Results
-------

Seeds 1 to 300 of ``random_bist_more``, 300 runs on the RTL, all passed, in
154 s on 6 threads::

    300 rows, 1 compiles, 71.84 s
    FIGURE bench_random_bist_runs_passed 300 of 300

The existing targets with their defaults, and the new fault target, then
passed::

    FIGURE bench_random_bist_runs_passed 120 of 120
    FIGURE bench_random_reset_runs_passed 150 of 150
    bench_random_bist_more_fault: status, seed 10: fails as it should: ERROR at 9059.620 ns: STATUS in the first cycle after a fabric reset in BIST reads 00000000 after 0 and 0 wait states, expected 3 at once
    bench_random_bist_more_fault: ctrl, seed 16: fails as it should: ERROR at 4442.120 ns: CTRL in the first cycle after a fabric reset in BIST reads 00000000 after 0 and 0 wait states, expected 00000001 at once
    bench_random_bist_more_fault: counter, seed 5: fails as it should: ERROR at 57777.120 ns: TILE_COUNT while BIST runs reads 0, expected 5 to 5 as at the request
    bench_random_bist_more_fault: reload, seed 1: fails as it should: ERROR at 62463.100 ns: MBIST_RUN loaded again after done reads done 0, expected the finished run's done
    bench_random_bist_more_fault: tap, seed 3: fails as it should: ERROR at 8822.120 ns: STATUS in the TAP reset with the test clock stopped reads 00000003, expected 00000001 (mask 00000003)
    bench_random_bist_more_fault: running, seed 1: fails as it should: ERROR at 61764.620 ns: STATUS among the events of BIST reads 00000001, expected 00000003 (mask 00000003)
    bench_random_bist_more_fault: macro, seed 6: fails as it should: ERROR at 26044.710 ns: BIST fail bits 000000000010 after the TAP reset with the test clock stopped, expected 000001000000
    bench_random_bist_fault: fails as it should: ERROR at 47023.100 ns: BIST fail bits 000000000010 after the instruction changed, expected 000001000000

The 60 ``random_bist`` runs of ``bench_random_bist`` and the 150 runs of
``bench_random_reset`` gave the same logs and exit codes byte for byte as
before the change, and runs 61 to 120 the same logs as seeds 1 to 60 of
the sweep. ``bench_random_pair_fault``, ``bench_port_reset_fault`` and
``bench_random_reset_fault`` also failed as they should on the new bench.

The 300 runs drew 956 events:

=================================== ======= ==========
event                               events  after done
=================================== ======= ==========
fabric reset                        234     50
counter read                        239     47
STATUS read                         246     51
MBIST_RUN again                     237     42
all                                 956     190
=================================== ======= ==========

The first transfer after a fabric reset was a read of STATUS in 75
events, of CTRL in 74 and of a counter in 85. A counter read was in
flight at 111 fabric resets, and ENABLE had been written to 0 before 106.
A counter was read twice or more in 41 runs, and 86 of the counter reads
in BIST returned 0, with no count yet. Done was seen between 5,239 and
5,346 clk cycles after the request.

=============================================== ====== =====================
ending                                          runs   MBIST_STATUS done
=============================================== ====== =====================
another instruction after done                  153    high, all
TAP reset, ``tck`` stopped, done seen           68     high, all
TAP reset, ``tck`` stopped, done not seen       79     low 78, high 1
=============================================== ====== =====================

STATUS was read with ``trst_n`` low in 70 of the TAP resets and after its
release in 77. Coding restarted at a frame start whose tile is coded in
211 runs and at a ``tuser`` beat whose tile is discarded in 69, and no
frame start followed in 20. One seed in four, 75 runs, had a stuck macro.

What was not run
----------------

A restart of the run by MBIST_RUN loaded again before done is judged only
through the ports staying quiet, STATUS and done within the poll limit,
not by the time of done. The rule that a second reading of a counter in
BIST equals the first was met in 41 runs but has no spoiled copy of its
own. BIN_COUNT is not bounded in the 75 runs with a stuck macro. A fabric
reset during BIST meets neither the core reset nor the TAP reset, and no
event falls inside another. On the final netlist of r21's layout, seeds
1 to 60 of the new run passed, 60 of 60 in 63 s on 14 threads. Line and
branch coverage of the new run was not measured. CI from a clean clone of
7dae9bb, which runs the new run for 60 seeds and
``bench_random_bist_more_fault``, passed: 10 steps, 0 failed, in 1,419 s
on 7 cores, the random BIST step 61 s of it.

Reading ``ahb_cfg`` suggests a case that no run draws. After a fabric
reset that abandons a counter read, a read in the first cycles after the
release sets its request while the abandoned read's acknowledge may still
be on its way to ``hclk``, and can then return the abandoned read's
snapshot. During BIST the counters do not move, so this run cannot show
it. Outside BIST that snapshot can be older than the new read's address
phase, which the interface (Configuration registers) does not allow.
``make bench_ahb_snapshot`` then ran the configuration slave alone, with
BIN_COUNT moving by 7 a ``clk`` cycle, a counter read cut by the fabric
reset after 0 to 12 ``hclk`` cycles and a second read in the first cycle
after the release. With seed 1 and the bench's stop at 20 errors lifted
in a copy, 75 of 3,000 second reads returned the cut
read's snapshot, about six ``clk`` cycles older than their own address
phase, all with the reset 0 or 1 cycle after the cut read's address phase
and 1 or 2 cycles long::

    ERROR: trial 6: BIN_COUNT read 3157 after the fabric reset (held 1 cycles
    after the cut read, reset 1 cycles), expected 3178 to 3213; the cut read
    began at 3150
    FIGURE ahb_snapshot_stale_reads 20

(the bench stops at 20 errors). It stays in as a listed miss, out of CI,
and the RTL is unchanged.
