r20: random BIST requests in the bench
======================================

The directed ``bist`` and ``bist_fault`` runs start BIST with the encoder
idle, let it finish and read it. The random reset runs (run record
'random resets in the bench') load no MBIST_RUN. This record adds a run
that requests BIST through the TAP in mid-traffic and ends the run in each
of the ways that the plan (Test, Clocks, resets and modes) and the
interface page (Test access port, Where requests meet) define, and sweeps
it on the RTL, at 68363ff and 59f75d6.

What changed
------------

The bench's ``random_bist`` run takes a case of the reset runs (8 tiles,
three frames at least, malformed tiles and restart vectors). The seed draws
input gaps and output stalls for about half of the seeds and the point of
the request as the random reset runs draw the point of a reset: a beat of
the case, a delay of up to 15,000 clk cycles, in one run of three the next
chunk going out, and in one of four the output held back from before the
request. In one run
of three MBIST_STATUS is read first and must be 0. MBIST_RUN is then loaded,
and the seed draws one of four endings and a point for it, up to 7,000 clk
cycles after Update-IR. In half the runs the bench polls done through
MBIST_RUN's own register until that point.

===================== ===================================== ===================================
ending                drawn                                 checked after it
===================== ===================================== ===================================
run finished          polled to done, then up to 2,000      MBIST_STATUS done with the
                      cycles more; then MBIST_STATUS,       expected fail bits, and the loaded
                      IDCODE, BYPASS or an unlisted code    instruction works
other instruction     as above, at the drawn point          done low where the change came
                                                            under 5,120 cycles after
                                                            Update-IR, done with the fail bits
                                                            where a poll had seen done, either
                                                            in between
core reset            3 to about 3,200 cycles; in two runs  with MBIST_RUN kept, BIST again
                      of three MBIST_RUN kept, else         from the release, polled to done
                      MBIST_STATUS loaded during the reset  with the fail bits; else
                                                            MBIST_STATUS 0 in the reset
TAP reset             1 to 399 ns with the test clock       IDCODE in the first scan, done low
                      running                               where the reset came under 5,120
                                                            cycles after Update-IR, else done
                                                            low or done with the fail bits
===================== ===================================== ===================================

In every run the ports must be quiet from the 39th clk edge after Update-IR
of MBIST_RUN, or after the release of a core reset with MBIST_RUN kept,
until the run ends, and a chunk that the request cut is dropped. That
allowance is the directed ``bist`` run's, one test clock cycle and 20 clk
cycles, since the plan gives none. Done must not read high before 5,120
clk cycles, the least that March C- needs, nor fall once high. STATUS must
read bit 1 high 400 clk cycles into a run that lasts so long, and low after
the run. After the run the output must be the model's from the first
``tuser`` beat presented to the port, using the restart vectors where that
beat's tile is discarded, with every tile seen. The plan does not say
whether BIST clears the counters, so each may read its count since the run
ended, or that count added to its count before the request (the check
was made strict later, see below).

One seed in four plants a stuck bit in the macro that the seed picks
(``+sram_fault=``) and tells the run which fail bit to expect alone
(``+expect_fail=``). The stuck bit also changes the coding, so those runs
count the tiles on the output without comparing chunks or BIN_COUNT.

``make bench_random_bist`` writes the cases for ``BIST_SEEDS``, 1 to 60 by
default, runs them from one compile and judges each run as
``bench_random`` does. ``make bench_random_bist_fault`` runs seed 1, whose
run finishes, with macro 1 stuck and fail bit 6 expected, and must fail on
the fail bits::

    bench_random_bist_fault: fails as it should: ERROR at 47023.100 ns: BIST fail bits 000000000010 after the instruction changed, expected 000001000000

Both targets take 33 s on 8 threads, run alone, and CI runs them as the step
``random_bist_bench`` after ``random_reset_bench``. The twelve runs that
sign-off makes gave the same logs byte for byte as before the change.

The bench built by Verilator passed ``random_bist`` on seeds 1, 2, 4, 11,
30, 36, 44 and 51 and the directed ``bist``, ``bist_fault``, ``workload``
and ``reset_core`` runs. ``make bench_random_reset`` (90 runs) and ``make
bench_random`` on seeds 1 to 40 (80 runs) still pass.

Results
-------

Seeds 1 to 5,000, one run each, all passed on the RTL. Seeds 1 to 1,000
ran on the bench of the first commit, whose summary line gave the cycle of
BIST starting again in place of the request's where a core reset kept
MBIST_RUN. The next commit mended that line alone, and seeds 1,001 to 5,000
ran on it.

=============== ====== ============ ============= =======================
seeds           runs   planted      batch         whole target, 8 threads
=============== ====== ============ ============= =======================
1 to 1,000      1,000  250          184 s         407 s
1,001 to 3,000  2,000  500          393 s         826 s
3,001 to 5,000  2,000  500          541 s         1,043 s
=============== ====== ============ ============= =======================

