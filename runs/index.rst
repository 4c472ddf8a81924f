Runs
====

Each row is one run of the flow from a committed state. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 3% setup uncertainty; before
the clock tree it uses ideal clocks and estimated wires. Area is standard-cell
area without the 6,741.5 um2 of macros. A record of each run that decided
something is linked from its row.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - cell area um2
     - WNS ps (func / bist)
     - TNS ps
     - hold WNS ps
     - overflow
     - DRC
   * - :doc:`r01_first_placement`
     - before the first
     - detailed placement
     - 66,237
     - 10,494
     - +71.4 / +59.2
     - 0
     - +46 (ideal clocks)
     - not routed
     - not routed
   * - :doc:`r02_front_end_rate`
     - before the first
     - detailed placement
     - 73,192
     - 11,995
     - +38.9 / not run
     - 0
     - +20.7 (ideal clocks)
     - not routed
     - not routed
   * - :doc:`r03_first_route`
     - before the first
     - GDS, sign-off
     - 78,931
     - 12,545
     - +64.7 / +89.6 (extracted)
     - 0
     - +14.0 (FF, extracted)
     - 163 tracks after repair
     - 0 (router)
   * - :doc:`r04_clean_signoff`
     - bbc5987
     - GDS, SIGNOFF PASS
     - 79,680
     - 12,609
     - +57.5 / +96.5 (sign-off, SS)
     - 0
     - +13.4 (FF, sign-off)
     - 241 tracks after repair
     - 0 (router and sign-off)
   * - :doc:`r05_row_cache_padding`
     - bbc5987 with padding
     - global route (trials)
     - not counted
     - not counted
     - +35.2 / +35.6 (one site)
     - 0
     - +35.5 (before repair)
     - 44 tracks (one site), 173 (two)
     - not routed
   * - :doc:`r06_trunk_layers`
     - 18c90f1
     - GDS, SIGNOFF PASS
     - 77,407
     - 12,429
     - +98.3 / +109.9 (sign-off, SS)
     - 0
     - +12.0 (FF, sign-off)
     - 38 tracks after repair
     - 0 (router and sign-off)
   * - :doc:`r07_overflow_trials`
     - e680dbd with trial changes
     - global route (trials)
     - not counted
     - not counted
     - +35.3 / +63.2 (best overflow, routes)
     - 0
     - not kept
     - 21 to 306 tracks after repair
     - not routed
   * - :doc:`r08_signoff_assertion`
     - f684c60
     - GDS, SIGNOFF PASS
     - 77,407
     - 12,429
     - +98.3 / +109.9 (sign-off, SS)
     - 0
     - +12.0 (FF, sign-off)
     - 38 tracks after repair
     - 0 (router and sign-off)
   * - :doc:`r09_route_overflow_closed`
     - 24e2f65 (trials from e680dbd and f2bbd06)
     - GDS, SIGNOFF PASS
     - 79,732
     - 12,655
     - +46.7 / +68.8 (sign-off, SS)
     - 0
     - +13.2 (FF, sign-off)
     - none after three relief rounds (trials 1 to 224 tracks)
     - 0 (router and sign-off)
   * - :doc:`r10_handoff_views`
     - cf7360a, 26969d2
     - GDS, SIGNOFF PASS, hand-off views
     - 79,732
     - 12,655
     - +46.7 / +68.8 (sign-off, SS)
     - 0
     - +13.2 (FF, sign-off)
     - none after three relief rounds (of six allowed)
     - 0 (router and sign-off)
   * - :doc:`r11_views_at_chip_level`
     - 8ede6f1
     - GDS, SIGNOFF PASS, shift views, views timed in a test chip top
     - 79,732
     - 12,655
     - +46.7 / +68.8 (sign-off, SS)
     - 0
     - +13.2 (FF, sign-off)
     - none after three relief rounds (of six allowed)
     - 0 (router and sign-off)
   * - :doc:`r21_reset_edge`
     - a2f213a (empty build folder), 3e02d51 (with the record)
     - GDS, SIGNOFF PASS (28 passed, lock compared), hand-off views
     - 78,849
     - 12,525
     - +38.6 / +67.3 (sign-off, SS)
     - 0
     - +12.9 (FF, sign-off)
     - none after one relief round (4 edges after repair)
     - 0 (router and sign-off)
   * - :doc:`r24_reset_faults`
     - 19abddd (with the record)
     - GDS, SIGNOFF PASS (28 passed, lock compared), hand-off views
     - 80,033
     - 12,691
     - +68.2 / +113.1 (sign-off, SS)
     - 0
     - +12.6 (FF, sign-off)
     - none after three relief rounds, with M6 keeping back 15%
     - 0 (router and sign-off)
   * - :doc:`r25_ahb_write_behind`
     - 02cb452 (with the record)
     - GDS, SIGNOFF PASS (28 passed, lock compared), hand-off views
     - 80,135
     - 12,633
     - +44.3 / +77.4 (sign-off, SS)
     - 0
     - +13.3 (FF, sign-off)
     - none with no relief round, with M2 keeping back 25%
     - 0 (router and sign-off)

