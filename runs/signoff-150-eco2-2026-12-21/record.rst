======================================================
Release 1.4: whole sign-off run with the record
======================================================

.. image:: ../cfr-eco-2026-12-21/eco_overview.png
   :width: 100%

The sign-off command's whole run on release 1.4's configuration
(signoff/vdcm_edec_150_eco2.toml) in a clone of commit 759e1bc, on the ECO
layout built at that commit: ``signoff run signoff/vdcm_edec_150_eco2.toml -j 6
--record``, without the release bars, in 38 min (23:01 to 23:39 on the run's
clock) beside other runs. It wrote the configuration's figures to
runs/signoff.csv. The picture shows the die with the ECO's added cells and
the places of the removed ones (the ECO's run record has the zoomed windows).

Two earlier whole runs were stopped: one on the first version of the change,
whose bench check the locked resets run failed in a trial, and one whose
equiv check failed on the three committed set registers that the layout
still held inverted (the ECO's run record gives both causes).

Verdict
=======

Lines of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  frozen       6 of 6 items passed, 134 s
    PASS  placement    3 of 3 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  antenna      1 of 1 items passed, 184 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  corners      12 of 12 items passed, 190 s
    PASS  crossings    9 of 9 items passed, 199 s
    PASS  lvs          10 of 10 items passed, 534 s
    PASS  rtl          6 of 6 items passed, 959 s
    PASS  coverage     3 of 3 items passed, 1729 s
    PASS  routing      6 of 6 items passed, 1767 s
    PASS  grid         7 of 7 items passed, 1779 s
    PASS  constrained  19 of 19 items passed, 1781 s
    PASS  clocks       22 of 22 items passed, 1781 s
    PASS  exceptions   3 of 3 items passed, 1781 s
    PASS  sdc          22 of 22 items passed, 1781 s
    PASS  bench        17 of 17 items passed, 1976 s
    PASS  power        5 of 5 items passed, 1976 s
    PASS  macros       7 of 7 items passed, 2004 s
    PASS  ir           2 of 2 items passed, 2090 s
    PASS  gatesim      24 of 24 items passed, 2228 s
    PASS  mutants      2 of 2 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 2278 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_edec_150_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The notes that the run printed are those of release 1.3's run, and one more:
the design file's flow entry names the grade's func constraints, which the
configuration's func mode does not list, since release 1.4's constraints are
a patched copy of them.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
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
     - 45.65 mW: clock 8.71, sequential 22.62, combinational 12.10, SRAMs
       2.22 mW
     - 45.65 mW, SRAMs 2.22 mW
   * - static IR drop
     - 0.45% VDD, 0.54% VSS
     - 0.45% VDD, 0.54% VSS
   * - cells added, removed, moved (goals 18, 3, 0)
     - 13, 3, 0
     - 32, 0, 0 against release 1.2
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 99.3% of lines, 98.3% of branches
     - 29 of 30, 19 of 20; 99.3%, 98.2%
   * - gate-level simulation
     - all twelve runs on the patched synthesis and on the ECO netlist from
       three random starts and all ones
     - the same
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

The worst paths are release 1.3's, far from the edited cells. The goals
lines::

    goals | cells_moved | 0 (at most 0)
    goals | cells_removed | 3 (at most 3)
    goals | cells_added | 13 (at most 18)
    goals | macro_power_mw | 2.2172 (at most 8)
    goals | power_mw | 45.65 (at most 52)
    frozen | placement | 0 changes
    frozen | listed | 0 frozen.except names that match no change

What the run does not cover
===========================

The planted faults run only with the release bars, so this run did not plant
the configuration's nine faults. The three manufacturability rules are the
project's own checks (make cfr-checks, in the ECO's run record: 0, 0 and
0). The config reset fault itself depends on the order of a reset's edges
in the layout, which no sign-off check judges; the config reset sweep of the
testbench's top level copy stands for it.
