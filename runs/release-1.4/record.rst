==================================================================
Release 1.4: make signoff of all five releases from a fresh clone
==================================================================

.. image:: eco_overview.png
   :width: 100%

``make signoff SIGNOFF_JOBS=3`` in a fresh clone of commit 21ee7f7 with an
empty build folder, started at 00:25 on 2026-12-22 and ended at 02:24 (1 h
59 min wall clock), make exiting 0. The clone stood beside the locked
limits, so the lock check ran. The build synthesized and laid out release 1.0
and the 150 MHz grade (release 1.2) from their sources, made the release 1.1
ECO on the routed release 1.0 database, the release 1.3 ECO on the routed
release 1.2 database and the release 1.4 ECO on the routed release 1.3
database, wrote the five releases' hand-off views with the abstract check
and the read-back, and ran each release's routed layout checks (for release
1.4 make cfr-checks, with the equivalence check EQUIVALENT). The sign-off
command then ran with the release bars on the five configurations side by
side, three jobs each, from 00:52; release 1.1's run ended last at 02:18, its
fault check taking 36 minutes. After it make ran the scan shift, four-state,
lane, occupancy and port trace checks, the release 1.3 against 1.4 trace
compare and the config reset sweep. The picture is release 1.4's die with the
ECO's added and removed cells, drawn by ``make cfr-picture`` from this
clone's layout after the run; it is byte for byte the one in the ECO run
record.

Verdicts, the last line of each configuration's report::

    SIGNOFF PASS vdcm_edec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS vdcm_edec_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS vdcm_edec_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS vdcm_edec_150_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS vdcm_edec_150_eco2: 32 passed; not applicable: rebuilt, levels

Planted faults caught: 8 of 8 (release 1.0), 4 of 4 (release 1.1), 10 of 10
(release 1.2), 12 of 12 (release 1.3) and 9 of 9 (release 1.4); record 19 of
19 in each, against the rows of each configuration's own --record run in
runs/signoff.csv.

Release 1.4 (signoff/vdcm_edec_150_eco2.toml)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  crossings    9 of 9 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 808 s
    PASS  frozen       6 of 6 items passed, 829 s
    PASS  placement    3 of 3 items passed, 986 s
    PASS  lvs          10 of 10 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  grid         7 of 7 items passed, 2251 s
    PASS  macros       7 of 7 items passed, 2656 s
    PASS  antenna      1 of 1 items passed, 2732 s
    PASS  bench        17 of 17 items passed, 2734 s
    PASS  power        5 of 5 items passed, 2833 s
    PASS  rtl          6 of 6 items passed, 2843 s
    PASS  parasitics   3 of 3 items passed, 2869 s
    PASS  electrical   19 of 19 items passed, 2870 s
    PASS  slack        36 of 36 items passed, 2870 s
    PASS  corners      12 of 12 items passed, 2870 s
    PASS  routing      6 of 6 items passed, 2896 s
    PASS  coverage     3 of 3 items passed, 2908 s
    PASS  ir           2 of 2 items passed, 2991 s
    PASS  gatesim      24 of 24 items passed, 3015 s
    PASS  constrained  19 of 19 items passed, 3022 s
    PASS  clocks       22 of 22 items passed, 3022 s
    PASS  exceptions   3 of 3 items passed, 3022 s
    PASS  sdc          22 of 22 items passed, 3022 s
    PASS  mutants      2 of 2 items passed, 3108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 41 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec_150_eco2: 32 passed; not applicable: rebuilt, levels

Its figures equal those of the whole run with the record
(runs/signoff-150-eco2-2026-12-21): power 45.65 mW, the SRAMs 2.22 mW; setup
+0.419 ns (func, slow), hold +0.134 ns (fast); IR drop 0.45% VDD and 0.54%
VSS; cells added 13, removed 3, moved 0. Its nine planted faults, as the
fault check reported them::

    reserved_track_wire   exited with 1, 'near the reserved track'
    padding_neighbour     exited with 1, 'no free site on the right'
    trunk_on_metal3       exited with 1, 'by layer Metal3 1'
    scan_swapped          exited with 2, 'SCAN TRACE FAIL'
    scan_enable_tied      exited with 2, 'SCAN SHIFT FAIL'
    weak_clock_buffer     exited with 2, 'over the limit'
    config_reset_to_core  exited with 2, 'RESET SWEEP FAIL'
    pin_moved             exited with 1, 'pin out_valid:'
    crossing_old_period   exited with 2, 'is bounded at 8.695 ns'

The project's own checks after the sign-off runs, from make's log::

    SCAN SHIFT PASS        (release 1.0 netlist)
    XCHECK PASS            five times, releases 1.0 to 1.4
    lane W=96/128/160 mode=0/1: PASS
    occupancy check: PASS  (fails on fifo_within_balance with the bound cut by one word, as it must)
    TRACE CHECK PASS       release 1.3 against release 1.2, all twelve runs TRACE MATCH
    READS PER TAKE PASS: 1.006 at most 1.1
    READS PER TAKE FAIL: 6.239 above 1.1   (release 1.2, as it must)
    TRACE CHECK PASS       release 1.4 against release 1.3, all twelve runs TRACE MATCH
    RESET SWEEP PASS       release 1.4
    RESET SWEEP FAIL: 30 of 80 points      (release 1.3, as it must)

Final DEFs of the clone (md5)::

    15a2df9936bd08122bcb14ceff97b938  release 1.0, build/vdcm_edec/final/vdcm_edec.def
    467bc51ebddcf1184e7e58790a5daafc  release 1.1, build/eco/stream_error/layout/vdcm_edec.def
    9aa7ab8190e08fa7db43365b3053312f  release 1.2, build/grade150/layout/final/vdcm_edec.def
    41efbb7fa14b9d4a76a850e20f50c701  release 1.3, build/eco/read_on_demand/layout/vdcm_edec.def
    1bf79db87a63e4e3f200b8708a43c422  release 1.4, build/eco/config_reset/layout/vdcm_edec.def

The release 1.3 and 1.4 DEFs equal those of the project tree's build. The
release 1.0 and 1.2 DEFs equal the ones in the release 1.3 run record, but
the release 1.1 and 1.3 DEFs differ from the md5s written there (3875467b
and 054f6f47), though no input of those stages changed in the repository
since; the files were not compared line by line. Their sign-off runs here
passed the record check against the figures recorded for those releases.
