r21: the port flags clear before the datapath's reset
=====================================================

The random reset runs (r19) showed that the pixel input and the coded
output could still complete a transfer at the ``clk`` edge at which the
core took its reset, because ``tready`` and ``tvalid`` came from
flip-flops that took the same synchronized reset at that edge. By reading
the RTL, the same held at the edge at which a BIST request takes the
datapath. The requirements ask that no port accept a transfer while the
logic behind it is in reset, so the README listed that edge as open. This
record makes the RTL change after freeze that closes it, rebuilds the
layout and signs it off again, at a2f213a (RTL) and d5a1d7b (flow and
records).

The finding, run
----------------

An assertion in the top level (``rtl/musanze_enc.sv``) states the rule:
at no ``clk`` edge at which the datapath reset (the core reset or the BIST
select) is high does ``s_axis_pix`` or ``m_axis_enc`` complete a transfer.
Scan mode is not judged. On the RTL of 274a21b with only the assertion
added, it fired in 4 of 16 random core-reset runs (``random_reset_core``,
seeds 5, 9, 10 and 15, seed 9 on the coded output and the others on the
pixel input) and in 11 of 24 random BIST runs (``random_bist``, seeds 1, 2, 4, 6,
8, 11, 17, 20, 22, 23 and 24, all on the pixel input, at the edge at which
BIST takes the datapath or at its restart after a core reset).

The change
----------

* ``reset_sync`` samples ``rst_n`` with three flip-flops instead of two,
  and the core reset comes from the third. A second instantiated AO22
  writes an early reset from the second and third flip-flops, which rises
  one edge before the core reset and falls with it. In scan mode both
  resets come from the pin.
* ``mbist_ctrl`` gives the value that the BIST select takes at the next
  edge (the synchronized request and no core reset), and two assertions
  hold the select to it one edge later.
* ``pix_in``'s ready flip-flop and ``byte_pack``'s valid flip-flop take
  the early reset, the BIST select and its next value as well as the
  datapath reset. They therefore clear one edge before the datapath takes
  either reset and leave it with the datapath.

At the ports nothing changes at the reset's fall: a transfer can complete
up to and including the third edge after ``rst_n`` falls, as before, and
none from the fourth, at which the core now takes the reset. The core
leaves reset one edge later than before. After a core reset with MBIST_RUN
kept, the input can take up to two beats (three before) between the
release and BIST starting again, while the datapath is out of reset,
because the request's synchronizer takes the core reset and sees the
request again two edges after the release. The specification states this
timing in the interface (Pixel input, Test access port), the plan (Clocks,
resets and modes) and the integration notes, and the plan lists the change after freeze
with its reason.

``make bench_port_reset_fault`` spoils copies of the top level so that the
flags clear at the reset's own edge: core seed 5 stops on the assertion at
the pixel input, core seed 9 at the coded output, BIST seed 1 at the pixel
input (17 s, in CI).

A trial tightening of the bench, in which the ports had to stay quiet from
the release of a core reset until BIST started again, failed on the RTL
both before (8 of 40 BIST runs) and after the change (12 of 60), for the
reason above. It was not kept, and the specification gives the two beats
instead.

RTL runs after the change
-------------------------

* Sign-off's design, bench, mutants and coverage checks passed (bench 17
  of 17 items, workload 0.9506 bins per lane and cycle).
* 1,800 of 1,800 random reset runs (seeds 1 to 600, core, fabric and TAP),
  600 of 600 random BIST runs (seeds 1 to 600) and 600 of 600 random runs
  (seeds 1 to 300, full rate and stalls) passed, the new assertion in force
  in all of them. Of the 600 core-reset runs, 362 saw a transfer while
  ``rst_n`` was low, the last at edge 1 (25 runs), 2 (35) or 3 (302),
  never later, and 238 saw none.

Mutants: 26 of 30 caught and 20 of 20 in control logic, against 27 of 30
before, and the bar is 26 of 30 (85%). The new survivor drops ``hold_q`` from
the early reset's ``sync_q & hold_q``. The flags also take the datapath
reset, which is ``~hold_q`` in functional mode, so that term is covered
twice and every flip-flop's reset term is the same function with or
without it. The twelve runs and 120 random reset runs (seeds 1 to 40) pass
with the mutant. It is listed in ``tb/survivors.rst``. The other three
survivors are those of r09.

Layout and sign-off
-------------------

