r24: four faults after a reset, and BIST select timed in func
=============================================================

Reading the RTL against the interface found four faults that follow a
reset, and one gap in the constraints. A counter read could complete on the
acknowledge of an earlier, abandoned request and return its snapshot. A
core reset let a waiting tile in while CTRL.ENABLE was 0. A frame start
lost with a discarded tile after a core reset or BIST left the next tiles
without the frame-start flag. MBIST_STATUS could read done 1 with the fail
bits cleared after a core reset. The func constraints held BIST select's
flip-flop with case analysis, so none of its paths was timed at speed. This
record makes the four RTL changes after freeze, times BIST select in func,
lays the block out again from synthesis and signs it off.

Tests, before and after
-----------------------

Each fault got a directed run in the bench, written from the interface and
run on the RTL before and after its change. Counts were taken with the
bench's stop at ten errors lifted.

===================== ================================================ ====================
run                   judges                                           RTL before the change
===================== ================================================ ====================
``ahb_snapshot_cut``  400 ERROR_COUNT reads in the first (or second)    68 of 400 stale
                      cycle after a fabric reset of 1 or 2 ``hclk``
                      cycles that cuts a read, ERROR_COUNT moving
                      one a ``clk`` cycle
``ahb_snapshot_core`` 300 tries of back-to-back counter reads across   14 wrong reads in
                      a core reset of 3 to 80 cycles                   5 tries
``reset_enable``      a frame-start beat held valid with CTRL 0         307 beats taken
                      through eight core resets of 3 to 12 cycles
``reset_frame_start`` three core resets, each followed by a tuser tile  no flag on any lane's
                      cut by tlast and a frame with no tuser            first chunk
``bist_frame_start``  the same after BIST ended by BYPASS, after done   the same
                      or cut
``bist_status_reset`` MBIST_STATUS with a stuck bit in macro 1 and a    9 of 14 captures read
                      core reset of 3 to 10 cycles around Capture-DR    done 1 with 0x000
===================== ================================================ ====================

All six pass after the changes. The configuration slave's own bench
(``make bench_ahb_snapshot``, now in CI) gives 0 stale reads of 6,000, and
counter reads of 3 to 4 wait states with the handshake idle and 8 to 12 in
the first cycle after a fabric reset.

The first change to the handshake raised the acknowledge in the core reset
whether or not a request was up, to answer a request that the reset meets
and to start the request from a known state. ``ahb_snapshot_core`` failed
on it: a read that raised its request while that acknowledge was in its
synchronizer completed on it with 0, and its request drew a second, real
acknowledge that completed the next read with an old snapshot (12 wrong
reads in 5 tries). The change that was kept lets the acknowledge rise only
on a request that ``clk`` sees, and makes the fabric reset, the one move out
of turn, raise a fence that ``clk`` must acknowledge before the next request.

The changes
-----------

* ``ahb_cfg``: the four-phase handshake moves only in turn. The fabric
  reset clears the request and raises ``fence_q``. ``clk`` holds its
  acknowledge low while it sees the fence and echoes it back, and requests
  wait (``drain_q``) until the fence has gone up and down through ``clk``.
  In the core reset a request is answered at once with a snapshot of 0.
  A read completes only on the answer to a request that it raised
  (``own_q``). STATUS bit 0 follows the core reset alone.
* ``ahb_cfg``: the ``clk`` copy of CTRL.ENABLE has no reset, so it follows
  CTRL through the core reset.
* ``pix_in``: ``restart_q``, set by the reset and cleared when a tile ends
  complete, makes the first complete tile after a core reset or BIST a
  frame start. The model's input rules and the random cases' restart
  vectors follow. The committed cases do not change.
* ``mbist_ctrl`` and ``jtag_tap``: the fail bits have no reset and change
  only at the edge at which done rises, and the TAP captures them ANDed
  with its synchronized done. The sign-off configuration's crossing entry
  for them is now a qualified crossing.
* Constraints: ``func.sdc`` no longer holds BIST select, so its paths to
  the datapath resets, the port flags, STATUS bit 1's synchronizer and the
  collars' selects are timed at 1.111 ns. ``bist.sdc`` still holds it at 1.
  The comments that called the core reset's synchronizer two-stage now name
  its three flip-flops.

