r14: the equivalence check cut at its registers finds the row-cache gate
========================================================================

r13 paired every register of the placed netlist by name with one of the
RTL, and the strict job proved them register by register, but a gate of
the row cache's read multiplexers, inverted in the netlist, still ended
without an answer (exit 2): the checker named the 16 flip-flops that the
gate feeds as points that differ under the pairs that names give, and gave
no verdict, since a verdict needs a trace to a port and that trace is over
a thousand cycles long. This record adds a job whose difference needs no
trace. It ran on r11's build, at 8c87e94.

What changed
------------

``tools/equiv_cut.py`` (0df139c) writes both designs cut at their registers:
each register that both hold under one name becomes an input of both designs
for its state (``cq_NAME``) and an output for its next state (``cd_NAME``),
and each clock gate's enable becomes an output (``ce_NAME``). In the
reference, whose registers store the complement (r13), the state is the
register's output and the next state its data. In the netlist, a flip-flop's
QN gives the state, and an inverter of the kit on its D pin gives the next
state, which is the complement of D while scan_en is held at 0. The 46
registers of the TAP with a clear or preset stay registers, paired by name.
The clock gates stay cells; once the registers are cut nothing reads their
outputs, and the checker lets their latches off as registers without a
partner that no port rests on. A difference in the logic between registers
then shows at a port in the cycle in which it acts.

The cut leaves out the registers' clock pins: which clock or clock gate
drives a register is the strict job's to judge, and the strict job passes
on the same netlist. The cut job's claim rests on the pairing by name,
which the strict job proves.

The script refuses a flip-flop of a kind that it does not cut, registers,
clock gates or kept registers whose names differ between the two designs,
and two names that give one port. It was seen to refuse a copy of the
placed netlist with one register renamed ('the registers cut differ:
reference alone ['u_walker.fill_index[3]'], netlist alone
['u_walker.fill_indax[3]']') and a copy with one flip-flop turned into a
latch ('flip-flops of kinds that are not cut: ['DHLx1_ASAP7_75t_R']').

``make equiv_cut`` runs the strict job on the cut designs, and ``make
equiv_cut_faults`` runs it on cut copies of the netlist with each of the
two inverted gates (8c87e94). CI runs both.

Results
-------

Through make at 8c87e94, 4 threads:

==================================== ==========================================
target                               outcome
==================================== ==========================================
``make equiv_cut``                   exit 0 after 45 s on the placed netlist:
                                     16,168 registers cut, 232 clock-gate
                                     enables, 46 registers kept
``make equiv_cut_faults``            tile-buffer gate: exit 1 after 113 s;
                                     row-cache read gate: exit 1 after 138 s,
                                     a difference at the output
                                     ``cd_u_walker_g_lane_3__g_entry_0__``
                                     ``g_place_0__nb_q_7_``, with 16 points
                                     that differ, lane 3's ``nb_q[7]``
``make equiv_cut`` on the routed     exit 0 after 47 s
netlist (``EQUIV_DB`` set to r11's
``final.odb``)
==================================== ==========================================

CI passed from a clean clone of 8c87e94 with an empty home folder: 7
steps, 0 failed, in 14 minutes 13 seconds on 7 cores. Its equivalence step
(the reference fault, the replace, strict and cut jobs and their faults)
took 308 s.

Outcome
-------

A job of the equivalence check now finds the inverted gate of the row
cache's read multiplexers (exit 1), and CI runs it, so the pending row of
the equivalence checker is closed. The jobs that keep the registers, the
replace job and the strict job, still end without an answer on that gate
(``make equiv_faults_cache_read``, ``make
equiv_strict_faults_cache_read``); both stay in as listed misses, out of
CI. The bench on the placed netlist, which fails on the same gate, stays in
CI too. Nothing in the RTL, the constraints, the layout or the GDS changed.

``make signoff`` from a clean checkout of c1dd18d, the commit that records
this run, rebuilt every stage to the GDS and ended with SIGNOFF PASS, 28
checks passed, and the project's own checks passed, in 2,847 s at 8
threads. Its final DEF, final netlist and placed DEF equal r11's byte for
byte, so the figures of r09 to r11 stand.

Not run: a fault in a clock gate's enable or in a register's clock
connection, and the two faults on the routed netlist.
