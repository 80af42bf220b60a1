==================================================================
Release 1.3: make signoff of all four releases from a fresh clone
==================================================================

.. image:: eco_overview.png
   :width: 100%

``make signoff`` in a fresh clone of commit 4414322 with an empty build
folder, started at 12:09 on 2026-12-21 and ended at 15:43 (3 h 31 min wall
clock), make exiting 0. The clone stood beside the locked limits, so the
lock check ran. The build took 32 minutes: it synthesized and laid out
release 1.0 and the 150 MHz grade (release 1.2) from their sources, made the
release 1.1 ECO on the routed release 1.0 database and the release 1.3 ECO on
the routed release 1.2 database, wrote the four releases' hand-off views
with the abstract check and the read-back, and ran the routed layouts'
checks of each release (for release 1.3 make rod-checks: rules, floorplan,
pins, SRAM pins, crossing bounds, skew, scan shift, four-state check,
equivalence). The sign-off command then ran with the release bars on the four
configurations side by side, ``-j 4`` each, from 12:41 to 15:39; the release
1.1 run was the last to end, its fault check taking 77 minutes in gate-level
simulation builds. After it make ran the scan shift, four-state, lane,
occupancy and port trace checks. The picture is release 1.3's die with each
FIFO's new cells, drawn by ``make rod-picture`` from this clone's ECO layout
after the run (the ECO's run record has the zoomed windows); that target
counted the same 32 added cells, 8 per FIFO, and the picture is byte for
byte the one in the ECO run record.

runs/signoff.csv held each configuration's figures from its own ``--record``
run (release 1.3's from commit 426fd8c), and each record check passed against
them. This run also stands for the fresh-clone run that release 1.2 lacked.

Verdicts, the last line of each configuration's report::

    SIGNOFF PASS vdcm_edec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS vdcm_edec_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS vdcm_edec_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS vdcm_edec_150_eco1: 32 passed; not applicable: rebuilt, levels

Planted faults caught: 8 of 8 (release 1.0), 4 of 4 (release 1.1), 10 of 10
(release 1.2) and 12 of 12 (release 1.3); record 19 of 19 in each.

Release 1.3 (signoff/vdcm_edec_150_eco1.toml)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 787 s
    PASS  crossings    9 of 9 items passed, 825 s
    PASS  frozen       5 of 5 items passed, 888 s
    PASS  antenna      1 of 1 items passed, 889 s
    PASS  rtl          6 of 6 items passed, 3907 s
    PASS  drc          3 of 3 items passed, 4623 s
    PASS  routing      6 of 6 items passed, 4629 s
    PASS  placement    3 of 3 items passed, 5456 s
    PASS  grid         7 of 7 items passed, 5474 s
    PASS  coverage     3 of 3 items passed, 5478 s
    PASS  bench        17 of 17 items passed, 5527 s
    PASS  macros       7 of 7 items passed, 5538 s
    PASS  power        5 of 5 items passed, 5573 s
    PASS  parasitics   3 of 3 items passed, 5604 s
    PASS  electrical   19 of 19 items passed, 5604 s
    PASS  slack        36 of 36 items passed, 5605 s
    PASS  corners      12 of 12 items passed, 5606 s
    PASS  constrained  19 of 19 items passed, 5738 s
    PASS  clocks       22 of 22 items passed, 5739 s
    PASS  exceptions   3 of 3 items passed, 5739 s
    PASS  sdc          22 of 22 items passed, 5739 s
    PASS  gatesim      24 of 24 items passed, 5787 s
    PASS  ir           2 of 2 items passed, 5814 s
    PASS  lvs          10 of 10 items passed, 5894 s
    PASS  mutants      2 of 2 items passed, 5932 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 188 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec_150_eco1: 32 passed; not applicable: rebuilt, levels

Its figures equal those of the whole run with the record
(runs/signoff-150-eco1-2026-12-21): power 45.65 mW, the SRAMs 2.22 mW
(goals at most 52 and 8 mW), clock 8.72, sequential 22.62 and combinational
12.10 mW; cells added 32 (at most 56), moved 0, removed 0; setup +0.419 ns
(func, slow), hold +0.134 ns (fast); IR drop 0.45% VDD and 0.54% VSS;
mutants 29 of 30 and 19 of 20, with the same two survivors in ssm_demux as
every release; coverage 99.3% of lines and 98.2% of branches; throughput
4.000 / 4.000 / 4.234 cycles per block.

Release 1.3's twelve planted faults, as the fault check reported them::

    reserved_track_wire       exited with 1, 'near the reserved track'
    trunk_on_metal3           exited with 1, 'by layer Metal3 1'
    padding_neighbour         exited with 1, 'no free site on the right'
    weak_clock_buffer         exited with 2, 'over the limit'
    scan_enable_tied          exited with 2, 'SCAN SHIFT FAIL'
    scan_swapped              exited with 2, 'SCAN TRACE FAIL'
    read_enable_from_decision exited with 1, 'B_MEN: driven through logic'
    crossing_old_period       exited with 2, 'is bounded at 8.695 ns'
    held_off_chain            exited with 2, 'SCAN TRACE FAIL'
    pin_moved                 exited with 1, 'pin out_valid:'
    abstract_closed_track     exited with 1, 'reserved Metal5 tracks from y'
    read_rule_of_release_1_2  exited with 2, 'READS PER TAKE FAIL'

The project's own checks after the sign-off runs, from make's log::

    SCAN SHIFT PASS        (release 1.0 netlist, chains 627 x 5, 624, 533, 131)
    XCHECK PASS            550 link words taken, 216 output words, 0 unknown control outputs
    lane W=96/128/160 mode=0/1: PASS
    occupancy check: PASS  (fails on fifo_within_balance with the bound cut by one word, as it must)
    TRACE MATCH            all twelve runs, release 1.3 against release 1.2
    READS PER TAKE PASS: 1.006 at most 1.1
    READS PER TAKE FAIL: 6.239 above 1.1   (release 1.2, as it must)
    TRACE CHECK PASS

Final DEFs of the clone (md5)::

    15a2df9936bd08122bcb14ceff97b938  release 1.0, build/vdcm_edec/final/vdcm_edec.def
    3875467b983bffbe457791d80a61ba2a  release 1.1, the ECO layout read by its sign-off run
    9aa7ab8190e08fa7db43365b3053312f  release 1.2, build/grade150/layout/final/vdcm_edec.def
    054f6f47e5031351e17bf43c633d4765  release 1.3, the ECO layout read by its sign-off run

No project tree build stood beside this run to compare them with; an earlier
fresh clone of e6c6809, built in the previous round, had final DEFs
byte-identical to the project tree's for all four releases.

One blemish, with no effect on the verdict: the line of make signoff that
prints the last line of each report called ``tail -1`` with four files, which
this tail refuses ("option used in invalid context"), so the summary was not
printed; its exit status is not counted. The next commit writes ``tail -n 1``.
