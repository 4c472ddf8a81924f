r15: faults of the clock gating under the equivalence jobs
==========================================================

r14 left two kinds of fault unrun: a fault in a clock gate's enable and a
fault in a register's clock connection. This record runs one of each under
the jobs of the equivalence check, on the placed netlist of r11's build
(``3_2_detail.odb``), at 27ec191, 8 threads.

What changed
------------

``tests/faults/equiv_gate_swap.py`` writes two more faulty copies of the
netlist. With ``--clock-enable`` it inverts the gate that drives the enable
of the first clock gate, in netlist order, whose driver has an inverting
twin: the AND2x2 before the enable of lane 0's byte-packer slot 0 clock gate
becomes a NAND2xp5. With ``--clock-bypass`` it moves the clock pin of the
first flip-flop under a clock gate (lane 0's ``byte_q[0][0]`` of slot 0)
from the gate's output to the gate's clock input, so that the flip-flop
loads in every cycle. The script follows clock buffers back to the gate, so
it also serves a netlist with a clock tree; it was run on the placed
netlist only.

``make equiv_clock_faults`` runs the enable fault under the cut job and
must see exit 1; CI runs it. Three listed misses stay out of CI: ``make
equiv_strict_faults_clock_enable``, ``make equiv_strict_faults_clock_bypass``
and ``make equiv_faults_clock_bypass``.

Results
-------

- ``make equiv_clock_faults``, the enable fault under the cut job: exit 1
  after 19, 21 and 23 s in three runs, with a difference at the output
  ``ce_g_lane_0__u_lane_u_back_u_bytes_g_slot_0__u_gate_u_icg``.
- ``make equiv_strict_faults_clock_enable``: exit 2 after 59 s; the checker
  names lane 0's ``slot_done_q[0]`` as differing but gives no verdict. A
  listed miss.
- ``make equiv_strict_faults_clock_bypass``: exit 2 after 52 s; the checker
  names the moved flip-flop's clock as differing but gives no verdict. A
  listed miss.
- ``make equiv_faults_clock_bypass``, the bypass under the replace job:
  stopped by hand after about 65 minutes of wall time; its output ends
  without an answer (exit 2), its budget spent after 747 s of search. A
  listed miss.

CI passed from a clean clone of 27ec191 with an empty home folder: 7
steps, 0 failed, in 14 minutes 27 seconds on 7 cores; its equivalence step,
with the enable fault under the cut job, took 345 s.

Outcome
-------

An inverted clock-gate enable is found by the cut job, which CI now runs. A
flip-flop clocked past its clock gate is found by no job: the cut job
drops the clock pins by design, and the strict and replace jobs end without
an answer, though the strict job names the flip-flop. The bench on the
placed netlist was not run on either fault. Nothing in the RTL, the
constraints, the layout or the GDS changed.

Not run: these faults on the routed netlist, where the clock tree lies
between the gate and the flip-flop; and the bench on the placed netlist
with either fault.
