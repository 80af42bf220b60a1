======================================================
Release 1.5: whole sign-off run with the record
======================================================

.. image:: ../rcx-eco-2026-12-22/eco_overview.png
   :width: 100%

The sign-off command's whole run on release 1.5's configuration
(signoff/vdcm_edec_150_eco3.toml) in a clone of commit 0f6824f, on the ECO
layout built at that commit: ``signoff run signoff/vdcm_edec_150_eco3.toml -j 4
--record``, without the release bars, in 2 h 4 min (04:54 to 06:58 on the
run's clock), for its first 27 minutes beside a CI run of make ci. It wrote
the configuration's 17 figures to runs/signoff.csv (commit 30b26e2). The
picture shows the die with the ECO's added cell and the places of the removed
ones (the ECO's run record has the zoomed windows).

An earlier whole run on the first version of the change (commit 3f22099,
core-up and the stream error request synchronizer emptied only in their
first stage) was stopped after its frozen check, when the port trace
compare showed that the locked testbench's resets run failed on that
version (the ECO's run record gives the cause).

Verdict
=======

Lines of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  frozen       6 of 6 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 1003 s
    PASS  placement    3 of 3 items passed, 1005 s
    PASS  antenna      1 of 1 items passed, 1049 s
    PASS  crossings    9 of 9 items passed, 3446 s
    PASS  grid         7 of 7 items passed, 3451 s
    PASS  lvs          10 of 10 items passed, 3762 s
    PASS  macros       7 of 7 items passed, 4287 s
    PASS  routing      6 of 6 items passed, 4906 s
    PASS  bench        17 of 17 items passed, 5323 s
    PASS  parasitics   3 of 3 items passed, 5325 s
    PASS  electrical   19 of 19 items passed, 5325 s
    PASS  slack        36 of 36 items passed, 5326 s
    PASS  corners      12 of 12 items passed, 5327 s
    PASS  coverage     3 of 3 items passed, 5490 s
    PASS  power        5 of 5 items passed, 5493 s
    PASS  clocks       22 of 22 items passed, 6859 s
    PASS  constrained  19 of 19 items passed, 6859 s
    PASS  exceptions   3 of 3 items passed, 6859 s
    PASS  sdc          22 of 22 items passed, 6860 s
    PASS  ir           2 of 2 items passed, 7037 s
    PASS  gatesim      24 of 24 items passed, 7138 s
    PASS  drc          3 of 3 items passed, 7214 s
    PASS  mutants      2 of 2 items passed, 7283 s
    PASS  rtl          7 of 7 items passed, 7379 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       11 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_edec_150_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The crossings check passed with the new reset crossing reasons: the core
and link resets now reach the BUSY synchronizer's first stage, both stages
of core-up and of the stream error request synchronizer, and no longer
err_ack. Among the notes, the rtl check says that 2 of its 15,916 compare
points (u_regs.cm_fill_target[7] and [8], committed set registers without a
reset since release 1.4) rest on 20,000 random cycles rather than a proof;
the equiv check and the project's equivalence run (EQUIVALENT) prove the
netlist equal to the patched RTL.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - setup, func, slow / typical / fast
     - +0.419 / +1.211 / +1.661 ns
     - +0.419 / +1.211 / +1.661 ns
   * - hold, func, slow / typical / fast
     - +0.407 / +0.272 / +0.134 ns
     - +0.407 / +0.272 / +0.134 ns
   * - setup, shift, slow
     - +17.73 ns
     - +17.73 ns
   * - power at the grade's clocks, workload run, typical corner
     - 45.65 mW, SRAMs 2.22 mW
     - 45.65 mW, SRAMs 2.22 mW
   * - static IR drop
     - 0.45% VDD, 0.54% VSS
     - 0.45% VDD, 0.54% VSS
   * - cells added, removed, moved (goals 6, 2, 0)
     - 1, 2, 0
     - 13, 3, 0 against release 1.3
   * - standard-cell area
     - 621,470 um2
     - 621,477 um2
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 99.33% of lines, 98.24% of branches
     - 29 of 30, 19 of 20; 99.3%, 98.3%
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block
     - 4.000 / 4.000 / 4.234
   * - DRC, LVS
     - 0 markers, pass (177,875 instances, 42,454 nets, 337 ports)
     - 0 markers, pass

The worst paths are release 1.4's, far from the edited cells (setup: a lane
group field register from the window's fill count; hold: an SRAM address at
the fast corner). The goals lines::

    goals | cells_moved | 0 (at most 0)
    goals | cells_removed | 2 (at most 2)
    goals | cells_added | 1 (at most 6)
    goals | macro_power_mw | 2.2172 (at most 8)
    goals | power_mw | 45.65 (at most 52)
    frozen | placement | 0 changes
    frozen | listed | 0 frozen.except names that match no change

What the run does not cover
===========================

The planted faults run only with the release bars, so this run did not plant
the configuration's eleven faults. The three manufacturability rules are the
project's own checks (make rcx-checks, in the ECO's run record: 0, 0 and
0). The order of a reset's edges in the layout, which both mended faults
depend on, is judged by no sign-off check; the START and stream error reset
tests and the config reset sweep stand for it.