Layout
------

Synthesis of the new RTL gave 68,377 cells and 16,224 registers
(16,961.2 um2, synthesis's own count). The first layouts stopped at global
routing with 6 to 12 gcell edges over their adjusted capacity after the six
relief rounds, each by one track with free tracks left. Most of them lay
at the pin column of tile-buffer macro ``u_mem_s1b1`` (x 38.8 to 41 um, y
122 to 147 um), where the read data of the left channel's banks crosses
the macros on M6 to the crossbar, which placement had put in the right
channel. Relief spreads cells, and the halo there holds none. Trials, each
from the stage that it changes:

============================================== ==============================
trial                                          edges over capacity after relief
============================================== ==============================
as r21's flow                                  6 (6 rounds)
old func constraints (BIST select held)        12 (6 rounds)
M4 keeps back 10% over the pin columns'        11 (6 rounds)
halos (region adjustment)
M6 keeps back 10% over the macros              49 before the first round
(region adjustment)
crossbar guided under the tile buffer in       96 (6 rounds)
the first placement pass
M6 keeps back 15% everywhere, not 25%          0 after 3 rounds (5, 5, 2)
============================================== ==============================

The old constraints failed the same way, so the cause is the placement of
the new netlist and not BIST select's timing. The router's region
adjustment adds to the layer's own, so both region trials lowered the
capacity there rather than raising it, which explains their counts; they
were not kept. Neither was the crossbar guide, which moved the crowding
into the field. M6 has no cell pins and is the one horizontal layer above
the macros, so it now keeps back 15%. Detailed routing then ended with 0
violations and the router left 0 markers. No ECO was needed.

BIST select in func
-------------------

With the case analysis gone, func times every path from
``u_mbist.bist_sel_q``. On the routed database with the extracted wires,
its worst setup path at SS ends at the pixel input's data register (its
synchronous reset) with +263.0 ps, its path into STATUS bit 1's
synchronizer meets its bound with +872.5 ps, and its worst hold path at
FF, into a row-cache flip-flop's scan input, has +32.8 ps (a session of the
layout tool on ``final.odb`` and ``final_slow.spef``, not a flow step).
Sign-off's crossing search then found the path into STATUS bit 1's
synchronizer, so the synchronizer entry lists BIST select. ``bist.sdc``
holds it at 1 as before.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 19abddd on the main build, 8
threads and 4 sign-off jobs pinned to eight cores, ran sign-off over the
layout above (the stages were already built from the same inputs) and then
the project's own checks on the final database. The commits made while it
ran, up to e78eeb2, change only the project's fault checks and
``tb/survivors.rst``, and the record's commit message names 7cb6028, the
head when the run ended. It took about 93 minutes with CI on the other
seven cores.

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
Sign-off holds the bench to twelve runs, so the six new runs stand in an
extra bench of the sign-off configuration, which counts for mutants and
coverage; sign-off's gate-level runs cover the twelve. The project's
``bench_netlist``, which ``make signoff`` now runs on the final netlist,
passed all 18 runs there (and on the placed netlist in CI).

