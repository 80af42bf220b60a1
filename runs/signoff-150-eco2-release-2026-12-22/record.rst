======================================================
Release 1.4: sign-off run with the release bars
======================================================

.. image:: ../cfr-eco-2026-12-21/eco_overview.png
   :width: 100%

The sign-off command's release run on release 1.4's configuration
(signoff/vdcm_edec_150_eco2.toml) in a clone of commit ad3419f, on the ECO
layout of commit 759e1bc, which the clone's make would build unchanged:
``signoff run signoff/vdcm_edec_150_eco2.toml -j 6 --release``, in 30 min
beside CI. It planted the configuration's nine faults and compared its
figures with the rows that the whole run with the record wrote to
runs/signoff.csv (runs/signoff-150-eco2-2026-12-21).

Verdict
=======

Lines of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  antenna      1 of 1 items passed, 506 s
    PASS  crossings    9 of 9 items passed, 587 s
    PASS  grid         7 of 7 items passed, 606 s
    PASS  frozen       6 of 6 items passed, 626 s
    PASS  electrical   19 of 19 items passed, 629 s
    PASS  parasitics   3 of 3 items passed, 629 s
    PASS  slack        36 of 36 items passed, 630 s
    PASS  corners      12 of 12 items passed, 630 s
    PASS  clocks       22 of 22 items passed, 1105 s
    PASS  constrained  19 of 19 items passed, 1105 s
    PASS  sdc          22 of 22 items passed, 1106 s
    PASS  exceptions   3 of 3 items passed, 1106 s
    PASS  lvs          10 of 10 items passed, 1169 s
    PASS  routing      6 of 6 items passed, 1230 s
    PASS  macros       7 of 7 items passed, 1231 s
    PASS  bench        17 of 17 items passed, 1231 s
    PASS  coverage     3 of 3 items passed, 1238 s
    PASS  power        5 of 5 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1312 s
    PASS  rtl          6 of 6 items passed, 1312 s
    PASS  gatesim      24 of 24 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 1770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 33 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec_150_eco2: 32 passed; not applicable: rebuilt, levels

Planted faults
==============

Each fault was planted in a copy of the project and its check had to fail
with the text given::

    scan_swapped         | the command exited with 2 and printed 'SCAN TRACE FAIL'
    scan_enable_tied     | the command exited with 2 and printed 'SCAN SHIFT FAIL'
    padding_neighbour    | the command exited with 1 and printed 'no free site on the right'
    trunk_on_metal3      | the command exited with 1 and printed 'by layer Metal3 1'
    reserved_track_wire  | the command exited with 1 and printed 'near the reserved track'
    weak_clock_buffer    | the command exited with 2 and printed 'over the limit'
    config_reset_to_core | the command exited with 2 and printed 'RESET SWEEP FAIL'
    pin_moved            | the command exited with 1 and printed 'pin out_valid:'
    crossing_old_period  | the command exited with 2 and printed 'is bounded at 8.695 ns'

config_reset_to_core is release 1.4's own: release 1.3's top level, error
request and register file copied into release 1.4's sources, which the config
reset sweep must fail. The record check compared 19 items, every figure
within its tolerance of the recorded one, and the slack, power, IR and goal
figures are those of the whole run.

What the run does not cover
===========================

This run used the project tree's build. ``make signoff`` from a fresh clone,
which rebuilds every release and runs all five configurations with the
release bars, came after it (runs/release-1.4).
