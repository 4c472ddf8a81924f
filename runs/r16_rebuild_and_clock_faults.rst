r16: a rebuild on a new machine, and clock faults under the cut job and the bench
=================================================================================

This session began on a machine with an empty build folder. This record
holds a rebuild of every result from the committed files, at 6d6b181, and
then the work on the faults of the clock gating that r15 left: a flip-flop
clocked past its clock gate was found by no job, and neither clock fault had
run on the routed netlist or under the bench.

Rebuild at 6d6b181
------------------

``make signoff THREADS=8 CPUS=0-7`` in a checkout with no changes and an
empty build folder rebuilt every stage to the GDS, ran ``signoff`` whole
and then the project's own checks on the final database, in 56 minutes (CI
ran on the other seven cores for the first 17 of them). Sign-off's
verdict::

    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS musanze_enc: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The record check, not applicable in r10's and r11's verdicts, ran here and
passed: the run's main figures lie within 2% of ``runs/signoff.csv``. The
file was written again with the same content. Each of its 16 figures is
equal to the committed one at the precision of the file, so r09's to r11's
figures stand: setup at SS +46.69 / +68.84 ps (func / bist), hold at FF
+13.15 ps, 68,413 synthesized and 79,732 placed cells, 47.14 mW, static IR
drop 2.08%, wire length 649,379 um. The own checks passed, the hand-off
views and the test chip top's among them (test top at SS: setup +588.39 ps
and hold +110.75 ps by the views, the views at most 0.32 ps optimistic and
0.97 ps pessimistic against the block's netlist and parasitics). The
previous machine's build was not kept, so the layout was not compared with
r11's byte for byte; the figures above are the comparison. For a later
rebuild, the first 16 hex digits of the SHA-256 of this build's files:

=========================== ==================
file                        SHA-256, first 16
=========================== ==================
``final.def``               67ce6daae5ca60f4
``final.v``                 e8e28df7d9527b4c
``final.gds``               b97a1d42d726a298
``3_2_detail.def``          c67605006d82ac08
=========================== ==================

CI from a clean clone of 6d6b181 with an empty home folder, on seven cores
beside the rebuild: 7 steps, 0 failed, in 17 minutes 23 seconds.

What changed
------------

``tools/equiv_cut.py`` (bd9ca50) keeps the clock pins in the cut job. It
traces each cut register's clock back to a clock port, through buffers in
the netlist and plain assignments in the reference, and through at most
one clock gate. Behind a clock gate, the register's next-state output is
the gate's enable (ENA or SE) selecting between its data and its state, as
a flip-flop behind a closed gate keeps its state; a register clocked past
its gate, or from another gate, then differs at that output in the cycle in
which the gate is closed. The clock port and the edge of every cut
register must be the same in both designs, and a clock that can't be
traced to a port is refused. Of the 16,168 registers cut, 8,064 lie behind
one of the 232 clock gates, all on clk; 8,058 more are on clk, 44 on hclk
and 2 on tck, with the same port, edge and gate in the reference and in the
placed and routed netlists.

``tests/faults/equiv_gate_swap.py`` (1e27120) gains three faults, and a
fourth at 68ab9ce:
``--clock-bypass-cache`` moves the clock pin of the row cache's first
storage flip-flop, ``half_q[0]`` of half word 0, to its clock gate's input;
``--clock-port`` moves the first flip-flop on clk with no gate (lane 0's
``cur_byte_q[0]``) to the hclk port; ``--clock-logic`` moves the same
flip-flop's clock pin to the net of its own D pin, which a logic gate
drives; ``--clock-other-gate`` moves byte 0 of lane 0's first chunk slot,
the flip-flop of r15's bypass fault, to the output of the next clock gate,
the second slot's. ``make equiv_clock_faults`` now runs the bypass fault of
r15 and the other-gate fault under the cut job as well, ``make equiv_cut_refusals`` feeds the cut script the
two clock-port faults, and ``make bench_netlist_faults`` runs the bench
(the ctxdist run) on the clock-gate enable fault, on the row-cache bypass
and on the other-gate fault. All three targets are in CI.

Results
-------

On the placed netlist (``3_2_detail.odb``; the bench on
``3_1_stitch.odb``, as CI runs it) and on the routed netlist
(``final.odb``), 8 threads:

