=================================================
Release 1.2: whole sign-off run of the grade
=================================================

.. image:: ../grade150-layout-2026-12-21/units.png
   :width: 100%

The sign-off command's whole run on the grade's configuration
(signoff/vdcm_edec_150.toml at commit 9bf406a), on the layout that the flow
built at commit 5087571: ``signoff run signoff/vdcm_edec_150.toml -j 6``,
without the release bars, in about two hours beside other runs. The picture
shows that layout by unit (``flow/unit_picture.py``): the eight 256x32 strips
in four rows, the windows and lanes in channels A and B and the east region,
the demultiplexer in channel B, the link FIFO at the west edge and the
register file in the south band.

Verdict
=======

Every check passed but the record, which failed only because
runs/signoff.csv had no row for the grade yet. The planted faults are run
only at a release, so this run did not plant them. Lines of the report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  crossings    9 of 9 items passed, 1149 s
    PASS  antenna      1 of 1 items passed, 1214 s
    PASS  equiv        6 of 6 items passed, 1221 s
    PASS  electrical   19 of 19 items passed, 2171 s
    PASS  parasitics   3 of 3 items passed, 2173 s
    PASS  slack        36 of 36 items passed, 2175 s
    PASS  corners      12 of 12 items passed, 2176 s
    PASS  lvs          10 of 10 items passed, 4286 s
    PASS  bench        17 of 17 items passed, 4827 s
    PASS  clocks       22 of 22 items passed, 4827 s
    PASS  power        5 of 5 items passed, 5216 s
    PASS  ir           2 of 2 items passed, 6309 s
    PASS  gatesim      24 of 24 items passed, 6380 s
    PASS  mutants      2 of 2 items passed, 6952 s
            note: survivor 17 (all): ... ssm_demux.sv:222: bit 9 of a constant inverted in 'queue_flat[2*head +: 2]'
            note: survivor 90 (control): ... ssm_demux.sv:60: u_demux.report_last_q is never reset
    PASS  drc          3 of 3 items passed, 7158 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       10 faults are planted only at a release; no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vdcm_edec_150: run once with --record, and commit it
    SIGNOFF FAIL vdcm_edec_150 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The two surviving mutants are the ones that survive in releases 1.0 and 1.1.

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
     - +0.423
     - +0.407
   * - func
     - typical (1.20 V, 25 C)
     - +1.211
     - +0.272
   * - func
     - fast (1.32 V, -40 C)
     - +1.662
     - +0.133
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
     - +0.133

The worst paths at the limiting corners are in `paths.rst <paths.rst>`__
(``flow/path_excerpt.py`` on this run). The worst setup path runs from the
fill register of window 1 through the group size to a field register of lane
1, and the next from out_ready into the output skid buffer's clock gate. The
SRAM read paths (B_DOUT into the channel registers) are not among the five
worst.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 31,271 (the project's synthesis report reads 31,279 with tie cells)
   * - cell area, macro area, die area
     - 620,915 um2, 770,133 um2, 3,445,792 um2
   * - power, workload run at 6.666 ns
     - 64.0 mW: internal 48.7, of it the SRAMs 20.7 and the clock 8.7
   * - static IR drop
     - 6.47 mV, 0.54% (VSS); VDD 0.45%
   * - clock latency, skew at port registers
     - 1.232 ns (clk_core, slow), 0.047 ns
   * - wire length
     - 2,603 mm
   * - throughput
     - 4.000 / 4.000 / 4.234 cycles per block, 3.235 link words per block
   * - mutants, coverage
     - 29 of 30, 19 of 20; 99.3% of lines, 98.2% of branches

The project's own checks on the same layout (``make grade-checks-routed``,
``make grade-scan-shift``, ``make grade-eqcheck``, ``make grade-views``)::

    padding: 13318 padded cells of 19 masters checked, 0 unplaced cells, 0 violations
    reserved_tracks: 722 reserved tracks, 31072 Metal5 shapes, 0 on or beside a reserved track
    clock_trunks: 0 trunk wires off Metal4 and Metal5
    floorplan: 0 faults
    pins: PASS, 0 differences, 337 pins of build/grade150/layout/final/vdcm_edec.def against build/eco/stream_error/views/vdcm_edec.lef
    sram_pins: 8 macros, 336 read port pins, 0 faults
    func: crossing bounds: 142 bounded endpoints, 0 not judged, 0 faults
    shift: crossing bounds: 121 bounded endpoints, 0 not judged, 0 faults
    clock_skew: clk_core 3772 sinks, skew 0.315 ns, insertion 0.961 to 1.276 ns, ok
    clock_skew: clk_link 533 sinks, skew 0.061 ns, insertion 0.901 to 0.962 ns, ok
    clock_skew: clk_cfg 135 sinks, skew 0.020 ns, insertion 0.629 to 0.649 ns, ok
    SCAN SHIFT PASS
    Verdict: EQUIVALENT (exit 0)

Read-back of the views
======================

The views' read-back (``make grade-views``), which times the netlist with the
kit's own Liberty, the views' SPEF and the corner's constraints, gave::

    mode   corner    setup     hold
    func   slow     0.229    0.377
    func   typ      1.170    0.251
    func   fast     1.625    0.120
    shift  slow    17.557    0.377
    shift  typ     19.145    0.251
    shift  fast    20.050    0.120

The worst setup path is the same in both (u_window1.fill[6] to
u_lane1.group_fields[25]), with 7.10 ns of arrival in the read-back against
6.91 ns in the sign-off run. The path has an sg13g2_a21oi_1 driving 70 fF
with a 0.92 ns slew. The same read-back script with the flow platform's copy
of the cell Liberty, which the sign-off command times with, in place of the
kit's own, gave::

    readback func slow: setup 0.423 ns, hold 0.407 ns
    readback func fast: setup 1.662 ns, hold 0.133 ns

which are the sign-off run's figures, so the views and their parasitics are
true and the whole difference is the Liberty revision. Releases 1.0 and 1.1
read back within 0.065 ns with the kit's Liberty; the grade's 0.194 ns at the
func slow corner stays open.
