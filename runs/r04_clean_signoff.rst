r04: make signoff from a clean checkout
=======================================

Commit bbc5987 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads for the flow and
4 cores for the sign-off command. It rebuilt every stage from synthesis to
the GDS in 10.3 minutes, checked that the committed bump feed points match
the grid, ran ``signoff`` over every check in 84.5 minutes, and then the
project's own checks on the final database, 1 hour 43 minutes in all. The
run recorded ``runs/signoff.csv``. The commits up to 04e583a build the same
layout (the final DEF is byte for byte the same), and the checks added after
bbc5987, BIST through the TAP and the capture timing, ran on it afterwards.
Run r06 replaces this layout.

Against r03 this layout has port buffers on every switching port, the clock
check counts only edge-triggered sinks in the skew, and the bump feed points
follow the current outline. Sign-off's verdict::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    9 of 9 items passed
    PASS  structure    7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Worst paths from sign-off's timing reports (slack in ps):

====== ====== ========== ======================================================
mode   corner setup      worst setup path
====== ====== ========== ======================================================
func   SS     +57.5      lane 1 coder, ``range_shift_q`` to ``w_shift_q``
func   FF     +324.4     ``m_axis_enc_tready`` to the packer's ``out_data_q``
bist   SS     +96.5      lane 0 coder, ``c_slow_q`` to ``w_top_q``
bist   FF     +388.8     walker ``point_place`` to scan lockup latch 12
shift  SS     +1,260.8   ``u_tap.tdo_q`` to ``tdo``
shift  FF     +1,336.9   ``u_tap.tdo_q`` to ``tdo``
====== ====== ========== ======================================================

Hold is +34.3 ps at SS and +13.4 ps at FF in every mode; the worst hold
path at FF runs from ``u_ahb.high_q`` to a byte register of lane 0's packer
slot, and at SS between two registers of lane 0's coder.

========================== ====================================================
figure                     value
========================== ====================================================
synthesized cells          68,070 (sign-off's count)
placed cells               79,680, 12,609 um2 without taps and fill
outline                    204.66 um square bounding box, notch 68.58 x
                           82.08 um; die 41,886 um2 as sign-off reads it,
                           the L 36,257 um2, L core 34,507 um2
L core utilization         52.9% at the floorplan, 56.5% final
SLVT share                 3.89% of cells
hold cells                 4,960, 3.00% of cell area
clk tree at SS             insertion 345.8 ps, skew 38.3 ps (own check);
                           sign-off reads 312 ps latency, 34.7 ps skew
global route               241 tracks on 235 gcell edges over the adjusted
                           capacity after repair, no edge short of tracks
detailed route             0 violations; sign-off's drc 0
power on the workload      47.5 mW, of which macros 26.1 mW and clock 5.7 mW
static IR drop             1.98% (13.9 mV), against 2.4%
mutants                    27 of 30 caught, 20 of 20 in control logic
scan                       16 chains of 1,010 to 1,011 flip-flops, shift
                           simulated through all
BIST through the TAP       12 macros pass; a stuck bit in tile-buffer macro 6
                           or lane 2's context macro sets only its fail bit
capture with both clocks   hold +172.4 ps from hclk to clk, +320.0 ps back, SS
========================== ====================================================

Nothing failed. The global-route overflow is the one flow target that this
run misses: detailed routing started with it, and r05 and r06 record the
work against it. Not run: the capture timing at the fast corner, and the BIST
check on the netlist before layout.
