r12: the equivalence miss tried again
=====================================

The one open row of ``signoff/pending`` is the equivalence checker's. A
gate of the row cache's read multiplexers, inverted in the placed netlist,
ends without an answer (exit 2) where the proof should find a difference
(exit 1). It was run again at 995abaf, on the placed netlist of r11's
build (``3_2_detail.odb``), with the jobs that ``make
equiv_faults_cache_read`` and ``make equiv`` write. Since 995abaf both take
``EQUIV_KEYS=NAME``, which adds a committed set of trial keys to the job,
so the trials of r11 and of this record are rebuilt by make.
``tools/README.rst`` lists the keys.

Trials
------

The first three rows are r11's, run by hand on the same jobs. The others
ran through make at 995abaf.

================== ================= ======== ======= ================================
trial              netlist           budget   threads outcome
================== ================= ======== ======= ================================
no keys            fault             900 s    8       no answer after 645 s
``reset``          fault             1,500 s  8       no answer after 1,046 s
``reset_unset``    fault             1,500 s  8       no answer after 1,084 s
``paired``         without the fault 900 s    3       no answer after 55 s, registers
                                                      without a partner by name
``reset_points``   fault             900 s    8       job refused: the single sweep
                                                      over compare points needs
                                                      registers paired one to one
``reset_mode``     fault             1,500 s  4       no answer after 1,041 s
``reset``          fault             5,400 s  8       no answer after 3,383 s
================== ================= ======== ======= ================================

Before the run through make, a hand run of the ``reset`` job at 5,400 s
ended without an answer after 3,396 s, and a hand run of the ``paired`` job
at 6 threads ended as the one through make did.

Diagnosis
---------

The checker did not locate the fault. In every job with the fault that ran,
it listed the same 21 points as differing, the data inputs of the AHB
read-data register (``u_ahb.rdata_q``), with values that agree in the run it
shows, and it named gates of the AHB slave as suspects rather than the
inverted gate. It also reported that its runs made paired registers differ
but no port showed it. In these jobs the registers are matched by behaviour,
not one to one, so the fault counts as a difference only once a trace
carries it to a port, and each job ended with no relation between the
registers found and no trace. Such a trace is far beyond the search's reach.
A slot goes to the walker only when the last of its tile's 1,024 beats has
been written, and only then can a pixel reach the row cache, so the inverted
gate cannot act on any port in fewer than about a thousand cycles. Resets,
the power-up rule, the reset mode and a budget three and a half times larger
changed nothing.

Registers paired one to one by name would make a difference at a register a
verdict without a trace. The reference, however, gives the registers of
words and arrays generated names, and thousands of its registers found no
partner in the netlist by name, so the proof cannot pair them. The count of
registers without a partner that the checker gives varied between runs of
the same job (2,249 at 6 threads, 9,361 at 3).

Outcome
-------

The row stays a 'tool:' row, with the bench on the placed netlist standing
in: ``make bench_netlist_faults`` fails on this inverted gate with a chunk
that differs from the model's. Nothing in the RTL, the constraints or the
layout changed, and CI keeps its proof without a reset, which claims more
(every power-up of the netlist acts as one of the RTL). CI passed from clean
clones of 995abaf and 4ca5942, with its equivalence step (the proof and
its two fault checks) taking 70 and 66 s.

Not run: a proof unit by unit. The netlist is flat and the nets at a unit's
edge carry generated names, so the walker cannot be cut from it with its
ports, and a walker synthesized alone would not be the netlist that was
placed.

The first start of the 5,400 s job through make failed at once, because a
second make call ran in the same build folder and the two raced on the
signature file of the scan stage (``mv: cannot stat
'build/musanze_enc/.sig/2_6_scan.new'``). Make calls in one build folder
go one at a time; the job then ran alone.
