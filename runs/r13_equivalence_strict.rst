r13: registers paired one to one, and the equivalence miss located
=====================================================================

The one open row of ``signoff/pending`` is the equivalence checker's: a
gate of the row cache's read multiplexers, inverted in the placed netlist,
ends without an answer (exit 2) where the proof should find a difference
(exit 1). r12 left two questions open: why registers could not be paired
by name, and whether a proof that pairs them would find the gate. This
record answers the first and shows what the second gives. It ran on r11's
build: the placed netlist (``3_2_detail.odb``) and, for one proof, the
final routed netlist (``final.odb``).

Why registers found no partner
------------------------------

Hand runs of the checker's strict job (no mode named, so registers are
paired one to one) on units synthesized alone with the project's synthesis
settings, outside make, showed two causes:

* the reference written from the RTL holds registers as word cells with
  generated names (``$dff _15114_``), which no name pairs with the
  netlist's (``u_walker.fill_index[3]``);
* every flip-flop of the kit holds the complement of its data: its Liberty
  state is IQN, loaded with !D (DFFHQN, SDFH, DFFASRHQN alike). A
  four-register counter, synthesized alone and given a reference with
  named one-bit registers, failed the strict job (a register's output
  differed, with registers that no name paired) and passed it once two job
  keys let registers hold the complement (``tools/README.rst`` names them).

With named one-bit registers and the complement allowed, the lane's context
modeler, the row cache, the whole walker and a whole lane, each synthesized
alone, passed the strict job in 1 to 60 s; the context modeler passed as
well with a reference whose registers store the complement, in place of
that key. On the row cache synthesized alone, a gate of its read
multiplexers inverted was found (exit 1), since the unit's read port lies
right behind it.

On the whole design, names alone, or names with the complement allowed, left
1,460 to 3,473 registers of the synthesized or the placed netlist without a
partner (hand runs, counts varying between runs). The checker's log counted
about 10,000 registers as constant in its simulation, which its search by
behaviour cannot tell apart.

What changed
------------

``tools/equiv_reference_bits.py`` (31d4478) rewrites the reference: Yosys
splits its word registers into one-bit cells, each is named after the bit
that it drives, and each stores the complement between two inverters, as the
kit's flip-flops do. The design's function is unchanged. The script refuses
a sequential cell other than ``$dff`` and ``$adff``, a register without a
named output and two registers of one name; it was seen to refuse a copy
of the reference with one ``$dffe`` cell and a copy with one register moved
to a generated net.

With that reference, the strict job on the placed netlist left three
registers without a partner, the scan lockup latches, which the RTL does
not have. ``flow/equiv_netlist.tcl`` (dc7df83) bypasses them in the
checker's copy of the netlist: each SI pin that a latch drove takes the
latch's data net. A latch lies only on a chain, and no SI pin is read while
scan_en is held at 0, so the copy's function is unchanged; the script fails
if a latch drives a port or any pin but SI. The job of ``make
equiv`` (mode replace) uses the same copy.

Results
-------

Through make at dc7df83, 4 threads, on r11's placed netlist:

======================================== =======================================
target                                   outcome
======================================== =======================================
``make equiv``                           exit 0 after 17 s, mode replace
``make equiv_faults``                    exit 1 after 96 s (tile-buffer gate)
``make equiv_strict``                    exit 0 after 15 s, proved
                                         register by register, all 16,214
                                         registers paired
``make equiv_strict_faults``             exit 1 after 14 s (tile-buffer gate)
``make equiv_strict_faults_cache_read``  exit 2 after 51 s (row-cache gate),
                                         naming ``u_walker.g_lane[3]``
                                         ``.g_entry[0].g_place[0].nb_q[7]``'s
                                         data as differing, with no verdict
======================================== =======================================

With the trial keys ``points`` (a search by compare points, without the
synthesis stages' guidance; ``tools/README.rst``), the strict job ended on
the row-cache gate with exit 2, with 16 compare points that seemed to
differ under the pairs that names give and none left undecided, and listed the data pins of the 16 flip-flops ``nb_q[7]`` of the walker's
lane 3. A walk through the placed netlist from the inverted gate's output,
through logic to the first flip-flop pins, reaches exactly these 16 data
pins. The job took 106 s with the fault and 174 s without it, where it
passed (exit 0), through make at dc7df83.

Through make at dc7df83 with ``EQUIV_DB`` set to r11's ``final.odb``, the
routed netlist with its clock trees, hold buffers and repair, passed both
jobs: the strict job in 15 s and the replace job in 15 s.

Outcome
-------

Every register of the placed and of the routed netlist now pairs by name
with one of the RTL, and CI runs the strict proof and its tile-buffer fault
(``make equiv_strict equiv_strict_faults``) beside the replace proof. CI
passed from a clean clone of dc7df83 with an empty home folder: 7 steps, 0
failed, in 11 minutes 4 seconds on 7 cores, its equivalence step (five
targets) in 121 s. The
row-cache gate is located but not judged: the checker gives no verdict on a
difference under a pairing that names alone give, and a verdict needs a
trace to a port, which from this gate is over a thousand cycles long (r12).
In a hand run with its log in full, its trace search on this design ended
after 6 s with no trace. The row
stays a 'tool:' row, and ``make equiv_strict_faults_cache_read`` is a
listed miss beside ``make equiv_faults_cache_read``, out of CI. The bench
on the placed netlist still stands in (``make bench_netlist_faults``).
Nothing in the RTL, the constraints, the layout or the GDS changed.

Not run: a unit-by-unit proof of the placed netlist's walker, which would
need the walker cut from the flat netlist with its ports named, and the
row-cache fault on the routed netlist.