``make signoff`` at a2f213a into an empty build folder, 8 threads and 4
sign-off jobs, rebuilt every stage and took 60 minutes. Global routing
ended with 4 edges over capacity after repair and none after one relief
round, and the router left 0 markers. Sign-off passed every check but
``record``, which compares the figures with ``runs/signoff.csv``: the wire
length (607,016 against 649,379 um) and the excepted endpoints (9,218
against 9,214) lay outside their tolerances. The project's own checks on
the final database passed. ``make signoff SIGNOFF_ARGS=--record`` on the
main build at 3e02d51 (the same RTL and flow) rebuilt the stages again and
rewrote the record. Its verdict and figures are below.

Sign-off's verdict (excerpt)::

    PASS  lock         2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Its final DEF, netlist and GDS were those of the run at a2f213a byte for
byte (SHA-256 b7f766140eed1925..., ad58180a0927076e... and
d104b38e85243c32...). The commits between 3e02d51 and d5a1d7b, made while
it ran, change no step of that build. Against r09:

======================= ===================== =====================
figure                  r09 (24e2f65)         r21 (3e02d51)
======================= ===================== =====================
setup at SS, func /     +46.7 / +68.8 /       +38.6 / +67.3 /
bist / shift            +4,321.3 ps           +4,250.5 ps
hold at FF              +13.2 ps              +12.9 ps
synthesized cells       68,413                68,117
(sign-off's count)
placed cells            79,732                78,849
cell area               12,655 um2            12,525 um2
hold cells              4,430, 2.73%          4,060, 2.50%
SLVT share              6.23%                 2.62%
L core utilization      56.7%                 56.3%
clk skew, insertion     26.1, 323.8 ps        22.3, 296.3 ps
global route overflow   none, 3 relief rounds none, 1 relief round
wire (sign-off)         649,379 um            607,016 um
power, workload         47.1 mW               46.7 mW
macro power             26.1 mW               26.1 mW
static IR drop, VDD     2.08% (14.6 mV)       2.05% (14.4 mV)
capture race, hold at   +294.1 / +312.8 ps    +275.0 / +264.2 ps
SS, hclk to clk / back
the same at FF          +118.1 / +181.1 ps    +101.3 / +146.8 ps
======================= ===================== =====================

Sign-off's worst path in each mode and corner (setup and hold at SS and
FF)::

    setup/func/SS    0.038601 ns, g_lane[3].u_lane.u_back.u_coder.c_slow_q[9]$_DFFE_PP_/QN to g_lane[3].u_lane.u_back.u_coder.low_q[10]$_SDFFE_PP0P_/D
    hold/func/SS     0.029829 ns, u_walker.g_lane[1].gather_sel[16]$_DFFE_PP_/QN to u_walker.u_cache.g_half[77].half_q[23]$_DFF_P_/SI
    setup/func/FF    0.3243 ns, m_axis_enc_tready to u_pack.out_data_q[11]$_SDFFE_PP0P_/D
    hold/func/FF     0.012914 ns, g_lane[1].u_lane.u_back.u_bytes.g_slot[0].byte_q[13][4]$_DFFE_PP_/QN to g_lane[1].u_lane.u_back.u_bytes.g_slot[1].byte_q[29][4]$_DFFE_PP_/SI
    setup/shift/SS   4.2505 ns, scan_lockup_3/Q to u_ahb.rdata_q[27]$_SDFFE_PP0P_/SI
    hold/shift/SS    0.029829 ns, u_walker.g_lane[1].gather_sel[16]$_DFFE_PP_/QN to u_walker.u_cache.g_half[77].half_q[23]$_DFF_P_/SI
    setup/shift/FF   4.4649 ns, scan_lockup_3/Q to u_ahb.rdata_q[27]$_SDFFE_PP0P_/SI
    hold/shift/FF    0.012914 ns, g_lane[1].u_lane.u_back.u_bytes.g_slot[0].byte_q[13][4]$_DFFE_PP_/QN to g_lane[1].u_lane.u_back.u_bytes.g_slot[1].byte_q[29][4]$_DFFE_PP_/SI
    setup/bist/SS    0.067281 ns, g_lane[3].u_lane.u_back.u_coder.c_slow_q[9]$_DFFE_PP_/QN to g_lane[3].u_lane.u_back.u_coder.w_top_q[3]$_DFFE_PP_/D
    hold/bist/SS     0.029829 ns, u_walker.g_lane[1].gather_sel[16]$_DFFE_PP_/QN to u_walker.u_cache.g_half[77].half_q[23]$_DFF_P_/SI
    setup/bist/FF    0.41116 ns, u_walker.g_lane[0].gather_nb[55]$_DFFE_PP_/QN to scan_lockup_3/D
    hold/bist/FF     0.012914 ns, g_lane[1].u_lane.u_back.u_bytes.g_slot[0].byte_q[13][4]$_DFFE_PP_/QN to g_lane[1].u_lane.u_back.u_bytes.g_slot[1].byte_q[29][4]$_DFFE_PP_/SI

