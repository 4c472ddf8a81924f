r03: first routed design and sign-off
=====================================

The RTL of a working tree before this repository's first commit, which already
held the row-cache fix of r02, ran through the whole flow (``make gds``, 10.5
minutes on 8 threads), then its ECO stage and the project's checks on the
final database, and then ``signoff`` over every check.

================================= ============================================
figure                            value
================================= ============================================
synthesized cells                 68,050
final cells                       78,931 (clock tree, hold and tie cells in),
                                  12,545 um2
SLVT share                        5.23% of cells
hold cells                        4,418, 2.75% of cell area
L core utilization, final         56.3%
clock tree, clk at SS             insertion 263 to 312 ps, skew 48.5 ps
global route                      163 tracks of overflow left on 154 edges
detailed route                    0 violations
scan                              16 chains of 1,010 to 1,011 flip-flops,
                                  shift simulated through all
================================= ============================================

Timing after extraction, from the flow (WNS and TNS in ps):

=========== ============ ========== ===========
scene       setup WNS    setup TNS  hold WNS
=========== ============ ========== ===========
func, SS    +64.7        0          +36.6
func, FF    +332.3       0          +14.0
bist, SS    +89.6        0          +36.6
bist, FF    +383.9       0          +14.0
shift, SS   +1,256.2     0          +36.6
shift, FF   +1,331.9     0          +14.0
=========== ============ ========== ===========

Sign-off agreed on timing: slack passed all 63 items (setup, hold, recovery,
removal, gating and pulse width in every mode at both corners), and lock,
placement, size, design, grid, lvs, equiv, routing, rtl and bench passed. It
failed these, each now listed in ``signoff/pending``:

* structure: the two lockup latches, the constant ``ahb_hresp`` and 32 AHB
  inputs that no register reads (``ahb_htrans[0]`` and write-data bits 1 to
  31) were not listed. They are as specified, and the configuration now lists
  them with reasons.
* crossings: no ``[[crossing]]`` entries, and in func mode the raw ``rst_n``
  reached 4,345 core flip-flops. Synthesis had merged the reset bypass mux
  into a gate whose other terms still took the pin with ``scan_mode`` held at
  0. The first commit makes the bypass one instantiated AO22 gated by
  ``scan_mode``, and the configuration lists every crossing.
* electrical: 52 clock-gate test-enable pins in the row cache see 0.363 ns of
  slew on ``scan_en`` against 0.32 ns, and the 16 ``scan_out`` ports are
  driven straight from the stitch stage's AND gates, with no port buffer.

The clock skew of clk (48.5 ps) misses the specification's own 40 ps target,
which sign-off does not judge. Insertion, at 312 ps, is inside 350 ps.