================================= ======================= =======================
job                               placed                  routed
================================= ======================= =======================
cut job, no fault                 exit 0, 38 s            exit 0, 39 and 40 s
cut, tile-buffer gate inverted    exit 1, 96 s            exit 1, 92 s
cut, row-cache read gate inverted exit 1, 28 s            exit 1, 24 s
cut, clock-gate enable inverted   exit 1, 74 and 78 s     exit 1, 73, 82 and 84 s
cut, byte 0 past its clock gate   exit 1, 55 and 60 s     exit 1, 55, 63 and 67 s
cut, byte 0 on the other gate     exit 1, 56 s            exit 1, 56 s
cut script, flip-flop on hclk     refused                 refused
cut script, clock from logic net  refused                 refused
bench, clock-gate enable inverted BENCH FAIL              BENCH FAIL
bench, row-cache flip-flop bypass BENCH FAIL              BENCH FAIL
bench, byte 0 on the other gate   BENCH FAIL              BENCH FAIL
================================= ======================= =======================

CI from a clean clone of 1e27120 with an empty home folder passed: 7
steps, 0 failed, in 16 minutes 32 seconds on 7 cores; in its equivalence
step (394 s) the enable fault was found after 50 s, the bypass after 56 s,
and both refusals were seen. From a clean clone of 3cac263, with the
other-gate fault in, CI passed again: 7 steps, 0 failed, in 16 minutes 32
seconds on 7 cores, its equivalence step 436 s.

The cut job finds the moved flip-flop by a difference at the output
``cd_g_lane_0__u_lane_u_back_u_bytes_g_slot_0__byte_q_0__0_``. The two
refusals read 'the clock of g_lane[0].u_lane.u_back.u_bytes.cur_byte_q[0]
differs: reference P edge of clk, netlist P edge of hclk' and '... can't be
traced to a clock port: it stops at \\g_lane[0].u_lane._06602_'. The bench
on both clock faults fails with 'm_axis_enc_tvalid is unknown' (at 29.7 ns
for the enable fault, 1,677.3 ns for the row-cache flip-flop), on the
placed and on the routed netlist; on the other-gate fault it fails with
'tile 0 lane 0 chunk 0 differs' at 1,547.3 ns, since byte 0 is then not
loaded when it is placed. The enable fault takes the cut job longer
than in r15 (50 to 84 s against 19 to 23 s), since the enables now also
enter 8,064 next-state outputs. The tile-buffer and row-cache faults of r14
are still found.

The fault of r15, byte 0 of lane 0's first chunk slot clocked past its
clock gate, does not show at the block's ports. That flip-flop keeps its
own enable (``slot_count_q == 0`` in ``lane_bytes``), so past its gate it
loads only while its slot is empty, and it loads the same byte as the
gated design in the cycle in which the byte is placed; a chunk shows only
bytes below the slot's count, which is at least 1 from that cycle until the
chunk is sent and the count returns to 0. With this fault the bench passed
all twelve runs on the placed netlist (run by hand, not a make target). A
job that compares only the ports could rightly call it equal, so the
replace job's lack of an answer on it (r15) is a missing proof rather than
a missed fault; the strict job, which compares registers, names the
flip-flop's clock and still ends with exit 2. Both stay in as listed
misses, as r15 left them, and the strict job's enable fault too.

Outcome
-------

A flip-flop clocked past its clock gate is now found by the cut job, on
the placed and on the routed netlist, and the cut script refuses a register
moved to another clock port or clocked from logic. The bench on the netlist
fails on a clock-gate enable inverted and on a row-cache flip-flop clocked
past its gate. Nothing in the RTL, the constraints, the layout or the GDS
changed. Listed misses, out of CI, unchanged: ``equiv_faults_cache_read``,
``equiv_strict_faults_cache_read``, ``equiv_strict_faults_clock_enable``,
``equiv_strict_faults_clock_bypass`` and ``equiv_faults_clock_bypass``.

Not run: the listed misses on the routed netlist; the bench runs other than
ctxdist on the clock faults; a flip-flop moved to another clock gate, or
past its gate, in units other than the byte packer and the row cache.
