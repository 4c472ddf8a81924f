r11: shift views, the views at a chip's level, and sign-off of 8ede6f1
======================================================================

This record covers the changes from 9d54381 to 8ede6f1, the project's
checks of the views on the build of r10's layout at fc5c635 and ade07f2,
and the sign-off run of 8ede6f1 from a clean checkout. None of the changes
touches the RTL, the constraints or the layout stages, and the run rebuilt
r10's layout.

Shift views (fc5c635)
---------------------

``make views`` now also writes a timing view of scan shift at SS and at FF,
one corner a session, from the ``shift`` constraints with ``scan_en`` left
free and ``scan_mode`` held at 1. Written with ``scan_en`` held at 1, as the
``shift`` SDC holds it, the view had no arc on ``scan_en`` at all, and
``make check_views_timing_faults`` now fails such a view::

    views_shift_held: fails as it should: FAIL setup at scan_en: flat 8414.55, view none

A held test enable was also timed for the registers behind the clock
gates: with ``scan_en`` held at 1, all 16,229 register clock pins of the
final block still had a rising arrival in the place-and-route tool's timer,
so only ``scan_en``'s own arcs were lost. The free ``scan_en`` leaves the functional ports' arcs in the
shift views as well. Their arcs are those of the functional views plus 20
more (``scan_en`` against ``clk`` and ``hclk``, and the 16 ``scan_out``
outputs).

The derates go into the shift views' clock-to-output arcs as into the
functional ones, and ``make check_views_timing`` compares the 66 slacks of
``scan_in``, ``scan_en`` and ``scan_out`` with the flat block in shift
mode::

    views_timing shift_slow: most pessimistic: setup at scan_out[13]: flat 9198.67 ps, view 9198.01 ps
    FIGURE views_timing_shift_slow_most_optimistic_ps 0.00
    FIGURE views_timing_shift_slow_most_pessimistic_ps 0.66
    FIGURE views_timing_shift_fast_most_optimistic_ps 0.00
    FIGURE views_timing_shift_fast_most_pessimistic_ps 0.37

The writer's own shift views fail it, 29.16 ps optimistic at SS and 14.48
ps at FF, both on ``scan_out[0]``.

The same plain budgets show how long the inputs must hold against the edge
at the block's clock pin, since the block captures them after its own
insertion: ``scan_en`` 301.5 ps at SS and 196.7 ps at FF, ``scan_in`` up to
220.1 and 139.4 ps, and ``m_axis_enc_tready`` 139.2 ps at FF. The
integration notes now say so.

The views at a chip's level (ade07f2)
-------------------------------------

``make check_chip_top`` builds a test top from the abstract and the four
views alone. Each of the block's 264 signal pins either gets a flip-flop of
the top on its clock (258 of them) or joins a port of the top (``rst_n``,
``trst_n``, ``scan_mode``), and the top's trees for ``clk``, ``hclk`` and
``tck`` balance the block's clock pins by the views' insertion: the ``clk``
tree put the block's pin at 43 ps and the top's flip-flops at up to 335 ps.
Hold is repaired in both modes at both corners on placement estimates, on
global routes and then on extracted wires, and the top is routed on M2 to
M7 with no marker. The top is timed in each mode at each corner twice, by
the views and by the block's final netlist and SPEF read under ``u_block``,
and the worst setup and hold slack at every flip-flop of the top is
compared.

The first build repaired hold on placement estimates and global routes
only. By extraction the top's flip-flops were clocked about 30 ps earlier at
FF than global routes had them, since the tree runs through up to ten
buffers to match the block's insertion, and the top missed hold in shift at
FF by 19.4 ps from its ``scan_en`` flip-flop into the block. The views and
the flat timing agreed on that miss to 0.1 ps. The top now repairs hold on
the extracted wires and routes again while the repair adds cells: three
buffers in the first round, none in the second. A second fault of that
first build: the tool takes a cell's arcs from the first library read, so
with the functional views read first ``scan_en`` had no arc in the build
session and its hold in shift was not repaired; the shift views, whose arcs
are a superset, are now read first.