``make signoff`` from a clean clone of c6d9bb7, which holds the new
record, into an empty build folder then took 3,037 s and ended with
SIGNOFF PASS, 28 passed, the record compared (18 of 18 items). The lock
check was not applicable there because sign-off found no locked copy of
the limits beside that clone. Its final DEF, netlist and GDS were the
same byte for byte again, and the project's own checks passed.

The project's own checks on the final database: 16 chains of 1,010 to
1,011 flip-flops with 2,176 bits shifted through, no control output
unknown after reset, BIST through the TAP with all twelve macros passing
and planted faults in macros 6 and 10 setting only their bits, the views'
port slacks within 0.79 ps of the flat block's (at most 0.01 ps
optimistic), and the test chip top timed by the views within 0.16 ps
optimistic and 0.82 ps pessimistic of the block's netlist.

Equivalence and netlist runs
----------------------------

CI from a clean clone of 3e02d51 stopped in its equivalence step: the
netlist writer for the equivalence jobs refused the placed database,
since repair had put a buffer between lockup latch ``scan_lockup_3`` and
the SI pin it drives. From f029c1e the writer drops such buffers with the
latch where they feed SI pins alone, and ``make equiv_netlist_fault``
shows it refusing a buffer that also drives a D pin. On the placed
netlist all three jobs then proved the netlist equal to the RTL (19, 20
and 54 s) and every fault job failed as it should.

On the routed netlist of r21 the three jobs proved it equal to the RTL
(20, 18 and 46 s). The replace job found the tile-buffer gate inverted
(105 s) and the cut job the clock-gate enable inverted and the flip-flops
clocked past their gate or by another (53 to 60 s). The strict job found
the tile-buffer gate (17 s), and the cut job the tile-buffer gate (133 s)
and the row cache's read gate (29 s). The listed misses were not rerun.

The bench's random runs on the final netlist, four-state from x, with the
cells' models and the macros' models: 400 of 400 random runs (seeds 1 to
200, full rate and stalls, 720 s on 7 threads), 450 of 450 reset runs
(seeds 1 to 150, 861 s) and 120 of 120 BIST runs (seeds 1 to 120, 253 s),
all passed. The top level's assertion is in the RTL only and is not part
of these runs, so on the netlist only the bench's own port checks hold.

CI (``bash .ci/run``) then passed from a clean clone of 19b3509 with an
empty home folder: 10 steps, 0 failed, in 1,327 s on 7 cores, beside a
sign-off run on the other eight.

Sign-off's static drop with the bump grid at the nine offsets that were
worst in r17 (``make ir_offsets``, 3 runs side by side at 2 threads each),
at the workload's power of this layout:

=============== ============== ============== ==============================
offset x, y     VDD drop       VSS drop       r17, VDD / VSS
=============== ============== ============== ==============================
0, 0            2.05%, 14.4 mV 1.11%, 7.8 mV  2.08% / 1.16%
0, 45           2.24%, 15.7 mV 1.04%, 7.3 mV  2.27% / 1.15%
1, 45           2.24%, 15.7 mV 1.14%, 8.0 mV  2.27% / 1.16%
0, 46           2.17%, 15.2 mV 0.99%, 6.9 mV  2.20% / 1.07%
45, 45          2.13%, 14.9 mV 1.08%, 7.5 mV  2.16% / 1.13%
49, 45          2.11%, 14.7 mV 1.09%, 7.6 mV  2.13% / 1.16%
47.5, 45        2.11%, 14.7 mV 1.07%, 7.5 mV  2.13% / 1.08%
20, 32.5        1.32%, 9.2 mV  2.14%, 15.0 mV 1.32% / 2.25%
20, 27.5        1.36%, 9.5 mV  1.95%, 13.6 mV 1.36% / 2.06%
20, 30          1.34%, 9.4 mV  1.90%, 13.3 mV 1.35% / 2.01%
=============== ============== ============== ==============================

All are within the 2.4% limit. The other 38 offsets of r17 and the
offsets between samples were not run on this layout.

``make bench_netlist_fault_matrix`` on this layout's routed netlist, at
``-j6`` in 62 s, gave r17's counts for every fault: the tile-buffer gate
and the clock-gate enable fail 12 of 12 runs, the row-cache read gate, the
row-cache flip-flop past its gate and byte 0 on the other slot's gate 11
of 12 (the BIST run with a planted macro fault, which codes no tile,
passes), and byte 0 past its gate 0 of 12.
