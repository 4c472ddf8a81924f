r18: random runs of the bench
=============================

The bench's twelve runs code five committed cases, written from fixed seeds
to show particular rules: the workload, context-word distances, tile edges,
malformed input and a short stream for the resets, stalls, registers and
BIST. Their data is mostly radiograph windows and ramps, so some states of
the coder are reached only a few times, the longest run of pending 0xFF
bytes among them (3 bytes in the workload case, 2 in the others). This
record adds random streams of other kinds of tiles, with random malformed
tiles, and runs them on the RTL, at 311e0ab.

What changed
------------

``model/gen_random.py`` writes one case a seed with the reference model, in
the committed cases' format, into the build folder. A case is six tiles,
each of one of nine kinds drawn at random: uniform 16-bit noise, a flat
tile, a checkerboard of two levels, a flat tile with random spikes, quiet
noise (sigma 0.25 to 30 counts), a ramp that wraps modulo 2^16, row or
column bands, a window of the radiograph phantom at a random place, and a
tile of only 0, 1, 65534 and 65535. A frame starts at a tile with
probability 1/4. With ``--malformed``, a tile after the first is broken
with probability 1/4 in one of the ways that the input rules define:
``tlast`` early, ``tlast`` missing, the tile cut short without ``tlast`` so
that the next tile's beats run into it, or ``tuser`` on a beat inside it.
A stream starts with up to eight beats of junk before the first ``tuser``
in three seeds of ten. The model judges the input as the interface page
defines, and the bench compares the output beat by beat, the counters and
the error count, with the read-to-coder latency assertion in force.

The bench takes a case from another folder with ``+case_dir=``, in two new
runs: ``random`` at full rate and ``random_stalls`` with the random input
gaps and output stalls of the ``stalls`` run, seeded by ``+seed=``. The
twelve runs that sign-off makes are unchanged. ``make bench_random`` writes
the cases for ``RANDOM_SEEDS`` (seeds 1 to 100 by default), runs both runs
of each from one compile of the simulator, and passes only if every run
ends with exit code 0, no ERROR line and BENCH PASS last. ``make
bench_random_fault`` changes one payload byte of one expected chunk of
seed 3 and must see both runs fail on a chunk that differs; it did (tile 1,
lane 2, chunk 34). CI runs both targets.

Results
-------

Seeds 1 to 2,000, 4,000 runs, all passed (``FIGURE bench_random_runs_passed
4000 of 4000``), in 471 s on 7 threads, 232.6 million cycles in all. From
the model's summaries of the 2,000 cases, against the committed cases:

================================= ================= ===================
figure                            committed cases   random, seeds 1-2,000
================================= ================= ===================
coded tiles                       23                10,184
malformed tiles                   4                 3,218
bins a pixel, per case            5.98 to 10.22     2.87 to 15.18
escape pixels                     87                138,004
largest Golomb k                  15                15
pending 0xFF runs                 407               216,227
longest pending 0xFF run          3 bytes           26 bytes
================================= ================= ===================

The tiles' kinds came out between 1,268 (ramp) and 1,399 (extremes) of the
12,000 drawn, and the four ways of breaking a tile between 595 and 628.

On the final netlist (``RANDOM_DESIGN`` naming the routed design's
netlist as the simulator reads it, with the cells' models, four-state from
x), seeds 1 to 200 passed as well, 400 of 400 runs, each run taking the same
number of cycles as on the RTL. r16's routed database served, which the
clean rebuild at 83a202d (see below) reproduced byte for byte in its DEF and
netlist.

Earlier probes at 83a202d, with the stream rebuilt into a copy of the
bench's case folders and Verilator as the simulator, passed as well: the
``stalls`` run with seeds 3 to 1,002, and 299 random streams of four tiles
of the same kinds without malformed tiles, at full rate and with stalls.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` in a clean clone of 83a202d, on eight cores,
rebuilt every stage and ran sign-off and the own checks in 57 minutes, with
CI and the probes above on the other seven cores. Sign-off's verdict::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults

The lock check was not applicable there because sign-off found no locked
copy of the limits beside that clone; the 28 other checks are r16's. The
run wrote ``runs/signoff.csv`` with the committed content, and
``final.def`` (67ce6daae5ca60f4) and ``final.v`` (e8e28df7d9527b4c) are
r16's byte for byte. ``final.gds`` is not (001db0300acd835a against
b97a1d42d726a298): the two files have the same size and differ in 2,432
bytes, all in the modification and access dates that the GDS writer puts
into the library and each structure header.

Since 11fe549 the GDS is written without those dates. Two runs of the GDS
step on that DEF gave the same file (0ae8390db69ccb12), and ``make
signoff`` at 11fe549 on the same build folder, which redid only the GDS,
ended in 49 minutes with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS musanze_enc: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

with the figures of ``runs/signoff.csv`` unchanged and the own checks
passed.

CI from a clean clone of 311e0ab with an empty home folder, on seven cores
beside the rebuild: 8 steps, 0 failed, about 18 minutes, the random runs'
step 33 s of it.

What was not run
----------------

CI runs seeds 1 to 100 on the RTL only; the netlist runs above were made
once, outside CI. The random runs hold no resets in mid-traffic, no register traffic beyond the counters'
closing reads, no BIST and no change of CTRL.ENABLE; those stay with the
directed runs. Line and branch coverage was not measured for them, so what
they reach beyond the twelve runs is shown only by the model's figures
above.