======================= ===================== =====================
figure                  r21 (3e02d51)         r24 (19abddd)
======================= ===================== =====================
setup at SS, func /     +38.6 / +67.3 /       +68.2 / +113.1 /
bist / shift            +4,250.5 ps           +4,316.7 ps
hold at FF              +12.9 ps              +12.6 ps
synthesized cells       68,117                68,171
(sign-off's count)
placed cells            78,849                80,033
cell area               12,525 um2            12,691 um2
hold cells              4,060, 2.50%          4,994, 3.08%
SLVT share              2.62%                 5.06%
L core utilization      56.3%                 56.8%
clk skew, insertion     22.3, 296.3 ps        25.0, 332.0 ps
global route overflow   none, 1 relief round  none, 3 relief rounds
wire (sign-off)         607,016 um            654,177 um
power, workload         46.7 mW               47.2 mW
static IR drop, VDD     2.05% (14.4 mV)       2.06% (14.4 mV)
static IR drop, VSS     1.11%                 1.19%
capture race, hold at   +275.0 / +264.2 ps    +317.7 / +309.7 ps
SS, hclk to clk / back
the same at FF          +101.3 / +146.8 ps    +127.8 / +181.8 ps
mutants                 26 of 30, 20 of 20    26 of 30, 20 of 20
coverage, lines /       99.2% / 97.8%         99.55% / 98.02%
branches
======================= ===================== =====================

Sign-off's worst path in each mode at SS and FF::

    setup/func/SS    0.06818 ns, u_xbar.pix_value[4]$_DFF_P_/QN to g_lane[0].u_lane.u_predict.res_error[15]$_SDFF_PP0_/D
    hold/func/SS     0.032171 ns, g_lane[3].u_lane.u_back.u_coder.range_shift_q$_SDFFE_PP0P_/QN to g_lane[3].u_lane.u_back.u_coder.range_q[12]$_SDFFE_PP1P_/SI
    setup/func/FF    0.34607 ns, m_axis_enc_tready to u_pack.out_data_q[61]$_SDFFE_PP0P_/D
    hold/func/FF     0.012601 ns, u_walker.u_cache.g_half[136].half_q[11]$_DFF_P_/QN to u_walker.u_cache.g_half[140].half_q[27]$_DFF_P_/SI
    setup/shift/SS   4.3167 ns, scan_lockup_4/Q to u_ahb.rdata_q[28]$_SDFFE_PP0P_/SI
    setup/bist/SS    0.11311 ns, u_walker.g_lane[1].gather_sel[4]$_DFFE_PP_/QN to u_walker.g_lane[1].g_entry[1].g_place[1].nb_q[12]$_DFF_P_/D
    setup/bist/FF    0.44176 ns, u_walker.u_cache.g_half[45].half_q[18]$_DFF_P_/QN to scan_lockup_4/D

The project's own checks on the final database passed: the scan chains
and their shift, no control output unknown after reset, BIST through the
TAP, the report checks and their faults, the views' port slacks within
0.83 ps of the flat block's at SS and 0.41 ps at FF in func (at most 0.01 ps
optimistic), and the test chip top timed by the views within 0.46 ps
optimistic and 1.05 ps pessimistic of the block's netlist, with FF hold
+20.05 ps. The final DEF, netlist and GDS have SHA-256 bcb44fb7e3e38bcc...,
744b709ff8da6379... and ad3e2c03d905f46d....

Other runs
----------

The random runs on the RTL with the new model: 150 of 150 reset runs
(seeds 1 to 30) and 120 of 120 BIST runs (seeds 1 to 60) passed, and CI's
200 random runs. On the final netlist, four-state from x with the cells'
and the macros' models, 200 of 200 reset runs (seeds 1 to 40) and 60 of 60
BIST runs (seeds 1 to 30) passed, in about 11 minutes on 7 threads. Before the model followed the new frame-start rule, 9 reset
and 9 BIST runs failed with chunks that differ, all at a restart after a
discarded tuser tile.

CI from a clean clone of 19abddd failed two of its ten steps, each on a
check of the project's own whose premise the changes removed, and passed
the eight others, among them the bench on the placed netlist (18 of 18).
``bench_random_reset_fault`` spoiled ``lane_model`` so that its
statistics ignore the core reset, and seed 11 passed on it, since the
first tile after the reset is now a frame start, which clears them too. It
now spoils the forced frame start (``tests/faults/rtl_restart_frame.py``),
and seed 11 fails with a chunk that differs. ``tb/survivors.rst`` lists the
statistics fault as hidden. ``sdc_select_renamed`` renamed BIST select's
flip-flop and expected func's case analysis to miss it; the fault now names
bist, whose check fails on it as it should. Both steps passed when run
again in that clone at e78eeb2.

CI (``bash .ci/run``) then passed from a clean clone of 5a0ad17 with an
empty home folder: 10 steps, 0 failed, in 3,006 s on 7 cores. The RTL step
(sign-off's design, bench, mutants and coverage) took 1,171 s and the
equivalence step 1,065 s, so CI now runs well over its 20-minute aim.

Not done: the 38 bump offsets of r17 beyond sign-off's own were not run on
this layout, nor the fault matrix of the netlist bench, nor the
equivalence listed misses. The six new runs are not in sign-off's gate-level
runs, which take twelve; ``bench_netlist`` stands in for them.
