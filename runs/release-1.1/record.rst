==============================================
Release 1.1: make signoff from a fresh clone
==============================================

.. image:: eco_cells.png

``make signoff`` in a fresh clone of c42ff9d, the release 1.1 commit, with its
build folder empty and the locked limits beside it. It rebuilt release 1.0
from its frozen sources to GDS, made the release 1.1 ECO on that routed
database, wrote both releases' hand-off views with the abstract check and the
read-back, ran the routed layouts' checks and the ECO's own checks, ran the
sign-off command with the release bars on both configurations side by side
(``-j 6`` each), and the scan shift, four-state and lane checks. Every step
passed (make exit 0) in 64 minutes. Both final DEFs, release 1.0's and the
ECO's, equal the ones built in the project's own tree byte for byte. The
picture shows the ECO's new cells on the die; the ECO's run record has the
zoomed views.

runs/signoff.csv had been renewed for release 1.1 by a ``--record`` run of the
ECO configuration on the checks whose figures the record holds (9 checks
passed), committed as c42ff9d, and this run's record check passed against it.

Release 1.1 (signoff/vdcm_edec_eco1.toml)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 249 s
    PASS  bench        17 of 17 items passed, 253 s
    PASS  crossings    9 of 9 items passed, 320 s
    PASS  macros       7 of 7 items passed, 377 s
    PASS  placement    3 of 3 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  frozen       5 of 5 items passed, 432 s
    PASS  electrical   19 of 19 items passed, 483 s
    PASS  parasitics   3 of 3 items passed, 486 s
    PASS  slack        36 of 36 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  corners      12 of 12 items passed, 537 s
    PASS  clocks       22 of 22 items passed, 692 s
    PASS  constrained  19 of 19 items passed, 692 s
    PASS  exceptions   3 of 3 items passed, 693 s
    PASS  sdc          22 of 22 items passed, 701 s
    PASS  routing      6 of 6 items passed, 875 s
    PASS  lvs          10 of 10 items passed, 1166 s
    PASS  rtl          6 of 6 items passed, 1166 s
    PASS  power        5 of 5 items passed, 1180 s
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  ir           2 of 2 items passed, 1358 s
    PASS  mutants      2 of 2 items passed, 1367 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 649 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec_eco1: 32 passed; not applicable: rebuilt, levels

Release 1.0 (signoff/vdcm_edec.toml), on the same rebuilt layout as its own
release run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    3 of 3 items passed, 121 s
    PASS  bench        17 of 17 items passed, 150 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  crossings    9 of 9 items passed, 192 s
    PASS  antenna      1 of 1 items passed, 218 s
    PASS  macros       7 of 7 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 341 s
    PASS  slack        36 of 36 items passed, 346 s
    PASS  corners      12 of 12 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  exceptions   3 of 3 items passed, 594 s
    PASS  constrained  19 of 19 items passed, 595 s
    PASS  clocks       22 of 22 items passed, 595 s
    PASS  sdc          22 of 22 items passed, 608 s
    PASS  rtl          6 of 6 items passed, 694 s
    PASS  power        5 of 5 items passed, 750 s
    PASS  lvs          10 of 10 items passed, 1090 s
    PASS  routing      6 of 6 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  mutants      2 of 2 items passed, 1286 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 158 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec: 31 passed; not applicable: frozen, rebuilt, levels

Planted faults of release 1.1
=============================

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What the check printed
   * - eco_flop_on_gated_clock: STREAM_ERROR's flop on the working
       registers' gated leaf
     - gate simulation of the final netlist
     - "STATUS read at 21422.9 ns returned STREAM_ERROR 0, the interface
       requires 1", from every start
   * - eco_set_from_first_stage: the set gate reads the request
       synchronizer's first stage
     - crossings
     - "stage 1 of 2 (u_regs.u_sync_err_req.sync_q1) must feed one flip-flop
       of its own clock and nothing else, and feeds u_regs.stream_error,
       u_regs.u_sync_err_req.sync_q2"
   * - eco_flop_off_chain: STREAM_ERROR's flop left out of chain 7
     - scan shift (make eco-scan-shift)
     - SCAN TRACE FAIL
   * - eco_read_bit_dropped: cfg_rdata[8] without its REVISION term
     - equivalence (make eco-eqcheck)
     - NOT-EQUIVALENT

Release 1.0's eight planted faults were caught again (faults 8 of 8).

The project's own checks
========================

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - padding, reserved tracks, clock trunks
     - 0, 0, 0
     - 0, 0, 0
   * - floorplan
     - 0 faults
     - 0 faults
   * - skew core / link / config
     - 0.286 / 0.060 / 0.023 ns
     - 0.286 / 0.060 / 0.022 ns
   * - insertion, clk_core
     - 1.292 to 1.578 ns
     - 1.292 to 1.578 ns
   * - scan shift
     - 8 chains, 4,423 flops
     - 8 chains, 4,432 flops
   * - four-state check
     - pass
     - pass, on the patched RTL
   * - equivalence
     - (placed netlist, in CI)
     - ECO netlist EQUIVALENT to the patched RTL
   * - lane test at 96, 128 and 160 bits
     - pass
     - (RTL of the lanes unchanged)

Read-back of the release 1.1 views
==================================

A timing session of its own for each mode and corner read only the kit's
Liberty, the ECO's netlist, the corner's SPEF and the mode's constraints from
build/eco/stream_error/views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off (ns)
     - Setup, read-back (ns)
     - Hold, sign-off (ns)
     - Hold, read-back (ns)
   * - func
     - slow
     - 1.192
     - 1.179
     - 0.476
     - 0.452
   * - func
     - typical
     - 2.992
     - 2.928
     - 0.253
     - 0.235
   * - func
     - fast
     - 3.551
     - 3.486
     - 0.120
     - 0.102
   * - shift
     - slow
     - 6.484
     - 6.477
     - 0.476
     - 0.452
   * - shift
     - typical
     - 7.396
     - 7.391
     - 0.253
     - 0.235
   * - shift
     - fast
     - 7.915
     - 7.911
     - 0.120
     - 0.102

The largest gap is 0.065 ns (func, fast, setup), under the 2% bar of
0.174 ns. As for release 1.0, it comes from the Liberty revision: the sign-off
command times cells with the flow platform's copy of the kit's Liberty, and the
read-back with the kit's own, newer one. The LEF abstract and the pin order of
release 1.1 equal release 1.0's.

Worst paths of release 1.1: `paths.rst <paths.rst>`__.

After the release
=================

The testbench patch was tidied after this run (commit 194b3b7): its debug
prints were removed, every failure message names the part of the run that
made it, and comments were shortened. The layout and both sign-off
configurations did not change. The sign-off command's function checks were
run again on the tidied testbench (``--only
lock,design,bench,coverage,mutants,gatesim`` on the release 1.1
configuration): all six passed, with the same two surviving mutants, in
ssm_demux.sv at lines 222 and 60, as before. The whole release run was not
repeated on that commit.
