r25: a counter read hung by a write behind it
==============================================

A counter read of the configuration slave that could not raise its request
in its own address phase waited for a request that ``ahb_hwrite`` gated.
In that data phase the bus already carries the master's next transfer, so
a write presented behind the read held the request low for ever, and
``ahb_hreadyout`` stayed low. This happened to a counter read right behind
another counter read, whose acknowledge was still high at its address
phase, and to a counter read in the first cycle after the fabric reset,
which waits for the fence. This record adds a test that fails on the RTL
before the change, makes the change, lays the block out again from
synthesis and signs it off.

Tests, before and after
-----------------------

====================== ================================================ ====================
run                    judges                                           RTL before the change
====================== ================================================ ====================
``ahb_write_behind``   300 tries: a counter read with the handshake      the read right behind
                       idle, a second right behind it and a write        the first, and the
                       behind that (to CTRL, to another slave with       read after the fabric
                       HSEL low, or an IDLE with HWRITE high); in a      reset, hang (64 hclk
                       third of the tries a fabric reset of one to six   cycles and more, 10
                       ``hclk`` cycles and a counter read in the first   errors, stopped at the
                       cycle after the release with the write right      limit)
                       behind it; drawn transfers of all kinds follow
``bench_ahb_snapshot`` the configuration slave's own bench, now with a  the read right behind
                       read right behind the read with the handshake    hangs (200 cycles in
                       idle and a write to another slave behind it,     trial 0)
                       and fabric resets of one to six cycles
====================== ================================================ ====================

Both pass after the change. ``ahb_write_behind`` judges every read's value
against the counter's, at most twelve wait states for every counter read,
and the wait states that the interface gives: three or four with the
handshake idle, six or seven right behind another counter read, and six or
more after the fabric reset. No carry is pending in the run. Measured on
the RTL after the change (``make bench_rtl BENCH_ARGS=+test=ahb_write_behind``
and ``make bench_ahb_snapshot`` with seeds 1 to 5):

============================================ =================
counter read                                 wait states
============================================ =================
handshake idle                               3 to 4
right behind another counter read            6 to 7
first cycle after a fabric reset of 1 cycle  10 to 12
the same, 2 cycles                           9 to 11
the same, 3 cycles                           8 to 10
the same, 4 to 6 cycles                      7 to 9
============================================ =================

The interface states six to twelve for the read after the fabric reset.
These runs saw seven at the least.

Sign-off's mutants on the changed RTL left one survivor in the control
logic: ``taken && counter_word`` stuck at 0 in the request's address-phase
term, with which a read with the handshake idle raises its request one
cycle late and still completes. ``ahb_write_behind`` then gained its
judgement of the wait states, and the mutant fails it (5 wait states with
the handshake idle in try 17).

The change
----------

``ahb_cfg``: ``req_start`` takes ``!ahb_hwrite`` in its address-phase term
alone (``taken && counter_word && !ahb_hwrite``). While a read waits, no
bus signal takes part in raising its request.

Layout
------

