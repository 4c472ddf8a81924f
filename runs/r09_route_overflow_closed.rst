r09: global routing without overflow, and the row cache's read split
===================================================================

This record covers the changes from f2bbd06 to 24e2f65 and the sign-off run
of 24e2f65 (see the end). Two items of ``signoff/pending`` drove them: the
38 tracks that global routing left over its adjusted capacity in r06 and
r08, and the x that the equivalence job had to take as don't-care in the
row cache's read.

The row cache's read (f2bbd06 to 66ce495)
-----------------------------------------

The 9-bit select of each lane's read port could address 512 pixels of the
320, and the reference that the equivalence job builds from the RTL held x
past the end (one of its findings), so the job took any value of that x
as a match. f2bbd06 reads the low 256 pixels by the select's
low eight bits and the top 64 by its low six, so every select reads a
defined pixel and the reference holds no x in the cache. Synthesis reports
68,425 cells and 16,952.6 um2 (68,082 and 16,932.4 before); the outline at
freeze does not change. The bench's twelve runs pass with the same figures
(0.9506 bins per lane and cycle, 65,867 cycles), mutants 27 of 30 and 20 of
20 with the same three survivors, coverage passes.

With the change, the equivalence job proves the placed netlist with every x
of the reference free, that is, a match for every value of it: proved
equal in about 90 s. The
reference is now refused when its findings name a read past an array's end;
``make equiv_reference_fault`` builds it from a copy of the row cache with
the old read and sees it refused. A gate of the cache's read multiplexers,
inverted in the netlist (``make equiv_faults_cache_read``), is still not
found: the search ends without an answer (exit 2), with the reference's x
taken as don't-care (583 s), with it free and the three resets named
(702 s), and with the committed job (616 s). The registers are
matched by behaviour, and no port shows the fault within the search's
reach. This stays a listed miss in ``signoff/pending``.

Where the overflow lay
----------------------

Run record r07 found every crowded gcell in the row cache's field, and 14
of 34 on an M5 strap column. The straps stand every 2.7 um, and a gcell
0.57 um wide lies within 0.06 um of one about three times in ten, so the
columns carried about one and a half times their share. At each rail of
its net a strap has a via stack down to M2. Its M4 pad is 24 nm tall,
centred on the rail; the rails stand at multiples of 270 nm and the M4
tracks at 12 + 48k nm, so a pad nearly always stands between two tracks and
closes both.

Trials
------

Each trial ran from global placement (or from the power grid, for grid
changes) to the end of the global-route stage, at 4 or 6 threads. One trial
repeated at 8 threads gave the same figures to the track and the
picosecond. Overflow is in gcell edges over the adjusted capacity after the
first routes and after repair (each by one track unless a second figure in
tracks is given); WNS is setup at SS on the repaired global routes, func /
bist.

On the netlist of r06 (e680dbd):

=============================================== ============ ================ ==========
trial                                           overflow     WNS ps           wire um
=============================================== ============ ================ ==========
r06                                             55, 38       +83.9 / +100.1   714,415
read multiplexers' cone (10,081 gates) padded   45, 40       +35.6 / +98.4    730,305
one site a side
cache clock gates padded three sites            111, 110     +26.6 / +41.8    735,350
(113 and 110 tracks)
both                                            34, 27       +23.4 / +33.3    758,090
M5 straps at 10.8 um in place of 5.4            27, 24       +27.0 / +35.3    714,789
that, with both paddings                        33, 17       +48.4 / +65.5    762,877
via pads on the tracks (``-ongrid {M3 M4}``)    18, 16       +22.2 / +45.7    710,930
that, with both paddings                        26, 25       +27.6 / +48.9    761,844
that, with the cache's field at most 50% dense  32, 24       +32.2 / +40.0    823,126
in both passes
the same at 55%                                 44, 33       +89.3 / +87.7    820,859
=============================================== ============ ================ ==========

On the split-read netlist (f2bbd06), all with the via pads on the tracks:

=============================================== ============ ================ ==========
trial                                           overflow     WNS ps           wire um
=============================================== ============ ================ ==========
no other change                                 217, 181     +39.4 / +30.6    752,145
                                                (224, 187
                                                tracks)
