r02: workload rate and the row cache
====================================

The first bench run of the whole design passed every chunk but measured 0.9425
bins per lane and cycle on the workload, against the 0.95 that the
specification asks for. A probe counted, for each lane and each cycle of the
steady window, why its binarizer had nothing to present.

====== ======== ========= ======== ========== =========
lane   busy     no head   credit   denied     in flight
====== ======== ========= ======== ========== =========
0      39,464   781       80       2          49
1      36,248   3,770     39       55         264
2      36,086   3,739     131      157        263
3      39,038   1,029     173      54         82
====== ======== ========= ======== ========== =========

Almost all of the loss was the front end having no head pixel ready, and bank
conflicts were negligible. Lanes 0 and 3 carry the most bins, and which of
them runs behind changes from tile to tile. All lanes share the row cache, and
a fill waited until every lane had passed the row it replaced, so the lane
ahead stalled on the lane behind. The old cache let a lane get only 10 to 24
pixels ahead in steps 2 to 4, because it refilled the same rows for steps 0
and 1, 2 and 3, and counted its window in whole rows.

The fix (in the RTL of this repository's first commit) keeps only the half rows that steps 0 to 4 read,
grows the ring from 8 rows to 20 units of 16 pixels, checks a fill against the
lowest word that each lane still reads, deepens each lane's staging queue to
four pixels and gathers a pixel's neighbours in four cycles instead of five.

===================================== ========= =========
figure                                before    after
===================================== ========= =========
workload, bins per lane and cycle     0.9425    0.9506
steady window, cycles                 45,391    45,000
walker, synthesized cells             20,854    27,110
whole block, synthesized cells        61,702    68,050
placed cells                          66,058    73,192
placed setup WNS, func, SS            +94.2 ps  +38.9 ps
===================================== ========= =========

The margin over 0.95 is thin: small design changes moved the figure by about
0.0005. Even an ideal front end would give about 0.96 on this workload,
because lane 0 alone carries 44,765 of the window's 171,116 bins. The cost is
about 7,100 placed cells, which the specification's corrected size includes.