Synthesis of the new RTL gave 68,449 cells and 16,224 registers
(16,967.0 um2, synthesis's own count). The first layout from it stopped at
global routing with 1 to 4 gcell edges one track over capacity after each
of the six relief rounds (1, 3, 1, 4, 2, 2). The router's own summary of
its first route put the edges left over on M2. In every round they lay in
the gcell column of the M5 strap at x 51.06 um, at y 96 to 104 um, below
the tile buffer's lower row, and in the last round one lay at the strap
near x 72 um. The strap's stacks from the M2 rails put pads on the M3 tracks there,
so short nets cross the column on M2, and relief, which spreads the cells
next to each edge, moved the crowding along the column from round to
round. Trials from the clock-tree database, each a run of the
global-route stage, at 4 threads but for the first:

=================================================== ==============================
trial                                               edges over capacity
=================================================== ==============================
the 8-thread flow, as in r24                        2 after 6 rounds (1, 3, 1, 4, 2, 2)
full router rounds (``-congestion_iterations 50``)  the same counts
relief padding of 4 sites, not 2                    3 after 6 rounds (1, 3, 2, 1, 2, 1)
M4 keeps back 20%, not 25%                          0 after 3 rounds (3, 2, 4)
M2 keeps back 25%, not 30%                          0 with no relief round
=================================================== ==============================

M2 now keeps back 25% of its tracks, as M3 to M5 do. The first trial at 4
threads gave the same counts as the 8-thread flow. With the change the flow
at 8 threads gave the same figures as the trial: no relief round, 0
markers after detailed routing and after fill, and at the flow's own
timing after routing setup +33.9 ps (func) and +42.9 ps (bist) at SS and
hold +13.9 ps at FF. No ECO was needed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 02cb452 on the main build, 8
threads and 4 sign-off jobs pinned to eight cores, ran sign-off over the
layout above (the stages were already built from the same inputs) and then
the project's own checks on the final database. It took about 70 minutes,
with CI on the other seven cores. Sign-off ended with SIGNOFF PASS and
wrote the record; the record's commit names 02cb452.

Sign-off's verdict (excerpt)::

    PASS  lock         2 of 2 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The record was written by this run and was not compared by a second one.

The project's own checks then stopped at ``check_views_route``: in the test
top built round the LEF abstract, the router left one metal spacing marker
on M4 at the pin ``s_axis_pix_tdata[29]``. The block routes an M4 wire of
another net 24 nm below that pin, which is legal in the block, and the
abstract, written with a bloat factor of 1, had grown the M4 shapes by the
pins of four inputs into one obstruction over the gaps between their
wires. Written from the same database with a bloat factor of 0, the
abstract kept those shapes as they are, and the test top routed all 264
signal pins with no marker. ``flow/views.tcl`` now writes it so (commit
after the record), and ``make final_checks`` on the same final database
then passed in full (about 17 minutes): the scan chains and their shift,
no control output unknown after reset, BIST through the TAP, the report
checks and their faults, the bench on the final netlist (19 of 19), the
views' port slacks within 0.83 ps of the flat block's at SS and 0.41 ps at
FF in func (at most 0.01 ps optimistic), the abstract in the test top, its
fault (the writer's default bloat, which still leaves a marker), and the
test chip top timed by the views within 0.15 ps optimistic and 0.91 ps
pessimistic of the block's netlist, with FF hold +45.06 ps in func and
+28.42 ps in shift. The sign-off run did not read the abstract.

======================= ===================== =====================
figure                  r24 (19abddd)         r25 (02cb452)
======================= ===================== =====================
setup at SS, func /     +68.2 / +113.1 /      +44.3 / +77.4 /
bist / shift            +4,316.7 ps           +4,328.0 ps
hold at FF              +12.6 ps              +13.3 ps
synthesized cells       68,171                68,437
(sign-off's count)
placed cells            80,033                80,135
cell area               12,691 um2            12,632.5 um2
hold cells              4,994, 3.08%          4,785, 2.92%
SLVT share              5.06%                 4.48%
L core utilization      56.8%                 56.6%
clk skew, insertion     25.0, 332.0 ps        26.6, 314.2 ps
global route overflow   none, 3 relief rounds none, no relief round
wire (sign-off)         654,177 um            625,225 um
power, workload         47.2 mW               46.8 mW
static IR drop, VDD     2.06% (14.4 mV)       2.04% (14.3 mV)
static IR drop, VSS     1.19%                 1.12%
capture race, hold at   +317.7 / +309.7 ps    +187.7 / +257.6 ps
SS, hclk to clk / back
the same at FF          +127.8 / +181.8 ps    +65.1 / +147.3 ps
mutants                 26 of 30, 20 of 20    26 of 30, 20 of 20
coverage, lines /       99.55% / 98.02%       99.55% / 98.02%
branches
======================= ===================== =====================

Sign-off's worst path in each mode at SS and FF::

    setup/func/SS    0.044314 ns, g_lane[2].u_lane.u_back.u_coder.c_fast_q[4]$_DFFE_PP_/QN to g_lane[2].u_lane.u_back.u_coder.low_shift_q$_SDFFE_PP0P_/D
    hold/func/SS     0.03398 ns, g_lane[0].u_lane.u_back.u_coder.c_slow_q[15]$_DFFE_PP_/QN to g_lane[0].u_lane.u_back.u_coder.c_other_q[21]$_DFFE_PP_/SI
    setup/func/FF    0.31177 ns, m_axis_enc_tready to u_pack.out_data_q[57]$_SDFFE_PP0P_/D
    hold/func/FF     0.013272 ns, u_walker.g_lane[1].g_entry[0].g_place[3].nb_q[0]$_DFF_P_/QN to u_walker.g_lane[1].g_entry[3].g_place[2].nb_q[1]$_DFF_P_/SI
    setup/shift/SS   4.328 ns, scan_lockup_5/Q to u_ahb.rdata_q[30]$_SDFFE_PP0P_/SI
    setup/bist/SS    0.077432 ns, g_lane[1].u_lane.u_back.u_coder.c_slow_q[9]$_DFFE_PP_/QN to g_lane[1].u_lane.u_back.u_coder.w_top_q[7]$_DFFE_PP_/D
    setup/bist/FF    0.43775 ns, scan_in[8] to g_lane[2].u_lane.u_model.update_a[3]$_SDFF_PP0_/SI

Setup at SS fell by 24 ps in func, and its worst path moved into a lane's
coder; how much of it the new routing of M2 causes and how much the new
placement was not separated. The capture race figures fell too, and they
still meet at both corners. The final DEF, netlist and GDS have SHA-256
e9d5b95898c336c0..., db0264a07f40abe4... and 52cf6c4dba12c236....

Other runs
----------

All 19 runs of the bench pass on the RTL after the change, and sign-off's
RTL steps (design, bench, mutants, coverage) passed on it before the
layout. The random runs on the RTL: 150 of 150 reset runs (seeds 1 to 30)
and 120 of 120 BIST runs (seeds 1 to 60) passed. On the final netlist,
four-state from x with the cells' and the macros' models, 200 of 200 reset
runs (seeds 1 to 40) and 60 of 60 BIST runs (seeds 1 to 30) passed, in
about 12 minutes on 7 and 8 threads side by side.

CI (``bash .ci/run``) passed from a clean clone of 02cb452 with an empty
home folder: 10 steps, 0 failed, in 1,731 s on 7 cores, beside the
sign-off run on the other eight. The RTL step took 794 s and the
equivalence step 435 s. The bench on the placed netlist passed 19 of 19,
and the three equivalence jobs proved the placed netlist in 12 to 33 s.

CI passed again from a clean clone of bdeaba0, which holds this record's
first text: 10 steps, 0 failed, in 2,246 s on 7 cores, beside the drop
runs below on the other eight (the RTL step 934 s, the equivalence step
589 s).

Sign-off's static drop with the bump grid at the nine offsets that were
worst in r17 (``make ir_offsets``, 3 runs side by side at 2 threads each),
at the workload's power of this layout:

=============== ============== ============== ==============================
offset x, y     VDD drop       VSS drop       r21, VDD / VSS
=============== ============== ============== ==============================
0, 0            2.04%, 14.3 mV 1.12%, 7.9 mV  2.05% / 1.11%
0, 45           2.22%, 15.5 mV 1.13%, 7.9 mV  2.24% / 1.04%
1, 45           2.22%, 15.5 mV 1.14%, 8.0 mV  2.24% / 1.14%
0, 46           2.15%, 15.1 mV 1.05%, 7.3 mV  2.17% / 0.99%
45, 45          2.11%, 14.8 mV 1.11%, 7.8 mV  2.13% / 1.08%
49, 45          2.09%, 14.6 mV 1.13%, 7.9 mV  2.11% / 1.09%
47.5, 45        2.09%, 14.6 mV 1.11%, 7.8 mV  2.11% / 1.07%
20, 32.5        1.32%, 9.2 mV  2.17%, 15.2 mV 1.32% / 2.14%
20, 27.5        1.35%, 9.5 mV  1.98%, 13.9 mV 1.36% / 1.95%
20, 30          1.33%, 9.3 mV  1.93%, 13.5 mV 1.34% / 1.90%
=============== ============== ============== ==============================

The first row is sign-off's own run at the origin. All are within the 2.4%
limit. The other 38 offsets of r17 and the offsets between samples were
not run on this layout.

``make bench_netlist_fault_matrix`` on this layout's routed netlist, at
``-j6`` in 2 minutes, gave r17's counts for every fault on the twelve runs
of the bench: the tile-buffer gate and the clock-gate enable fail 12 of
12, the row-cache read gate, the row-cache flip-flop past its gate and
byte 0 on the other slot's gate 11 of 12 (the BIST run with a planted
macro fault passes), and byte 0 past its gate 0 of 12. Of the seven
directed runs, ``ahb_snapshot_cut``, ``ahb_snapshot_core``,
``ahb_write_behind`` and ``bist_status_reset`` code no tile and pass on
every fault but the clock-gate enable (the tile-buffer gate also fails
``bist_status_reset``), and ``reset_enable``, ``reset_frame_start`` and
``bist_frame_start`` fail on every fault but byte 0 past its gate, which
no run fails.

``make picture`` wrote the pictures of the placed and the routed design
from this layout.

Not done: the other 38 bump offsets of r17 were not run on this layout,
nor the equivalence listed misses. The paths from BIST select were not
timed apart on this layout as in r24; sign-off's slack check covers them
with the rest.