M5 straps at 10.8 um                            40, 31       +32.4 / +41.4    729,186
cache's field at most 50% dense, second pass    7, 7         +27.8 / +35.0    839,825
55%                                             5, 4         +46.0 / +55.7    838,809
60%                                             1, 1         +36.7 / +55.7    821,293
65%                                             8, 5         +24.5 / +40.2    812,447
70%                                             14, 11       +58.0 / +113.5   799,948
60%, then relief rounds (below)                 1, then 0    +29.2 / +44.2    821,293
=============================================== ============ ================ ==========

* Via pads on the tracks. With the pads on a track, the share of crowded
  gcells on a strap column fell to about its base rate (5 of 15), and the
  overflow on the r06 netlist fell from 38 to 16. Wider strap spacing did
  less (24) and would have doubled the rails' length to a strap.
* Padding. Cone padding, clock-gate padding and the two together moved the
  overflow between 17 and 110, as in r07.
* The cache's field. A placement blockage with a highest density over the
  field between the lanes and the tile buffer's pin keep-outs (2.16 to
  133.92 um by 61.29 to 112.08 um). In both passes it squeezed the front
  end, whose cells the first pass keeps out of the lanes' regions
  (placement raised the front end's target density to 0.82), into the
  tile buffer's channels, where the overflow then lay. In the second pass
  alone the field came out at 35 to 45% dense, the lanes' top band at 60 to
  70%, and the overflow fell to between 1 and 11, least at 60%. The field
  costs wire: 821,293 um against 752,145 without it.
* The split-read netlist without the field overflowed far more (181 edges)
  than the r06 netlist with the same grid (16): a small change of the
  netlist moves this figure by an order of magnitude, which is why the
  field, and not a lucky draw, was kept.
* Relief rounds. Repair's incremental routes reroute only the nets that it
  changed and keep the edges over capacity that they found: padding the
  cells around the last edge and routing incrementally left it in place
  three times. A full route after repair and after each round, with the
  cells within two gcells of each edge over capacity given two sites a
  side, reached zero. The router keeps the last route's markers when a
  route makes none, and writes them into the new report: the first script
  read them back as a live edge. The stage now clears the markers before
  each route and requires the report and the markers to agree.

The WNS of the r06 row comes from a repair at global route that resized
4,726 gates and lifted the slack from +21.1 to +80.9 ps; in most trials the
same repair found nothing to do at +20 to +45 ps. Run record r07 read its
trials' lower WNS as a cost of padding; these runs show that repair step
alone accounts for much of that difference, so that reading in r07 was not
sound.

Flow (24e2f65)
--------------

* ``flow/grid.tcl``: the M2-to-M5 stacks with ``-ongrid {M3 M4}``.
* ``flow/global_place.tcl``: a blockage over the cache's field at most
  ``field_density`` (60%) dense in the second pass, removed after it.
* ``flow/global_route.tcl``: after repair a full route, then up to
  ``relief_rounds`` (3) rounds of relief; the stage fails if an edge stays
  over capacity. With the rounds set to 0 the stage stopped with "2 gcell
  edges over capacity after 0 relief rounds", as it should.

On the trial's layout, the flow to GDS gave 0 router DRC markers, setup
+38.2 / +53.5 ps (func / bist) and hold +13.8 ps at FF on extracted wires
(the flow's own timing), and sign-off's ``slack``, ``electrical`` and ``ir``
passed.

Sign-off of 24e2f65
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of 24e2f65
into an empty build folder, at 8 threads and 4 sign-off jobs: 51 minutes in
all. Global routing took the same path as the trial: 1 edge over capacity
after the first routes and after repair, 2 after the full route, 2 after
the first and second relief rounds, and none after the third. Sign-off's
verdict::

    PASS  routing      6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS musanze_enc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv``. Against r08:

======================= ===================== =====================
figure                  r08 (f684c60)         r09 (24e2f65)
======================= ===================== =====================
setup at SS, func /     +98.3 / +109.9 ps     +46.7 / +68.8 ps
bist
hold at FF              +12.0 ps              +13.2 ps
synthesized cells       68,070                68,413
(sign-off's count)
placed cells            77,407                79,732
cell area               12,429 um2            12,655 um2
hold cells              3,545, 2.16%          4,430, 2.73%
SLVT share              6.01%                 6.23%
L core utilization      56.0%                 56.7%
clk skew, insertion     28.6, 299.0 ps        26.1, 323.8 ps
global route overflow   38 tracks             none
wire (sign-off)         545,436 um            649,379 um
power, workload         46.8 mW               47.1 mW
macro power             26.1 mW               26.1 mW
static IR drop, VDD     1.95% (13.6 mV)       2.08% (14.6 mV)
capture race, hold at   +169.4 / +280.3 ps    +294.1 / +312.8 ps
SS, hclk to clk / back
the same at FF          +61.4 / +156.1 ps     +118.1 / +181.1 ps
======================= ===================== =====================

Sign-off's worst path in each mode and corner (its ``slack`` items, setup
and hold at SS and FF)::

    setup/func/SS    0.04669 ns, g_lane[3].u_lane.u_back.u_coder.c_fast_q[2]$_DFFE_PP_/QN to g_lane[3].u_lane.u_back.u_coder.w_shift_q$_SDFFE_PP0P_/D
    hold/func/SS     0.034225 ns, u_xbar.pix_nb[37]$_DFF_P_/QN to u_walker.u_cache.g_half[127].half_q[24]$_DFF_P_/SI
    setup/func/FF    0.33313 ns, m_axis_enc_tready to u_pack.out_data_q[8]$_SDFFE_PP0P_/D
    hold/func/FF     0.01315 ns, u_walker.g_lane[0].g_entry[3].g_place[0].nb_q[13]$_DFF_P_/QN to u_walker.g_lane[0].g_entry[0].g_place[2].nb_q[13]$_DFF_P_/SI
    setup/shift/SS   4.3213 ns, scan_lockup_0/Q to u_ahb.rdata_q[19]$_SDFFE_PP0P_/SI
    hold/shift/SS    0.034225 ns, u_xbar.pix_nb[37]$_DFF_P_/QN to u_walker.u_cache.g_half[127].half_q[24]$_DFF_P_/SI
    setup/shift/FF   4.4903 ns, scan_lockup_0/Q to u_ahb.rdata_q[19]$_SDFFE_PP0P_/SI
    hold/shift/FF    0.01315 ns, u_walker.g_lane[0].g_entry[3].g_place[0].nb_q[13]$_DFF_P_/QN to u_walker.g_lane[0].g_entry[0].g_place[2].nb_q[13]$_DFF_P_/SI
    setup/bist/SS    0.068843 ns, g_lane[0].u_lane.u_back.u_coder.c_slow_q[9]$_DFFE_PP_/QN to g_lane[0].u_lane.u_back.u_coder.w_top_q[7]$_DFFE_PP_/D
    hold/bist/SS     0.034225 ns, u_xbar.pix_nb[37]$_DFF_P_/QN to u_walker.u_cache.g_half[127].half_q[24]$_DFF_P_/SI
    setup/bist/FF    0.44412 ns, u_walker.u_cache.g_half[98].half_q[5]$_DFF_P_/QN to scan_lockup_2/D
    hold/bist/FF     0.01315 ns, u_walker.g_lane[0].g_entry[3].g_place[0].nb_q[13]$_DFF_P_/QN to u_walker.g_lane[0].g_entry[0].g_place[2].nb_q[13]$_DFF_P_/SI

The worst setup path at SS runs inside lane 3's coder (``c_fast_q`` to
``w_shift_q``), the worst hold path at FF between two walker entries. The
lower density over the cache's field costs 19% more wire, 0.13 points of
IR drop and 0.3 mW. Setup margin at SS fell by half; in r08 the repair at
global route had resized 4,726 gates and lifted the slack from +21 to
+81 ps, while here it ended at +29 ps, so how much of the fall the field
itself causes was not separated. The project's own
checks on the final database passed: 16 chains of 1,010 to 1,011
flip-flops with 2,176 bits shifted through, no control output unknown after
reset, BIST through the TAP with all twelve macros passing and planted
faults in macros 6 and 10 setting only their bits. Mutants: 27 of 30 and 20
of 20 in control logic, the three survivors of ``tb/survivors.rst``.
Coverage: 99.2% of lines and 97.8% of branches.

A weakness: the overflow is a noisy function of the placement (181 edges
to 1 between trials that differ little), and the relief reached zero only in
its third and last round, so a later change of the netlist or the flow may
end the global-route stage with edges over capacity. The stage then stops
with the count rather than going on to detailed routing.

CI (``bash .ci/run``) then passed from a clean clone of 6a1293b with an empty
home folder: 7 steps passed, 0 failed, in 7 minutes 35 seconds on 15 cores,
with ``equiv_reference_fault`` refusing the reference with the old read and
``equiv_faults`` finding its inverted gate.
