=====================================================
Release 1.2: the grade's sign-off with the release bars
=====================================================

.. image:: ../grade150-layout-2026-12-21/units.png
   :width: 100%

``signoff run signoff/vdcm_edec_150.toml -j 8 --release``, started at commit
36701db in the working tree whose grade layout the flow built at commit
5087571 (the layout's inputs have not changed since). runs/signoff.csv had no
row for the grade when the run started; the rows of a ``--record`` run of
their own on the same layout (bench, size, placement, routing, slack,
exceptions, constrained, sdc and power, all passed, 17 figures) were committed
as d6179e9 while it ran, before its record check, which compared with them.
The run took 58 minutes beside a CI run. It plants the grade's ten faults.

This is not ``make signoff`` from a fresh clone: that target, which rebuilds
the three layouts and runs all three configurations, was not run for
release 1.2 in this round. A fresh clone of eddb894 did rebuild release 1.0
with the changed scripts to a final DEF byte-identical to the earlier build,
and release 1.1's ECO to a byte-identical DEF, and wrote both releases'
views, before its build stopped at the grade's GDS,
which then had no file rule (fixed in 484bf8f).

Report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  placement    3 of 3 items passed, 1183 s
    PASS  lvs          10 of 10 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  grid         7 of 7 items passed, 1767 s
    PASS  parasitics   3 of 3 items passed, 1827 s
    PASS  electrical   19 of 19 items passed, 1827 s
    PASS  slack        36 of 36 items passed, 1830 s
    PASS  corners      12 of 12 items passed, 1830 s
    PASS  equiv        6 of 6 items passed, 2317 s
    PASS  antenna      1 of 1 items passed, 2367 s
    PASS  constrained  19 of 19 items passed, 2426 s
    PASS  clocks       22 of 22 items passed, 2426 s
    PASS  sdc          22 of 22 items passed, 2427 s
    PASS  exceptions   3 of 3 items passed, 2427 s
    PASS  bench        17 of 17 items passed, 2622 s
    PASS  crossings    9 of 9 items passed, 2633 s
    PASS  macros       7 of 7 items passed, 3111 s
    PASS  power        5 of 5 items passed, 3155 s
    PASS  rtl          6 of 6 items passed, 3208 s
    PASS  coverage     3 of 3 items passed, 3224 s
    PASS  routing      6 of 6 items passed, 3308 s
    PASS  gatesim      24 of 24 items passed, 3447 s
    PASS  ir           2 of 2 items passed, 3473 s
    PASS  mutants      2 of 2 items passed, 3482 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 188 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec_150: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal those of the whole run without the bars
(runs/signoff-150-2026-12-21): setup +0.423 ns (func, slow), hold +0.133 ns
(fast), shift setup +17.731 ns, power 64.0 mW, IR drop 0.54%, 0 DRC markers,
31,271 cells in the size check, mutants 29 of 30 and 19 of 20, coverage
99.3% of lines and 98.2% of branches, throughput 4.000 / 4.000 / 4.234
cycles per block.

The ten planted faults were tried first in a scratch copy of the
configuration with release = false: nine were caught, and
crossing_old_period failed the check (4 faults in each mode) without printing
the fault lines that its says names, since make grade-crossing-bounds printed
only the summary. The target now prints each faulty endpoint (36701db), and
the trial then caught 10 of 10, as this run did.
