r05: row-cache padding against global-route overflow
====================================================

The layout of r04 reaches detailed routing with overflow left over the
adjusted capacity of global routing: 321 tracks on 309 gcell edges after the
first routes, and 241 tracks on 235 edges after repair. No edge is short of
physical tracks, and detailed routing ends with 0 violations, but the flow
should start detailed routing only with no overflow. The congestion report
puts nearly every overflowing edge over the row cache in the walker, at x 50
to 97 um and y 60 to 108 um in the west arm. The nets there are the root nets
of the row cache's gated clocks (``clknet_0_u_walker__*``), which route on the
clock trunk layers M5 to M7, and its read buses. Of those layers only M6 runs
horizontally, and it also carries the power straps.

This run padded the 5,280 row-cache cells in global placement, so that the
cache spreads over more tracks, judged at global route from the same RTL and
scripts as r04 (4 threads, from global placement on).

=================== ============== ============ ================ ============
padding, sites      overflow,      after        tightest area    setup WNS
a side              first routes   repair                        func, SS
=================== ============== ============ ================ ============
0 (r04)             321 on 309     241 on 235   114%             +33.0 ps
1                   44 on 44       43 on 43     106%             +35.2 ps
2                   173 on 167     170 on 164   110%             +23.3 ps
=================== ============== ============ ================ ============

Overflow is in tracks on gcell edges, setup WNS after the global routes and
before repair. One site a side cut the overflow by seven eighths at no cost
in timing. Two sites spread the cache so far that its gated-clock roots cross
more of the west arm, and the overflow rose again, with 3% more wire (753,941
against 730,407 um).

A third trial kept the layout of r04 and gave global routing its 50 rounds
by name, which turns off its early end. It stopped after the same six rounds
with the same 321 tracks, so the rounds were not cut short by the early end.

Neither padding trial reached zero. The remaining edges in the one-site
trial are again over the row cache and its gated-clock roots. A fourth trial
took one site of padding together with M4, a horizontal layer below M6, among
the clock trunk layers: 38 tracks after repair, with better timing and a
shorter clock tree. A fifth took one site with a placement density of 0.58
in place of 0.62: 59 tracks. The fourth became the flow, and r06 records its
whole run.
