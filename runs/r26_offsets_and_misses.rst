r26: the other 38 bump offsets, the equivalence listed misses and the wait states behind a counter read
=======================================================================================================

This record runs on r25's layout what r25 left out: sign-off's static drop
at the 38 offsets of the chip's bump grid that r17 sampled and r25 did not
rerun, and the five equivalence jobs that stay in as listed misses. It
also holds the runs after the interface gave five to seven wait states
for a counter read right behind another counter read (3127eca). The RTL, the constraints and the layout scripts are those of
r25 (02cb452), so the layout was not rebuilt; every run here read r25's
databases.

Wait states behind a counter read
---------------------------------

A counter read whose address phase comes at the completion of another
counter read waits for two crossings, the earlier acknowledge falling to
``hclk`` and its own request rising to ``clk``, and each takes one ``hclk``
cycle more or less by the phase of the two clocks. With periodic clocks
one crossing falls late when the other falls early, which gives six or
seven wait states; with period jitter within the clock uncertainty of the
requirements both can fall early, which gives five. The interface now
states five to seven, and ``ahb_write_behind`` judges the read right behind
another against five to seven. Its judgement of the read with the
handshake idle, three or four, which fails r25's control mutant, is
unchanged. The bench's clocks are periodic, so it draws no read with five.

``make bench_rtl BENCH_ARGS=+test=ahb_write_behind`` at 3127eca passed:
300 tries, 0 reads judged wrong, 3 to 4 wait states with the handshake
idle, 6 to 7 right behind another counter read, 7 to 12 in the first cycle
after a fabric reset. ``signoff run signoff/musanze_enc.toml --only
bench,mutants`` at 3127eca, with its own output folder, passed both checks:
mutants 26 of 30 (86.7%), control mutants 20 of 20, with the four
survivors of ``tb/survivors.rst``. It is not a whole sign-off run, and
the record of r25 is still the last.

Static drop at the other 38 offsets
-----------------------------------

``make ir_offsets`` at 3127eca, on r25's final database, four and then
nine runs side by side, each a sign-off drop check alone at ``-j 2`` (about
26 minutes a run at four side by side, 37 at nine), at the workload's power
of this layout. The last column gives r17's figures on the layout before
r21:

=============== ============== ============== ==============================
offset x, y     VDD drop       VSS drop       r17, VDD / VSS
=============== ============== ============== ==============================
0, 10           1.83%, 12.8 mV 0.97%, 6.8 mV  1.84% / 0.99%
0, 20           1.98%, 13.9 mV 1.64%, 11.5 mV 2.00% / 1.67%
0, 25           1.97%, 13.8 mV 1.48%, 10.4 mV 1.99% / 1.51%
0, 30           1.95%, 13.7 mV 1.34%, 9.4 mV  1.99% / 1.37%
0, 40           1.91%, 13.4 mV 1.19%, 8.3 mV  1.95% / 1.21%
0, 47.5         2.06%, 14.4 mV 1.08%, 7.6 mV  2.10% / 1.00%
2.5, 45         1.83%, 12.8 mV 1.49%, 10.4 mV 1.87% / 1.53%
5, 45           2.10%, 14.7 mV 1.63%, 11.4 mV 2.07% / 1.66%
10, 0           1.68%, 11.8 mV 1.21%, 8.5 mV  1.71% / 1.25%
10, 10          1.50%, 10.5 mV 1.03%, 7.2 mV  1.51% / 1.10%
10, 20          1.64%, 11.5 mV 1.77%, 12.4 mV 1.65% / 1.80%
10, 30          1.59%, 11.1 mV 1.45%, 10.1 mV 1.61% / 1.48%
10, 40          1.56%, 10.9 mV 1.30%, 9.1 mV  1.58% / 1.33%
12.5, 12.5      1.29%, 9.1 mV  1.28%, 9.0 mV  1.31% / 1.24%
15, 32.5        1.33%, 9.3 mV  1.47%, 10.3 mV 1.33% / 1.56%
17.5, 32.5      1.33%, 9.3 mV  1.48%, 10.4 mV 1.34% / 1.58%
20, 0           1.51%, 10.6 mV 1.84%, 12.9 mV 1.64% / 1.77%
20, 10          1.27%, 8.9 mV  1.87%, 13.1 mV 1.34% / 1.94%
20, 20          1.40%, 9.8 mV  1.76%, 12.3 mV 1.41% / 1.83%
20, 35          1.36%, 9.5 mV  1.60%, 11.2 mV 1.38% / 1.65%
20, 40          1.30%, 9.1 mV  1.93%, 13.5 mV 1.32% / 1.86%
22.5, 30        1.42%, 9.9 mV  1.68%, 11.7 mV 1.44% / 1.66%
25, 0           1.60%, 11.2 mV 1.49%, 10.4 mV 1.74% / 1.45%
25, 20          1.24%, 8.7 mV  1.81%, 12.7 mV 1.24% / 1.83%
25, 21          1.29%, 9.0 mV  1.81%, 12.7 mV 1.30% / 1.83%
25, 25          1.20%, 8.4 mV  1.66%, 11.6 mV 1.20% / 1.72%
30, 0           1.73%, 12.1 mV 1.51%, 10.6 mV 1.87% / 1.47%
30, 10          1.38%, 9.7 mV  1.38%, 9.7 mV  1.52% / 1.45%
30, 20          1.27%, 8.9 mV  1.84%, 12.9 mV 1.31% / 1.86%
30, 30          1.14%, 8.0 mV  1.61%, 11.3 mV 1.28% / 1.59%
30, 40          1.13%, 7.9 mV  1.53%, 10.7 mV 1.24% / 1.48%
40, 0           1.66%, 11.6 mV 1.23%, 8.6 mV  1.79% / 1.15%
40, 10          1.32%, 9.3 mV  1.15%, 8.0 mV  1.44% / 1.21%
40, 20          1.20%, 8.4 mV  1.63%, 11.4 mV 1.23% / 1.66%
40, 30          1.28%, 8.9 mV  1.33%, 9.3 mV  1.28% / 1.35%
40, 40          1.25%, 8.7 mV  1.31%, 9.2 mV  1.25% / 1.23%
45, 0           1.97%, 13.8 mV 1.15%, 8.0 mV  2.01% / 1.17%
49, 47.5        1.97%, 13.8 mV 1.11%, 7.8 mV  2.01% / 1.03%
=============== ============== ============== ==============================

