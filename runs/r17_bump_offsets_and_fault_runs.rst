r17: IR drop with the bump grid offset, and every bench run on each netlist fault
==================================================================================

The block takes its supply from bumps straight over its M9 straps, and the
committed feed points put the VDD bump grid on the block's origin. Sign-off
judged the drop only there (2.08% on VDD, r16), while a chip may place the
block anywhere on its bump grid. The grid settings claim that every pad
finds an M9 strap of its net wherever it falls, but the drop elsewhere had
not been run. This record holds the drop at 47 other offsets of the grid,
at 427d4f1, on r16's routed database. It also runs all twelve bench runs
on the routed netlist with each gate fault of r14 to r16, where r16 ran only
the ctxdist run, at e94922a.

What changed
------------

``flow/bumps.tcl`` takes ``BUMP_OFFSET`` (x and y in um), the offset of the
VDD grid from the block's origin, and VSS keeps its 25 um shift from VDD.
With no offset it writes the committed file byte for byte (``make
bumps_check`` passed). The sign-off configuration now reads its bump file
from the variable ``bumps``, so ``make ir_offsets IR_OFFSETS="x_y ..."``
writes the feed points for each offset and runs sign-off's drop check alone
(``--only ir``, its own output folder) with them. Each run repeats the
workload simulation and the power analysis on the same database; the cells'
power was 21.143 mW in each of these runs, as in r16's.

``make bench_netlist_fault_matrix`` runs the twelve bench runs on the
netlist of ``SIM_DB`` with each fault of ``make bench_netlist_faults`` and
with the byte-0 bypass of r15, which the ports can't show, and reports which
runs fail. It judges nothing but that every run ends with a verdict.

IR drop by offset
-----------------

A pad feeds the block only if it lies wholly over the L, so the number of
pads changes with the offset: on each axis a row of pads drops out when the
offset is below 10 um or above 44.66 um. Sign-off's static drop at the
workload's power (47.1 mW), with the worst of each net's nodes; offset 0, 0
is r16's sign-off run:

=============== ========= ========= ============== ==============
offset x, y     VDD pads  VSS pads  VDD drop, mV   VSS drop, mV
=============== ========= ========= ============== ==============
0, 0            8         14        2.08%, 14.6    1.16%, 8.1
0, 10           11        14        1.84%, 12.9    0.99%, 6.9
0, 20           10        11        2.00%, 14.0    1.67%, 11.7
0, 25           10        11        1.99%, 13.9    1.51%, 10.6
0, 30           10        11        1.99%, 13.9    1.37%, 9.6
0, 40           10        14        1.95%, 13.6    1.21%, 8.5
0, 45           8         14        2.27%, 15.9    1.15%, 8.1
0, 46           8         14        2.20%, 15.4    1.07%, 7.5
0, 47.5         8         14        2.10%, 14.7    1.00%, 7.0
1, 45           8         14        2.27%, 15.9    1.16%, 8.1
2.5, 45         8         12        1.87%, 13.1    1.53%, 10.7
5, 45           8         12        2.07%, 14.5    1.66%, 11.6
10, 0           11        12        1.71%, 12.0    1.25%, 8.8
10, 10          15        12        1.51%, 10.6    1.10%, 7.7
10, 20          14        10        1.65%, 11.6    1.80%, 12.6
10, 30          14        10        1.61%, 11.3    1.48%, 10.3
10, 40          14        12        1.58%, 11.1    1.33%, 9.3
12.5, 12.5      15        12        1.31%, 9.2     1.24%, 8.7
15, 32.5        14        10        1.33%, 9.3     1.56%, 10.9
17.5, 32.5      14        10        1.34%, 9.4     1.58%, 11.0
20, 0           11        10        1.64%, 11.5    1.77%, 12.4
20, 10          15        10        1.34%, 9.4     1.94%, 13.6
20, 20          14        8         1.41%, 9.9     1.83%, 12.8
20, 27.5        14        8         1.36%, 9.5     2.06%, 14.4
20, 30          14        8         1.35%, 9.4     2.01%, 14.1
20, 32.5        14        8         1.32%, 9.2     2.25%, 15.7
20, 35          14        11        1.38%, 9.7     1.65%, 11.5
20, 40          14        10        1.32%, 9.2     1.86%, 13.0
22.5, 30        14        8         1.44%, 10.1    1.66%, 11.6
25, 0           11        10        1.74%, 12.1    1.45%, 10.1
25, 20          14        8         1.24%, 8.7     1.83%, 12.8
25, 21          14        8         1.30%, 9.1     1.83%, 12.8
25, 25          14        8         1.20%, 8.4     1.72%, 12.0
30, 0           10        10        1.87%, 13.1    1.47%, 10.3
30, 10          14        10        1.52%, 10.6    1.45%, 10.1
30, 20          12        8         1.31%, 9.2     1.86%, 13.0
30, 30          12        8         1.28%, 8.9     1.59%, 11.1
30, 40          12        10        1.24%, 8.7     1.48%, 10.4
40, 0           10        14        1.79%, 12.5    1.15%, 8.1
40, 10          14        14        1.44%, 10.1    1.21%, 8.4
40, 20          12        11        1.23%, 8.6     1.66%, 11.6
40, 30          12        11        1.28%, 9.0     1.35%, 9.5
40, 40          12        14        1.25%, 8.7     1.23%, 8.6
45, 0           8         14        2.01%, 14.1    1.17%, 8.2
45, 45          8         14        2.16%, 15.1    1.13%, 7.9
47.5, 45        8         14        2.13%, 14.9    1.08%, 7.5
49, 45          8         14        2.13%, 14.9    1.16%, 8.1
49, 47.5        8         14        2.01%, 14.1    1.03%, 7.2
=============== ========= ========= ============== ==============