::

    2000 rows, 1 compiles, 540.66 s
    FIGURE bench_random_bist_runs_passed 2000 of 2000

The request met the ports as follows, by their state at Update-IR.

================================= =====
ports at the request              runs
================================= =====
input taking beats, output idle   2,072
input taking beats, output moves  75
input taking beats, output stall  718
input held, output idle           1,400
input held, output moves          41
input held, output stalled        601
input done                        93
================================= =====

=============================== ============ ============================
ending                          runs         MBIST_STATUS after it
=============================== ============ ============================
another instruction, under      904          done low in all
5,120 cycles
another instruction, later      1,596        done with the expected fail
                                             bits in all (397 with one
                                             planted fail)
core reset, MBIST_RUN kept      851          done again with the expected
                                             fail bits in all
core reset, MBIST_STATUS loaded 416          0 in the reset in all
in it
TAP reset, under 5,120 cycles   923          done low in all
TAP reset, later                310          done in 309, done low in 1
=============================== ============ ============================

The instruction that ended a run without a reset was MBIST_STATUS in 660
runs, IDCODE in 620, BYPASS in 622 and an unlisted code in 598. The bench
polled done in 2,478 runs. After the run, coding restarted at a frame start
whose tile is coded in 3,535 runs and at a ``tuser`` beat whose tile is
discarded in 1,073, and no frame start followed in 392.

Open points in the specification
--------------------------------

No run failed, and none of the following is taken as a fault of the RTL.

The plan gives no delay from Update-IR of MBIST_RUN to the ports going
quiet, and the interface's table says that coding stops at once. The last
clk edge after Update-IR with ``tready`` or ``tvalid`` high was the 13th in
3,681 runs and the 14th in one (seed 2,540), and both were low throughout
in 1,207. Transfers completed up to that edge, the last at the 13th edge in
2,040 runs and at the 14th in seed 2,540 (``make bench_random_bist
BIST_SEEDS=2540`` repeats it). A beat taken there belongs to a tile that
BIST cuts, and a chunk beat to a chunk whose rest never comes. The bench
allows 38 edges, as the directed run does.

The plan says that BIST starts again after the release of a core reset
while MBIST_RUN is still the instruction, but not when. In 829 of the 851
such runs the input port took one to three beats between the release and
BIST taking the macros, ``tready`` high last at the sixth clk edge after
the release. Those beats are dropped, or a frame start among them is lost
with the tile that BIST then cuts. Coding restarted where the bench
expected in every run.

The plan says that the TAP reset abandons a BIST run in progress with done
low. It does not say whether a run that has finished, with MBIST_RUN still
loaded, is in progress. In 309 runs whose TAP reset came 5,120 cycles or
more after the request, MBIST_STATUS then read done high with the expected
fail bits. The bench takes done low, or done with the fail bits, after such
a late TAP reset.

The plan does not say whether BIST clears TILE_COUNT, BIN_COUNT and
ERROR_COUNT. Wherever the two readings differed (2,388 reads of TILE_COUNT,
2,664 of BIN_COUNT and 1,600 of ERROR_COUNT) the counter had kept its count
from before the request, and in no run was it cleared.

The fail bits of a run cut before done are not defined, and the bench reads
only done after one.

The interface (Test access port, Where requests meet) now settles these
points as the runs found them: the ports stop within one test clock cycle
and 20 clk cycles of Update-IR, up to three beats can be taken between a
core reset's release and BIST starting again, a TAP reset leaves the
results of a finished run readable, and BIST leaves the counters as they
are. The bench then holds the counters to their kept counts: a counter
that reads only its count since BIST is an error. 400 runs of seeds 1 to
400 passed with that check, and on a copy of the RTL whose configuration
slave takes the datapath's reset, which BIST asserts, the runs of seeds 1,
105 and 111 failed as they should::

    ERROR at 76969.620 ns: TILE_COUNT after BIST reads 0, its count since BIST alone, expected 4 to 4 with the count before BIST
    FIGURE bench_random_bist_runs_passed 0 of 3

That copy was made by hand in a folder outside the build and is not a make
target.

What was not run
----------------

On the final netlist of r16's build, seeds 1 to 120 passed as well, 120 of
120 runs in 183 s of the simulator on 8 threads, with the strict counter
check::

    120 rows, 1 compiles, 183.24 s
    FIGURE bench_random_bist_runs_passed 120 of 120

A BIST request while the core
is in reset, MBIST_RUN loaded again while it is the instruction, a TAP
reset with the test clock stopped during BIST, a fabric reset during BIST
and counter reads while BIST runs are not drawn. STATUS is not read between
done and the end of the run. Two planted faults at once are not drawn. CI from a
clean clone of 638d9a2 with an empty home folder passed: 10 steps, 0
failed, in 23 minutes 17 seconds on 7 cores, the random BIST step 32 s of
it. Line and branch coverage of
the new run was not measured.
