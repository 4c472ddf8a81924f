r10: hand-off views, the bench on the placed netlist, and sign-off of cf7360a
=============================================================================

This record covers the changes from 8bbc4fc to 26969d2, the sign-off runs of
cf7360a and 26969d2, and the project's checks at 9465809, 8f7f174 and
1b6ee4d on the first run's build. None of them changes the RTL, the constraints or the layout
scripts' path through r09's design: the run rebuilt the same layout.

The bench on the placed netlist (0415a34)
-----------------------------------------

The equivalence job ends without an answer (exit 2) on a netlist with a gate
of the row cache's read multiplexers inverted (run record r09), so it is not
shown to check that logic. ``make bench_netlist`` runs the bench's twelve
runs on the placed netlist in place of the RTL, four-state from x, with the
kit's cell models and the project's macro models. ``make
bench_netlist_faults`` runs the ``ctxdist`` run on two spoiled copies of that
netlist:

* the gate before a tile-buffer write enable inverted: the run fails with
  ``m_axis_enc_tvalid is unknown``;
* the first gate of the row cache's read multiplexers that a storage
  flip-flop drives, inverted: the run fails with ``tile 0 lane 3 chunk 0
  differs``.

Both run in CI on the stitched netlist (12 of 12 runs pass, about 50 s;
faults about 5 s). Run by hand on r09's final netlist, the twelve runs also
passed, with 0.9506 bins per lane and cycle and 573.4 Mpixel/s on the
workload run, as on the RTL. They are not part of ``make signoff``: sign-off
runs the bench on the synthesized and the final netlist itself (its
``gatesim`` check). The row of ``signoff/pending`` now starts with 'tool:'
and names this stand-in.

Hand-off views (95f43f1)
------------------------

``make views`` writes the LEF abstract and a Liberty timing view of
functional mode at SS and at FF, each corner in a session of its own, with
the ports' driving cell left out of the constraints while they are read.
Written around the L-shaped die, the first abstract had 35 obstructions
over the notch, one on each layer from the implant layers to M9 and 15 on
M5, and ``make check_views`` failed on it; the abstract is now written with
the die taken as its box for that session, and has none there. A fast view
written in one session with both corners loaded and the fast corner named
gave the same figures as the one written alone, so the trap of mixed corners
was not seen here; the views are still written one corner a session.

Relief rounds (7e0b89f)
-----------------------

Global routing's relief may now take six rounds, not three. This run took
the same path as r09 and ended in round three, with the same congestion
reports byte for byte.

Sign-off of cf7360a
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of cf7360a
into an empty build folder, at 8 threads and 4 sign-off jobs: 48 minutes 22
seconds in all. Global routing: 1 edge over capacity after the first routes
and after repair, 2 after the full route and after relief rounds 1 and 2,
none after round 3. The final DEF and netlist are byte for byte those of
r09's build. Sign-off's verdict::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv`` with the same content as r09's, so every
figure of r09's table stands: setup at SS +46.7 / +68.8 ps (func / bist),
hold at FF +13.2 ps, 68,413 synthesized and 79,732 placed cells, 47.1 mW on
the workload with 26.1 mW in the macros, static IR drop 2.08%.

The project's own checks on the final database passed with r09's figures
(16 chains of 1,010 to 1,011 flip-flops, all 2,176 bits shifted through, no
control output unknown after reset, BIST through the TAP with all twelve
macros passing and planted faults in macros 6 and 10 setting only their
bits, SLVT 6.23%, hold buffers 2.73%, L core 56.66%, clk skew 26.1 ps and
insertion 323.8 ps, capture hold +294.1 / +312.8 ps at SS and +118.1 /
+181.1 ps at FF). The views check::

    FIGURE views_lef_pins 266
    FIGURE views_lef_shapes 51439
    FIGURE views_lef_shapes_in_notch 0
    FIGURE views_clock_to_output_ps_slow 215.3 to 859.9
    FIGURE views_clock_to_output_ps_fast 111.1 to 427.0
    FIGURE views_clock_arcs 210
    check_views: ok

and each of its three faults failed it: a fast view that is the slow one
(210 of 210 clock arcs not faster), an M4 obstruction in the notch, and a
dropped pin. The clock-to-output figures span every entry of the tables;
the largest at SS, 859.9 ps, is ``clk`` to ``m_axis_enc_tdata[0]`` at the
far corner of its table (largest clock slew and a 92 fF load), against the
3 fF load of the constraints. These are the writer's figures, before the
derates went into the clock-to-output arcs (see below: 902.9 ps after).

CI (``bash .ci/run``) then passed from a clean clone of 3674853 with an
empty home folder: 7 steps passed, 0 failed, in 8 minutes 35 seconds on 15
cores. Its checks step ran the bench's twelve runs on the stitched netlist
(12 of 12, with 0.9506 bins per lane and cycle on the workload run) and
saw both inverted gates fail the bench.

The views timed against the flat block (e592085)
------------------------------------------------

