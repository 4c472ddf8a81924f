r08: sign-off with the walker's row-cache assertion and the capture race at FF
==============================================================================

Commit f684c60 adds an assertion to the walker that every neighbour a lane
takes from the row cache names one of its 320 pixels, and the project's
checks gain the capture race at the fast corner and a run in which the
assertion must fire (``bench_select_fault``). Synthesis of f684c60 writes
the same netlist byte for byte as 18c90f1, and the layout that the flow
builds from it is the one of r06: the same overflow after the first routes
and after repair, and the same timing at every stage.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of f684c60
into an empty build folder, at 8 threads and 4 sign-off jobs: 75 minutes in
all. It rewrote ``runs/signoff.csv`` with the same figures as r06. Sign-off's
verdict::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

An earlier attempt at 01b6c23, with the same check written in the bench
through hierarchical names, failed sign-off's design check (``bench/inside``:
the bench may not reach inside the design) and was stopped; f684c60 moved
the check into the walker.

The project's own checks on the final database, from the same run:

=============================================== ===============================
check                                           result
=============================================== ===============================
scan chains                                     16 chains, all targets met;
                                                2,176 bits shifted through
reset, four states, TCK stopped during trst_n   no control output unknown
BIST through the TAP                            12 pass; planted faults in
                                                macros 6 and 10 set only their
                                                bits
SLVT share, hold-buffer area, L utilization     6.01%, 2.16%, 56.01%
clk skew and insertion at SS (extracted)        28.6 ps, 299.0 ps
capture race, hold hclk to clk / clk to hclk    +169.4 / +280.3 ps at SS,
                                                +61.4 / +156.1 ps at FF
=============================================== ===============================

Mutants: 27 of 30 caught and 20 of 20 in control logic; the three that
survive are the ones of ``tb/survivors.rst``. Coverage: 99.2% of lines and
97.8% of branches. The row-cache assertion fired in none of the 12 bench
runs; with its limit lowered to 100 pixels it stops the ``ctxdist`` run in
lane 3 at the first read past it.

Global routing still ends 38 tracks on 38 gcell edges over its adjusted
capacity (run record r07), so that item stays open.

CI (``bash .ci/run``) then passed from a clean clone of 213a03e with an empty
home folder: 7 steps passed, 0 failed, in 11 minutes 22 seconds on 15 cores,
with ``bench_select_fault`` failing as it should among the checks' faults.
