======================================================
Release 1.5: sign-off run with the release bars
======================================================

.. image:: ../rcx-eco-2026-12-22/eco_overview.png
   :width: 100%

The sign-off command's release run on release 1.5's configuration
(signoff/vdcm_edec_150_eco3.toml) in the project tree at commit db20350,
whose build folder had been emptied and rebuilt by
``make rcx-layout rcx-synth rcx-netlist grade-views`` (5 min 54 s; the
release 1.5 DEF came out with md5 85b0b1e0, equal to that of commit
0f6824f): ``signoff run signoff/vdcm_edec_150_eco3.toml --release -j 8``.
It planted the configuration's eleven faults and compared its figures with
the rows that the whole run with the record wrote to runs/signoff.csv
(runs/signoff-150-eco3-2026-12-22).

Verdict
=======

Lines of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  frozen       6 of 6 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 426 s
    PASS  placement    3 of 3 items passed, 436 s
    PASS  lvs          10 of 10 items passed, 546 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  crossings    9 of 9 items passed, 684 s
    PASS  grid         7 of 7 items passed, 685 s
    PASS  parasitics   3 of 3 items passed, 712 s
    PASS  electrical   19 of 19 items passed, 713 s
    PASS  corners      12 of 12 items passed, 713 s
    PASS  slack        36 of 36 items passed, 713 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  rtl          6 of 6 items passed, 811 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  bench        17 of 17 items passed, 1058 s
    PASS  constrained  19 of 19 items passed, 1113 s
    PASS  clocks       22 of 22 items passed, 1113 s
    PASS  exceptions   3 of 3 items passed, 1113 s
    PASS  sdc          22 of 22 items passed, 1113 s
    PASS  macros       7 of 7 items passed, 1194 s
    PASS  power        5 of 5 items passed, 1220 s
    PASS  mutants      2 of 2 items passed, 1318 s
    PASS  ir           2 of 2 items passed, 1331 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed, 55 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec_150_eco3: 32 passed; not applicable: rebuilt, levels

Figures of the run (the report's figures line)::

    bench_cycles_per_block=4
    bench_dense_cycles_per_block=4
    bench_picture_cycles_per_block=4.234
    bench_link_words_per_block=3.235
    synth_cells=31036
    die_area_um2=3.4458e+06
    core_area_um2=3.3641e+06
    cell_area_um2=6.2147e+05
    wire_length_um=2.6042e+06
    power_mw=45.65
    period_ns=6.666
    setup_slack_ns=0.41889
    hold_slack_ns=0.13359
    timed_endpoints=21340
    exceptions=27
    excepted_endpoints=516
    max_delays_ns=54.999

Planted faults
==============

Each fault was planted in a copy of the project and its check had to fail
with the text given::

    scan_enable_tied                    | the command exited with 2 and printed 'SCAN SHIFT FAIL'
    scan_swapped                        | the command exited with 2 and printed 'SCAN TRACE FAIL'
    padding_neighbour                   | the command exited with 1 and printed 'no free site on the right'
    pin_moved                           | the command exited with 1 and printed 'pin out_valid:'
    trunk_on_metal3                     | the command exited with 1 and printed 'by layer Metal3 1'
    crossing_old_period                 | the command exited with 2 and printed 'is bounded at 8.695 ns'
    reserved_track_wire                 | the command exited with 1 and printed 'near the reserved track'
    weak_clock_buffer                   | the command exited with 2 and printed 'over the limit'
    start_ack_idle_only                 | the command exited with 2 and printed 'START TEST FAIL'
    config_reset_to_core                | the command exited with 2 and printed 'RESET SWEEP FAIL'
    error_request_cleared_by_core_reset | the command exited with 2 and printed 'ERROR TEST FAIL'

start_ack_idle_only and error_request_cleared_by_core_reset are release
1.5's own: release 1.4's block sequencer, whose start acknowledge follows the
request only in IDLE, copied into release 1.5's sources, which the START
reset test must fail; and release 1.4's register file, whose stream error
request synchronizer and err_ack take the core and link resets, which the
stream error reset test must fail. config_reset_to_core puts release 1.3's
top level, error request and register file into release 1.5's sources, which
the config reset sweep must fail. The record check compared 19 items, every
figure within its tolerance of the recorded one.

What the run does not cover
===========================

This run used the project tree's build, rebuilt from empty for the chain
that release 1.5 needs. ``make signoff`` from a fresh clone, which rebuilds
every release and runs all six configurations with the release bars, was not
run for release 1.5.

CI
==

.ci/run with an empty HOME on a clean clone of commit 0885adc, which holds
this record's first version: exit status 0 in 14 min 14 s, the five sides of
make ci (releases 1.0 and 1.1, the grade, releases 1.3, 1.4 and 1.5) passing,
with the runs that must fail (release 1.3's config reset sweep, release 1.4's
START and stream error tests, the listed whole-picture rate miss) failing as
required.
