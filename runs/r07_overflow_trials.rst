r07: trials against the remaining global-route overflow
=======================================================

The layout of r06 reaches detailed routing with 55 tracks on 55 gcell edges
over global routing's adjusted capacity after the first routes, and 38 on 38
after repair, every one of them by a single track and none short of
physical tracks. This record keeps eight trials that tried to take that to
zero. None did, and none was taken into the flow. Each trial started from
the r06 state (commit e680dbd, the same netlist byte for byte) and ran from
global placement, or from the clock tree where noted, to the end of the
global-route stage. Trials ran at 4, 6 or 8 threads, as noted; r06 ran at 8.

Where the overflow stands
-------------------------

A script over the congestion report and the r06 database listed the cells
within 2 um of each of the 34 gcells over capacity after repair. Every one
of them holds the walker's gates of many inputs (``OA332x1``, ``OA331x1``,
``OA22x2``, ``AND5x1``: the row cache's read multiplexers) among the
cache's storage flip-flops, and one group at x 53 um also holds 11 to 17 of
the cache's clock gates within 4 um. Fourteen of the 34 gcells lie on an M5
power strap, whose via stacks down to the rails take M4 tracks at
every second row. The overflowing edges stand in short columns at one x,
such as x 23.4 um from y 102 to 106 um and x 88.4 um from y 92 to 102 um.

Each lane's read port picks each pixel bit from 320 flip-flops, so the
cache carries 64 multiplexer trees of 320 leaves, and placement mixes the
bits, so each tree spans most of the cache field (x 5 to 114 um, y 56 to
122 um in the west arm).

Trials
------

Overflow is in tracks on gcell edges over the adjusted capacity; WNS is
setup at SS on the global routes after repair, func / bist.

============================================ ======== ============ ============ ================ ==========
trial                                        threads  first routes after repair WNS ps           wire um
============================================ ======== ============ ============ ================ ==========
r06 (18c90f1)                                8        55 on 55     38 on 38     +83.9 / +100.1   714,415
walker gates of 4 or more inputs padded,     4        32 on 31     21 on 21     +35.3 / +63.2    738,034
one site a side (13,478 gates)
the same for 5 or more inputs (9,986)        4        107 on 105   90 on 90     +29.6 / +37.6    763,130
the same for 2 or more inputs (16,205)       4        329 on 320   306 on 298   +49.7 / +56.3    777,721
global placement given global routing's      6        260 on 251   240 on 235   not kept         not kept
layers and adjusted capacity
that, with the 4-input padding               6        95 on 94     75 on 73     not kept         not kept
relief rounds after the first routes, from   8        55, 52, 39,  40 on 40     not kept         not kept
the r06 clock tree                                    45, 49
sixteen bit slices of the cache in the first 4        216 on 212   210 on 206   not kept         760,816
pass of global placement
routability aim of 0.9 in the second pass    6        244 on 235   183 on 175   not kept         742,341
of global placement
the same in both passes                      6        158 on 154   147 on 144   not kept         742,447
============================================ ======== ============ ============ ================ ==========

* Padding the read multiplexers. The many-input gates stand in every
  crowded gcell, while only the flip-flops had padding. Four or more
  inputs lowered the overflow to 21 tracks, but cost about 50 ps of setup
  slack and 3% more wire; five or more, and two or more, made it worse.
* Capacity in placement. Global placement judges routability from its own
  global routes, which ran without the 25 to 30% that global routing keeps
  back on each layer. Given the same layers and adjustments, placement
  swelled cells elsewhere and the cache field came out more crowded.
* Relief rounds. After the first routes, the cells within 1.2 um of each
  gcell over capacity got two sites of padding a side and were legalized
  again, and the design was routed again, four times. Cells moved 0.2 um on
  average and the crowded edges moved with them; the overflow did not fall.
* Bit slices. In the first pass of global placement each pixel bit's 320
  flip-flops and the 10,081 gates that a forward walk from them reached
  (none reached from two bits) stayed in a vertical strip 6.75 um wide, so
  that each bit's trees would run on the vertical layers. The first pass
  ended with a worst slack of -182 ps, and after the strips were dropped
  the free second pass left a field with more wire and more overflow.
* Routability aim. Global placement swells cells where its own routes
  pass a share of capacity, 1.0 by default; the placer's notes give 0.9
  for blocks placed for sign-off. At 0.9, in the second pass alone or in
  both, the cache field again came out more crowded.

Outcome
-------

The overflow moved between 21 and 329 tracks with each change of
placement and reached zero in none. The one trial that lowered it cost a
third of the setup margin at the routes, so the flow stays as in r06 and
the item stays open in ``signoff/pending``. Detailed routing of the r06
layout ends with 0 violations and sign-off's DRC passes. Not tried: a
floorplan region of the cache's own with a lower density, fewer cache read
ports in the RTL, or a different gcell size.
