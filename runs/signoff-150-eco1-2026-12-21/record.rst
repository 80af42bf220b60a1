======================================================
Release 1.3: whole sign-off run with the record
======================================================

.. image:: ../rod-eco-2026-12-21/eco_overview.png
   :width: 100%

The sign-off command's whole run on release 1.3's configuration
(signoff/vdcm_edec_150_eco1.toml at commit cc9953b, with eleven planted
faults; the twelfth came later), on the ECO layout built at commit 3a9a503:
``signoff run signoff/vdcm_edec_150_eco1.toml -j 6 --record``, without the
release bars, in 1 h 47 min beside CI and other runs. It wrote the
configuration's figures to runs/signoff.csv (commit 426fd8c). The picture
shows the die with each FIFO's new cells (the ECO's run record has the
zoomed windows).

Verdict
=======

Lines of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  crossings    9 of 9 items passed, 818 s
    PASS  equiv        6 of 6 items passed, 880 s
    PASS  antenna      1 of 1 items passed, 928 s
    PASS  frozen       5 of 5 items passed, 989 s
    PASS  placement    3 of 3 items passed, 1963 s
    PASS  grid         7 of 7 items passed, 3274 s
    PASS  bench        17 of 17 items passed, 3315 s
    PASS  parasitics   3 of 3 items passed, 3337 s
    PASS  electrical   19 of 19 items passed, 3337 s
    PASS  slack        36 of 36 items passed, 3338 s
    PASS  corners      12 of 12 items passed, 3340 s
    PASS  power        5 of 5 items passed, 3665 s
    PASS  rtl          6 of 6 items passed, 3770 s
    PASS  macros       7 of 7 items passed, 3780 s
    PASS  lvs          10 of 10 items passed, 3782 s
    PASS  constrained  19 of 19 items passed, 3792 s
    PASS  clocks       22 of 22 items passed, 3792 s
    PASS  exceptions   3 of 3 items passed, 3793 s
    PASS  sdc          22 of 22 items passed, 3793 s
    PASS  coverage     3 of 3 items passed, 3802 s
    PASS  routing      6 of 6 items passed, 4020 s
    PASS  ir           2 of 2 items passed, 4204 s
    PASS  gatesim      24 of 24 items passed, 4523 s
    PASS  mutants      2 of 2 items passed, 4772 s
            note: survivor 17 (all): ... ssm_demux.sv:222: bit 9 of a constant inverted in 'queue_flat[2*head +: 2]'
            note: survivor 90 (control): ... ssm_demux.sv:60: u_demux.report_last_q is never reset
    PASS  drc          3 of 3 items passed, 6409 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       11 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_edec_150_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Mutants caught 29 of 30 and 19 of 20; the two survivors are the ones that
survive in every release, and a mutant drawn in the held register's logic
(``'flush || rd_req' stuck at 0``) was caught. Coverage is 99.3% of lines
and 98.2% of branches. Gate-level simulation passed every run on the patched
synthesis and on the ECO netlist from three random starts and all ones.

Goals and frozen layout
=======================

::

    goals | bench_cycles_per_block | 4 (at most 4)
    goals | die_area_um2 | 3.4458e+06 (at most 3.4458e+06)
    goals | cells_moved | 0 (at most 0)
    goals | cells_removed | 0 (at most 0)
    goals | cells_added | 32 (at most 56)
    goals | macro_power_mw | 2.2172 (at most 8)
    goals | power_mw | 45.652 (at most 52)
    frozen | ports | 0 changes
    frozen | pins | 0 changes
    frozen | pin_order | 0 changes
    frozen | outline | 0 changes
    frozen | placement | 0 changes

cells_resized was 0 as well.

Power before and after
======================

Each figure is from its release's sign-off run at the power check's corner
(typical, 1.20 V, 25 C) over the workload run's activity
(test=workload, link at 8.333 ns): release 1.2 from its release-bar run
(runs/signoff-150-release-2026-12-21), release 1.3 from this run. The reads
and writes per cycle are counted at the macro pins over the same run of the
testbench at RTL (``make rod-reads-per-take``, ``ROD_TRACE_RELEASE=1.2`` for
release 1.2), over its 2,521 clk_core cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - total
     - 63.99 mW
     - 45.65 mW
     - -18.34 mW
   * - SRAM macros
     - 20.65 mW
     - 2.22 mW
     - -18.44 mW
   * - clock network
     - 8.68 mW
     - 8.72 mW
     - +0.03 mW
   * - sequential
     - 22.58 mW
     - 22.62 mW
     - +0.04 mW
   * - combinational
     - 12.07 mW
     - 12.10 mW
     - +0.03 mW
   * - port B reads per clk_core cycle, eight macros
     - 6.23
     - 1.01
     -
   * - port A writes per clk_core cycle, eight macros
     - 1.04
     - 1.04
     -
   * - port B reads per word taken
     - 6.239
     - 1.006
     -

The macros fell further than the plan's estimate of about 6.4 mW, because
the power check reports 20.65 mW for the eight macros of release 1.2 and the
reads fell by a factor of six, not by the plan's 6.8 to 1.1.

Timing at every mode and corner
===============================

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow (1.08 V, 125 C)
     - +0.419
     - +0.407
   * - func
     - typical (1.20 V, 25 C)
     - +1.211
     - +0.272
   * - func
     - fast (1.32 V, -40 C)
     - +1.661
     - +0.134
   * - shift
     - slow
     - +17.731
     - +0.407
   * - shift
     - typical
     - +19.280
     - +0.272
   * - shift
     - fast
     - +20.164
     - +0.134

The worst setup path is release 1.2's (u_window1.fill[6] to
u_lane1.group_fields[25]), 0.004 ns less; the typical corner's worst hold
path is now the new scan link from u_fifo1.held to u_fifo1.read_enable's scan
input (+0.272 ns). The IR drop is 0.45% on VDD and 0.54% on VSS. Skew and
insertion (checks/clock_skew.tcl): clk_core 0.314 ns, 0.961 to 1.276 ns;
clk_link 0.061 ns; clk_cfg 0.020 ns.

Read-back of the views
======================

``make rod-views`` wrote the views from the ECO database. The read-back with
the kit's own Liberty gave::

    mode   corner    setup     hold
    func   slow     0.225    0.377
    func   typ      1.169    0.252
    func   fast     1.625    0.120
    shift  slow    17.557    0.377
    shift  typ     19.145    0.252
    shift  fast    20.050    0.120

0.194 ns under this run at func slow setup, as for release 1.2 (+0.229
against +0.423 ns). The same read-back script with the flow platform's copy
of the cell Liberty, which the sign-off command times with, gave::

    readback func slow: setup 0.419 ns, hold 0.407 ns
    readback func fast: setup 1.661 ns, hold 0.134 ns

the sign-off figures, so the difference is again the Liberty revision and
stays open with release 1.2's.

Release run
===========

The release run of this configuration, with the release bars, the record
check and the twelve planted faults, is ``make signoff`` in a fresh clone of
commit 4414322 (runs/release-1.3): SIGNOFF PASS, 32 checks, with the figures
above.
