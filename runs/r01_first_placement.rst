r01: first placement of the whole design
========================================

The whole RTL (a working tree before this repository's first commit) was synthesized and placed on the L floorplan
for the first time, with scan flip-flops swapped in but chains not yet
stitched, and timed at the slow corner with ideal clocks.

========================== =============================================
figure                     value
========================== =============================================
synthesized cells          61,702 (13,680 register bits), 15,698 um2
                           with macros
placed cells               66,237, 10,494 um2, SLVT 4.7% of cells
outline                    196.56 um square box, notch 65.88 x 78.84 um
utilization                52.6% at the start, 54.7% placed
setup WNS, func            +71.4 ps, TNS 0
setup WNS, bist            +59.2 ps, TNS 0
hold WNS                   +46 ps (ideal clocks, not meaningful yet)
========================== =============================================

Timing is met at placement with about 6% of the period to spare. The worst
paths run from the crossbar's lane input register into the predictor
(+71 ps) and from the predictor's class into the read credit (+79 ps); in bist
mode the BIST broadcast into lane 3's context macro write data (+59 ps). No RTL
change for timing was called for.

The cell count decided something. The placed netlist has about 66,000 cells
against the 50,000 planned, and ``LANES`` is already at its least legal value
of 4, so it cannot bring the count down. The excess is the front end: the
pyramid walker with its row cache is 20,196 cells (3,901 um2), where about
7,500 were estimated for walker and crossbar together, because the cache holds
eight bank rows (4,096 flip-flops) with a 256-to-1 read port per lane. The
lanes are about 8,600 cells each, close to their estimate. The specification
therefore corrects the planned size rather than cutting function.

Not checked in this run: scan chains (stitched later), clock trees, routing,
hold with real clocks, the shift mode.
