====
Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and the 0.26 ns setup uncertainty; before the
clock tree they are taken with ideal clocks. Area is the standard-cell area
without the eight SRAMs (1,205,201 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synthesis at three window sizes <synth-window-2026-12-19.rst>`__
     - 527b3d6
     - synthesis
     - +0.07 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 399,870 / 426,539 / 458,466
   * - `placement of the 160-bit design <place-2026-12-19/record.rst>`__
     - 50d21ab
     - detailed placement
     - +0.93 (clk_core)
     - 0
     - -0.50 (ideal clocks)
     - 1 track
     - not routed
     - 562,362
   * - `lane loops placed at 96 and 160 bits <lane-loops-2026-12-19.rst>`__
     - 7b7344c
     - detailed placement
     - +1.21 (worst loop, 96 bits)
     - 0
     - not read
     - not read
     - not routed
     - not read
   * - `first whole sign-off run <signoff-2026-12-20a/record.rst>`__
     - 45c87fe
     - GDS, whole sign-off (FAIL on record only)
     - +1.236
     - 0
     - +0.046 (fast)
     - 0 (full capacity)
     - 0
     - 587,138
   * - `clock trunk wires below Metal4 <trunks-2026-12-20/record.rst>`__
     - 8860cb9
     - routed
     - +1.134
     - 0
     - +0.082 (fast, flow)
     - 0 (full capacity)
     - 0 router violations
     - not read
   * - `recorded whole sign-off run <signoff-2026-12-20b/record.rst>`__
     - 62c8de6
     - GDS, whole sign-off: SIGNOFF PASS
     - +1.130
     - 0
     - +0.058 (fast)
     - 0 (full capacity)
     - 0
     - 590,052
   * - `signed-off whole sign-off run <signoff-2026-12-20c/record.rst>`__
     - 8860cb9
     - GDS, whole sign-off: SIGNOFF PASS, all three rules at 0
     - +1.130
     - 0
     - +0.054 (fast)
     - 0 (full capacity)
     - 0
     - 590,052
   * - `make signoff from a fresh clone <clean-checkout-2026-12-20/record.rst>`__
     - a0a4882
     - GDS, whole sign-off: SIGNOFF PASS, record within 2%
     - +1.130
     - 0
     - +0.054 (fast)
     - 0 (full capacity)
     - 0
     - 590,052
   * - `layout of the RTL fixes <trunks-2026-12-20b.rst>`__
     - 3078b6e, c2c6cfa
     - GDS: trunk wires 21 -> 0, outline back to the frozen one
     - +1.252
     - 0
     - +0.075 (fast, flow)
     - 0 (full capacity)
     - 0 router violations
     - not read
   * - `whole sign-off run on the RTL fixes <signoff-2026-12-20d/record.rst>`__
     - 126347b
     - GDS, whole sign-off: SIGNOFF PASS, a mutant survivor that showed a fault
     - +1.108
     - 0
     - +0.069 (fast)
     - 0 (full capacity)
     - 0
     - 610,908
   * - `signed-off whole sign-off run <signoff-2026-12-20e/record.rst>`__
     - 437b297
     - GDS, whole sign-off: SIGNOFF PASS, all three rules at 0
     - +1.258
     - 0
     - +0.063 (fast)
     - 0 (full capacity)
     - 0
     - 611,315
   * - `make signoff from a fresh clone <clean-checkout-2026-12-20b/record.rst>`__
     - 4e77656
     - GDS, whole sign-off: SIGNOFF PASS, record 19 of 19
     - +1.258
     - 0
     - +0.063 (fast)
     - 0 (full capacity)
     - 0
     - 611,315
   * - `whole sign-off run on the layout of the RTL fix <signoff-2026-12-20f/record.rst>`__
     - 84be285
     - GDS, whole sign-off: every check passed but the record, all three rules at 0
     - +1.192
     - 0
     - +0.120 (fast)
     - 0 (full capacity)
     - 0
     - 609,246
   * - `record run and release 1.0 from a fresh clone <release-1.0/record.rst>`__
     - f7d6f5a, cd8709a
     - GDS, release run: SIGNOFF PASS with the release bars, record 19 of 19, faults 8 of 8
     - +1.192
     - 0
     - +0.120 (fast)
     - 0 (full capacity)
     - 0
     - 609,246
   * - `release 1.1 ECO on the release 1.0 layout <eco-stream-error-2026-12-20/record.rst>`__
     - e1f24be
     - ECO routed, sign-off checks of the layout: frozen placement kept, 60 cells added
     - +1.192
     - 0
     - +0.120 (fast)
     - n/a (incremental route)
     - 0
     - 610,315
   * - `record run and release 1.1 from a fresh clone <release-1.1/record.rst>`__
     - c42ff9d
     - GDS and ECO, release runs of both configurations: SIGNOFF PASS, record 19 of 19, faults 4 of 4 and 8 of 8
     - +1.192
     - 0
     - +0.120 (fast)
     - n/a (incremental route)
     - 0
     - 610,315
   * - `testbench at the 150 MHz grade's clocks, and the release 1.1 test gap <bench-grade-trial-2026-12-20/record.rst>`__
     - 29d1dcb, eb05b6c
     - function checks of both configurations (lock, design, bench, gatesim, mutants, coverage): all passed; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `150 MHz grade: floorplan and placement attempts, layout faults <grade150-layout-2026-12-21/record.rst>`__
     - 8465ca5 to 5087571
     - fourteen placements with trial trees and global routes; routed with supply pins, read data and trunks fixed
     - +0.509 (attempt 12, after the trial tree), +0.400 routed (flow's report)
     - 0
     - +0.003 (flow's report)
     - 0 (attempt 12)
     - 0 router violations
     - 620,915
   * - `150 MHz grade: whole sign-off run <signoff-150-2026-12-21/record.rst>`__
     - 5087571 (layout), 9bf406a (configuration)
     - GDS, whole sign-off: FAIL on record only (no row yet), 29 checks passed
     - +0.423
     - 0
     - +0.133 (fast)
     - 0
     - 0
     - 620,915
   * - `150 MHz grade: sign-off with the release bars <signoff-150-release-2026-12-21/record.rst>`__
     - 5087571 (layout), 36701db and d6179e9 (record rows)
     - GDS, whole sign-off with the release bars: SIGNOFF PASS, 31 checks, faults 10 of 10, record 19 of 19
     - +0.423
     - 0
     - +0.133 (fast)
     - 0
     - 0
     - 620,915
   * - `Release 1.3 ECO: port B reads on demand on the 1.2 layout <rod-eco-2026-12-21/record.rst>`__
     - 3a9a503
     - ECO stage on the routed release 1.2 database: 32 cells added, none moved; routed, filled, GDS
     - +0.421 (flow's extraction)
     - 0
     - +0.140 (fast, flow's extraction)
     - n/a
     - 0 router violations
     - 621,416
   * - `Release 1.3: whole sign-off run with the record <signoff-150-eco1-2026-12-21/record.rst>`__
     - 3a9a503 (layout), cc9953b (configuration), 426fd8c (record rows)
     - GDS, whole sign-off with --record: SIGNOFF PASS, 30 checks; power 45.65 mW
     - +0.419
     - 0
     - +0.134 (fast)
     - 0
     - 0
     - 621,416
   * - `release 1.3: make signoff of all four releases from a fresh clone <release-1.3/record.rst>`__
     - 4414322
     - four layouts to GDS, release runs of all four configurations: SIGNOFF PASS, record 19 of 19 each, faults caught 8 of 8, 4 of 4, 10 of 10 and 12 of 12
     - +0.419
     - 0
     - +0.134 (fast)
     - n/a (incremental route)
     - 0
     - 621,416
   * - `Release 1.4 ECO: config reset kept from running core logic <cfr-eco-2026-12-21/record.rst>`__
     - 759e1bc
     - ECO stage on the routed release 1.3 database: 13 cells added, 3 removed, none moved; routed, filled, GDS
     - +0.421 (flow's extraction)
     - 0
     - +0.140 (fast, flow's extraction)
     - n/a
     - 0 router violations
     - 621,477
   * - `Release 1.4: whole sign-off run with the record <signoff-150-eco2-2026-12-21/record.rst>`__
     - 759e1bc (layout), af988db (record rows)
     - GDS, whole sign-off with --record: SIGNOFF PASS, 30 checks; power 45.65 mW
     - +0.419
     - 0
     - +0.134 (fast)
     - 0
     - 0
     - 621,477
   * - `Whole-picture rate of streams held in one substream <picture-rate-heavy-2026-12-21/record.rst>`__
     - 1ef91a4
     - testbench run picture_rate_heavy on the RTL of releases 1.1, 1.3 and 1.4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.4: sign-off run with the release bars <signoff-150-eco2-release-2026-12-22/record.rst>`__
     - 759e1bc (layout), ad3419f (clone)
     - whole sign-off with --release: SIGNOFF PASS, 32 checks; record 19 of 19, planted faults 9 of 9
     - +0.419
     - 0
     - +0.134 (fast)
     - 0
     - 0
     - 621,477
   * - `release 1.4: make signoff of all five releases from a fresh clone <release-1.4/record.rst>`__
     - 21ee7f7
     - five layouts to GDS, release runs of all five configurations: SIGNOFF PASS, record 19 of 19 each, faults caught 8 of 8, 4 of 4, 10 of 10, 12 of 12 and 9 of 9
     - +0.419
     - 0
     - +0.134 (fast)
     - n/a (incremental route)
     - 0
     - 621,477
   * - `Release 1.5 ECO: reset crossings of the register file mended <rcx-eco-2026-12-22/record.rst>`__
     - 0f6824f
     - ECO stage on the routed release 1.4 database: 1 cell added, 2 removed, none moved; routed, filled, GDS; reset tests, config reset sweep and port trace compare
     - +0.421 (flow's extraction)
     - 0
     - +0.140 (fast, flow's extraction)
     - n/a
     - 0 router violations
     - 621,470
   * - `Release 1.5: whole sign-off run with the record <signoff-150-eco3-2026-12-22/record.rst>`__
     - 0f6824f (layout), 30b26e2 (record rows)
     - GDS, whole sign-off with --record: SIGNOFF PASS, 30 checks; power 45.65 mW
     - +0.419
     - 0
     - +0.134 (fast)
     - 0
     - 0
     - 621,470
   * - `Release 1.5: sign-off run with the release bars <signoff-150-eco3-release-2026-12-22/record.rst>`__
     - 0f6824f (layout), db20350 (run)
     - whole sign-off with --release: SIGNOFF PASS, 32 checks; record 19 of 19, planted faults 11 of 11
     - +0.419
     - 0
     - +0.134 (fast)
     - 0
     - 0
     - 621,470