After the run, the Liberty views were timed in a wrapper and the flat block
with the same plain budgets: every port against its clock's edge at the
block's clock pin, no external delay, no driving cell, the functional
constraints' case analysis, derates and exceptions on the flat side, and
clocks propagated into the view's clock pins. Inputs matched to 0.34 ps.
Outputs were optimistic in the view by 12 to 26 ps for setup and 11 to 24
ps for hold at SS; with the derates set to 1 on the flat side they matched
to 0.3 ps, so the writer leaves the 5% derates out of the clock-to-output
arcs while it keeps them in the inputs' arcs. ``flow/views_derate.py`` now
scales those arcs' delay tables by the constraints' late and early
derates, and ``make check_views_timing`` compares the 416 setup and hold
slacks at each corner. ``make final_checks`` at 9465809 on this run's build
(same layout, views rebuilt) passed all of the project's checks again, and::

    FIGURE views_clock_to_output_ps_slow 204.5 to 902.9
    FIGURE views_clock_to_output_ps_fast 105.6 to 448.4
    FIGURE views_timing_slow_slacks_compared 416
    FIGURE views_timing_slow_most_optimistic_ps 0.00
    FIGURE views_timing_slow_most_pessimistic_ps 0.59
    FIGURE views_timing_fast_slacks_compared 416
    FIGURE views_timing_fast_most_optimistic_ps 0.00
    FIGURE views_timing_fast_most_pessimistic_ps 0.33

``make check_views_timing_faults`` times the writer's own views the same
way, and they fail as they should (12.53 ps optimistic at SS, 6.26 ps at
FF, both at ``ahb_hrdata[0]`` setup). The comparison leaves out ``rst_n``,
``trst_n``, ``scan_en``, ``scan_mode`` and ``scan_out``, which have no plain
budget in functional mode.

The views' clock-tree arcs, which no port slack uses, hold the insertion
without derates. Since 8f7f174 the flat side also writes the latest and
earliest rising arrival of ``clk`` and ``hclk`` at their register and macro
clock pins, without derates and from a sharp edge, and the comparison holds
the arcs to them within 1 ps. ``make final_checks`` at 8f7f174 on this run's
build passed again, with the figures above and::

    views_timing slow: clk max insertion flat 297.68 ps, view 297.68 ps
    views_timing slow: clk min insertion flat 250.54 ps, view 250.54 ps
    views_timing slow: hclk max insertion flat 59.40 ps, view 59.4 ps
    views_timing slow: hclk min insertion flat 55.66 ps, view 55.66 ps
    views_timing fast: clk max insertion flat 183.65 ps, view 183.65 ps
    views_timing fast: clk min insertion flat 153.52 ps, view 153.52 ps
    views_timing fast: hclk max insertion flat 37.08 ps, view 37.08 ps
    views_timing fast: hclk min insertion flat 34.73 ps, view 34.73 ps

A slow view with ``clk``'s latest insertion 10 ps short fails it. ``tck``
is left out, since its registers take both edges. The clk insertion of the
project's clock check, 323.8 ps, is larger because that check keeps the
constraints' driving cell on the clock port.

The abstract in a test top (bc440ac)
------------------------------------

A test top places the block from its abstract, puts a buffer on each of its
264 signal pins, and places and routes them on M2 to M7. With the abstract
written with the writer's default bloat, every net routed but one spacing
marker stayed at ``ahb_hsize[0]``: the M5 obstruction there ran from 69.504
to 73.368 um along the edge, over the pin itself. Written with the layout's
own shapes unbloated within 2 um of the edge and each busy layer closed
whole inside that, the abstract has 1,032 shapes in place of 51,439 and
routed with no marker, at 1 and 8 threads alike; the closed layers are cut
back out of the notch (13 obstructions). ``make final_checks`` at 1b6ee4d on
this run's build passed again, with the figures above and::

    FIGURE views_lef_pins 266
    FIGURE views_lef_shapes 1032
    FIGURE views_lef_shapes_in_notch 0
    FIGURE views_top_pins 264
    FIGURE views_top_unrouted_nets 0
    FIGURE views_top_route_markers 0

and ``make check_views_route_faults`` saw the default-bloat abstract fail
with its one marker. The test top has no power grid and no timing; it
shows that a router reaches every pin of the abstract, nothing more.

CI passed again from a clean clone of 5184845, after the views' changes:
7 steps, 0 failed, in 8 minutes 29 seconds on 15 cores.

CI passed again from a clean clone of 712092b, after the abstract's
change: 7 steps, 0 failed, in 8 minutes 22 seconds on 15 cores.

Sign-off of 26969d2
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean checkout of
26969d2, into an empty build folder at 8 threads and 4 sign-off jobs: 48
minutes 12 seconds. The global-route stage took the same three relief
rounds, the final DEF equals cf7360a's byte for byte, sign-off ended with
``SIGNOFF PASS musanze_enc: 28 passed`` and rewrote ``runs/signoff.csv``
with the same content, and every project check after it passed with the
figures above: the chains, shift, reset and BIST simulations, the layout
figures, ``check_views``, ``check_views_timing`` and ``check_views_route``,
and each of their faults failed as it should.

The 'tool:' row tried again
---------------------------

``make equiv_faults_cache_read`` ran again at 2c5bcd5 on the same layout,
with the same versions of the tools, at 7 threads: the equivalence job
again ended without an answer (exit 2 after 596 s). The row of
``signoff/pending`` stays.

Not done here: the views were not read into a chip-level design, so no
timing of the block as a part of a top was run.