Every offset stayed within the 2.4% limit on both nets. The worst was
2.27% on VDD at 0, 45 and at 1, 45; at 0, 45 the VDD pads stand at x = 50, 100 and 150 um
and y = 45, 95 and 145 um and lane 2's context macro on the east edge
(198.3, 31.8 um) is the worst node, as at the origin. On VSS the worst was
2.25% at 20, 32.5, where the VSS pads stand at y = 7.5 um and every 50 um
above, with the worst node on the east edge at (189.8, 43.2 um). The drop
is highest where a row or column of pads has just dropped off the outline,
and it does not follow the number of pads alone: at 0, 45 and at the
origin VDD has 8 pads, yet the drops differ by 0.19%.

The offsets were sampled, on a 10 um grid and more finely near the two
worst points, not covered, so the drop between them may exceed 2.27%. The
margin to the limit there is 0.13% (0.9 mV). Only the origin is signed
off; the integration notes say so.

The first version of ``flow/bumps.tcl`` took an offset of 60 um and wrote
the grid from 60 um on, one column of pads short of the 10 um offset (2.11%
on VDD against 1.71%). That run is not in the table, and the script now
refuses an offset that is not a number from 0 up to the 50 um pitch (seen
failing on 60 and on a name).

Bench runs on each fault
------------------------

``make bench_netlist_fault_matrix SIM_DB=build/musanze_enc/final.odb``, on
the routed netlist, 6 faults of 12 runs in under 4 minutes at ``-j6``:

=================================== ================ =====================================
fault                               runs that fail   first error of most runs
=================================== ================ =====================================
tile-buffer write-enable gate       12 of 12         ``m_axis_enc_tvalid`` is unknown; both
                                                     BIST runs read unknown fail bits
row-cache read gate                 11 of 12         tile 0 lane 3 chunk 0 differs
chunk-slot clock-gate enable        12 of 12         ``m_axis_enc_tvalid`` is unknown at
                                                     29.7 ns
row-cache flip-flop past its gate   11 of 12         ``m_axis_enc_tvalid`` is unknown
byte 0 on the other slot's gate     11 of 12         an unknown output beat
byte 0 past its gate (r15)          0 of 12          none
=================================== ================ =====================================

On the placed netlist (``3_1_stitch.odb``, as CI runs the bench), at
0bf4ade in 59 s at ``-j6``, the counts were the same for every fault, and
the same run passed.

The run that passes on three of the faults is the BIST run with a planted
macro fault, which codes no tile: its log ends with no chunk and no tile
seen on the output. The byte-0 bypass passes every run, on the routed
netlist as r16 found by hand on the placed one, since that flip-flop loads
past its gate only while its slot is empty.

The target fails on a bad input: with the cell models replaced by an empty
file, the run ended without a verdict and the target stopped ('no verdict,
see ...'), and an unknown fault option stopped it at the fault script.

Sign-off and CI after the change
--------------------------------

With the bump file read from the variable, ``signoff run
signoff/musanze_enc.toml -j 4`` on r16's routed database at 8233a35 ended
as before, in 53 minutes beside CI::

    PASS  ir           2 of 2 items passed, 1813 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS musanze_enc: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv``. CI from a clean clone of
8233a35 with an empty home folder passed: 7 steps, 0 failed, in 19 minutes
31 seconds on 7 cores while that sign-off run took the other 8.

Not run
-------

Offsets between the sampled ones; a dynamic drop; a chip's own grid and
package between the bumps and the supply.