Records of runs outside the layout flow:

* :doc:`r12_equivalence_trials`: trials of the equivalence miss on r11's
  placed netlist, at 995abaf, none of which found the fault.
* :doc:`r13_equivalence_strict`: a strict equivalence job that pairs every
  register by name, at dc7df83; it proves r11's placed and routed netlists
  register by register and names the points that the row cache's inverted
  gate feeds, without a verdict on them.
* :doc:`r14_equivalence_cut`: the strict job on both designs cut at their
  registers, at 8c87e94; it proves r11's placed and routed netlists and
  finds the row cache's inverted gate, which closes the last pending row.
* :doc:`r15_equivalence_clock_faults`: faults of the clock gating, at
  27ec191; the cut job finds a clock gate's enable inverted, and no job
  finds a flip-flop clocked past its clock gate (listed misses).
* :doc:`r16_rebuild_and_clock_faults`: ``make signoff`` at 6d6b181 on a new
  machine with an empty build folder (SIGNOFF PASS, figures unchanged), and
  the cut job with clock pins judged, at 1e27120, which finds a flip-flop
  clocked past its clock gate on the placed and routed netlists.
* :doc:`r17_bump_offsets_and_fault_runs`: sign-off's static drop with the
  chip's bump grid at 47 offsets from the block's origin, at 427d4f1 (all
  within the limit, at worst 2.27%), and all twelve bench runs on the routed
  netlist with each gate fault, at e94922a.
* :doc:`r18_random_bench`: random runs of the bench, at 311e0ab; 4,000
  runs of 2,000 random streams with malformed tiles pass on the RTL, and
  400 runs of 200 of them on the final netlist.
* :doc:`r19_random_resets`: random resets in the bench, at e964fa2; 9,000
  runs of 3,000 random cases, each with one core, fabric or TAP reset at a
  drawn point, pass on the RTL, and the plan leaves open how soon the ports
  go quiet after ``rst_n`` falls.
* :doc:`r20_random_bist`: random BIST requests in the bench, at 68363ff and 59f75d6;
  5,000 runs of 5,000 random cases, each with MBIST_RUN loaded in
  mid-traffic and the run finished or cut by another instruction, the core
  reset or the TAP reset, pass on the RTL, and the plan leaves open how soon
  the ports go quiet, the beats taken before BIST starts again after a core
  reset, done after a late TAP reset and the counters over BIST.
* :doc:`r21_reset_edge` (also a layout run, in the table): the stream
  ports' flags clear one edge before the datapath takes the core's or
  BIST's reset, at a2f213a, after an assertion that no port completes a
  transfer at such an edge failed in random core-reset and BIST runs; the
  layout rebuilt and signed off again.
* :doc:`r22_random_pairs`: paired events in the random bench, at 616a3e0;
  600 runs of seeds 1 to 300 pass on the RTL, each with the core and the
  fabric reset overlapping or with MBIST_RUN loaded while the core is in
  reset, and the interface now says that such a run starts after the
  release.
* :doc:`r23_random_bist_more`: events inside the random BIST run, at
  ca83a90; 300 runs of seeds 1 to 300 pass on the RTL, each with fabric
  resets, counter and STATUS reads or MBIST_RUN loaded again while BIST
  runs, ended by another instruction or by the TAP reset with the test
  clock stopped, and the interface now says that MBIST_RUN loaded again
  carries the run on.
* :doc:`r24_reset_faults` (also a layout run, in the table): four faults
  after a reset mended in ``ahb_cfg``, ``pix_in``, ``mbist_ctrl`` and
  ``jtag_tap``, each with a directed run that fails before and passes
  after, BIST select timed at speed in func, and the layout rebuilt from
  synthesis and signed off again.
* :doc:`r25_ahb_write_behind` (also a layout run, in the table): a counter
  read hung by a write presented behind it, mended in ``ahb_cfg`` with a
  directed run that fails before and passes after, M2 keeping back less of
  its tracks for global routing, the abstract written without growing its
  shapes, and the layout rebuilt from synthesis and signed off again.
* :doc:`r26_offsets_and_misses`: on r25's layout, at 3127eca, sign-off's
  static drop at the other 38 bump offsets of r17 (all within the limit,
  at worst 2.10% on VDD and 1.93% on VSS), the five equivalence jobs that
  stay in as listed misses (none finds its fault), and sign-off's bench and
  mutant checks after the interface gave five to seven wait states for a
  counter read right behind another.