====== ====== ================ ================ =============== ===============
mode   corner setup by view ps hold by view ps  most optimistic most pessimistic
====== ====== ================ ================ =============== ===============
func   SS     +588.39          +110.75          0.32 ps         0.83 ps
func   FF     +833.07          +41.13           0.28 ps         0.55 ps
shift  SS     +7,939.20        +110.75          0.32 ps         0.97 ps
shift  FF     +8,856.92        +23.72           0.28 ps         0.63 ps
====== ====== ================ ================ =============== ===============

The bars are those of the views' own comparison: at most 1 ps optimistic
and 5 ps pessimistic at any flip-flop. ``make check_chip_top_faults`` shows
the comparison failing three times::

    chip_top_raw_slow: fails as it should: FAIL setup at u_capture_ahb_hrdata_0: the view is 12.05 ps optimistic (flat 2192.69, view 2204.74)
    chip_top_raw_fast: fails as it should: FAIL setup at u_capture_ahb_hrdata_0: the view is 6.02 ps optimistic (flat 2314.37, view 2320.39)
    chip_top_fast_is_slow: fails as it should: FAIL hold at u_capture_ahb_hrdata_0: the view is 110.73 ps optimistic (flat 53.78, view 164.51)

The last one is a fast view that is the slow one, as a view written with
both corners loaded can be: by it the top's worst hold at FF reads 110.7 ps
better than the block gives. The top has no power grid, so the block's
supply and its IR drop were not tried at a chip's level.

The equivalence miss tried again
--------------------------------

``make equiv_faults_cache_read`` ran again at 9d54381 and ended without an
answer once more (exit 2 after 645 s), this time with the checker's
suggestion to name the reset. With the reset named (``rst_n``,
``ahb_hresetn`` and ``trst_n`` at 0 for four cycles), the job on the placed
netlist passed in 12 s and found the tile-buffer fault in 28 s, but the
row-cache fault again ended without an answer, after 1,046 s, now
suggesting that registers without a reset be taken as chosen after it. With
that rule added as well it ended without an answer after 1,084 s and
suggested nothing more. These three jobs were run by hand on the job file
that ``make equiv_faults_cache_read`` writes, with the reset and then the
power-up rule added and the budget raised to 1,500 s (``EQUIV_KEYS=reset``
and ``reset_unset`` write the same jobs since r12; ``tools/README.rst`` lists
the keys). Since neither finds the fault, the proof keeps its job without a
reset, which claims more (every power-up of the netlist acts as one of the
RTL), and the row of ``signoff/pending`` stays a 'tool:' row with the bench
on the placed netlist standing in.

Sign-off of 8ede6f1
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of 8ede6f1
into an empty build folder, at 7 threads on 7 cores and 4 sign-off jobs:
52 minutes 15 seconds in all. Global routing took the same three relief
rounds as r09 and r10 (2 gcell edges over capacity before each, none after
the third), and the final DEF and netlist are byte for byte those of r10's
build. Sign-off's verdict::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv`` with the same content, so every figure of
r09's and r10's tables stands. The project's own checks on the final
database then passed with r10's figures, and the new ones with the figures
above: the views check on both pairs of views (242 clock arcs in the shift
views, clock-to-output 204.5 to 1,045.2 ps at SS and 105.6 to 521.7 ps at
FF), the views' timing in all four tags, the abstract routed in its test top,
and the test chip top in both modes at both corners, each with its faults
failing as they should. CI has no final layout and runs none of these
checks.

CI
--

CI from a clean clone of 5994dd9 failed its first step: it reads the tool
names from the table in ``tools/README.rst`` as lines that start with a
word and a number, and a new line of prose there starts "at 43 ps", so it
looked for a tool named ``at``. It now takes only lines with two spaces or
more between the name and the version, as the table's rows have. From a
clean clone of 66b19e6 with an empty home folder CI then passed: 7 steps, 0
failed, in 8 minutes 27 seconds on 15 cores.