Every offset is within the 2.4% limit on both nets. The worst of these 38
is 2.10% (14.7 mV) on VDD at 5, 45, at the instance
``macro_clock_feed10398`` near the west edge (7.0, 158.5 um), and 1.93% (13.5 mV) on VSS at 20, 40. Against
r17 the drops moved by -0.14 to +0.03 points on VDD and -0.07 to +0.08 on
VSS. With the nine of r25, all 47 offsets of r17 have now run on r25's
layout: the worst stays 2.22% (15.5 mV) on VDD at 0, 45 and at 1, 45, and
2.17% (15.2 mV) on VSS at 20, 32.5 (r25). The offsets were sampled, on a
10 um grid and more finely near the worst, so the drop between them was
not run; the margin at the worst sample is 0.18 points (1.3 mV).

Equivalence listed misses
-------------------------

The jobs that stay in as listed misses, on r25's placed netlist at
3127eca, the first four one after another beside the drop runs (the times
are longer than r21's for that load) and the last beside CI:

=========================================== ====== ==========================
target                                      exit   time
=========================================== ====== ==========================
``make equiv_strict_faults_cache_read``     2      100 s
``make equiv_strict_faults_clock_enable``   2      158 s
``make equiv_strict_faults_clock_bypass``   2      148 s
``make equiv_faults_cache_read``            2      886 s, at its budget
``make equiv_faults_clock_bypass``          2      796 s, at its budget
=========================================== ====== ==========================

Each ends without an answer, as before, and so fails: none finds its
fault. The strict jobs name a point that differs among registers that no
name pairs: a walker register behind the row cache's read gate, the fill
slot of lane 0's byte stage for the clock gate's enable, and the clock of
byte 0 of a chunk slot for the flip-flop clocked past its gate. The cut job, which finds the row
cache's gate and both clock faults, runs in CI.

CI
--

CI (``bash .ci/run``) passed from a clean clone of 3127eca with an empty
home folder: 10 steps, 0 failed, in 1,718 s on 7 cores, beside the last
equivalence job on the other eight (sign-off's RTL step 725 s, the
equivalence step 500 s). That is over the 20 minutes that CI aims at.

Not done: the offsets between samples; the drop with a chip's own grid
and package.
