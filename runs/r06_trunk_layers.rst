r06: row-cache padding and an M4 clock trunk, signed off from a clean checkout
==============================================================================

r05 showed the global-route overflow sitting over the row cache, on the
roots of its gated clocks and its read buses, and one site of padding on the
cache's cells cutting it by seven eighths. The roots route on the clock
trunk layers, M5 to M7 until then, of which only M6 runs horizontally, and
M6 also carries the power straps. Commit 18c90f1 takes both fixes: one site
of padding a side on the 5,280 row-cache cells, and M4 added to the trunk
layers. A trial from global placement at 7 threads gave the same layout as
the run below at 8.

``make signoff SIGNOFF_ARGS=--record`` then ran from a clean checkout of
18c90f1 into an empty build folder: 7.2 minutes to the GDS, then ``signoff``
over every check and the project's own checks, 1 hour 20 minutes in all. It
recorded ``runs/signoff.csv``. Sign-off's verdict::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Worst setup paths from sign-off's timing reports (slack in ps):

====== ====== ========== ======================================================
mode   corner setup      worst setup path
====== ====== ========== ======================================================
func   SS     +98.3      crossbar ``pix_value`` to lane 0's ``res_error``
func   FF     +317.0     ``m_axis_enc_tready`` to the packer's ``out_data_q``
bist   SS     +109.9     lane 3 coder, ``c_bin_q`` to ``c_fast_q``
bist   FF     +407.3     a row-cache half word to scan lockup latch 3
shift  SS     +1,259.4   ``u_tap.tdo_q`` to ``tdo``
shift  FF     +1,336.2   ``u_tap.tdo_q`` to ``tdo``
====== ====== ========== ======================================================

Hold is +28.7 ps at SS and +12.0 ps at FF in every mode. The worst hold path
at FF runs between two row-cache half words, and at SS from the crossbar's
neighbour register to a walker entry.

======================= ===================== =====================
figure                  r04 (bbc5987)         r06 (18c90f1)
======================= ===================== =====================
setup, func / bist, SS  +57.5 / +96.5 ps      +98.3 / +109.9 ps
hold, FF                +13.4 ps              +12.0 ps
placed cells            79,680                77,407
cell area               12,609 um2            12,429 um2
hold cells              4,960, 3.00%          3,545, 2.16%
SLVT share              3.89%                 6.01%
L core utilization      56.5%                 56.0%
clk insertion, skew     345.8, 38.3 ps        299.0, 28.6 ps
global route overflow   241 tracks            38 tracks
wire                    561,969 um            545,436 um
power, workload         47.5 mW               46.8 mW
macro power             26.1 mW               26.1 mW
static IR drop          1.98%                 1.95% (13.6 mV)
mutants                 27 of 30, 20 of 20    27 of 30, 20 of 20
capture, both clocks    +172.4 / +320.0 ps    +169.4 / +280.3 ps
======================= ===================== =====================

Clock figures are the project's own check on the extracted parasitics;
sign-off reads 276 ps of latency and 25.2 ps of skew. The capture line is
hold from ``hclk`` to ``clk`` and back with both clocks pulsed, at SS. The
scan, reset and BIST checks of the final netlist pass as in r04: 16 chains of
1,010 to 1,011 flip-flops shifted through, IDCODE after ``trst_n``, twelve
macros passing BIST through the TAP and a planted fault in macro 6 or 10
setting only its bit.

Global routing still ends 38 tracks on 38 gcell edges over its adjusted
capacity, again over the row cache, with no edge short of tracks and 0
violations after detailed routing, so the overflow stays listed open.
