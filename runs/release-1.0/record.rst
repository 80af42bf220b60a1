==============================================
Release 1.0: make signoff from a fresh clone
==============================================

.. image:: layout.png

``make signoff`` in a fresh clone of cd8709a, the release 1.0 commit, with
its build folder empty. It rebuilt the layout from the RTL of e7e45bf with the
flow at 84be285, the ECO stage, the hand-off views with the abstract check and
the read-back, ran the routed layout's checks, the sign-off command with the
release bars (``signoff run signoff/vdcm_edec.toml -j 8 --release``), and the
scan shift, four-state and lane checks on the final netlist. Every step
passed (make exit 0) in 32 minutes on 8 threads. The final DEF equals the one
built in the project's own tree byte for byte, and so does the picture above,
the layout with each unit in its own colour (``make unit-picture``).

A first attempt, ``make signoff SIGNOFF_OPTIONS="--release --record"`` in a
fresh clone of f7d6f5a, stopped at once with "SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own". The record
was then renewed in that clone by ``signoff run signoff/vdcm_edec.toml -j 8
--only bench,size,placement,routing,power,slack,constrained,exceptions
--record``, the checks whose figures the record holds (8 passed, 17 figures
written), and committed as cd8709a. This run's record check compares with it.

Sign-off lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  bench        17 of 17 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  crossings    9 of 9 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  placement    3 of 3 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  electrical   19 of 19 items passed, 224 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  corners      12 of 12 items passed, 230 s
    PASS  antenna      1 of 1 items passed, 289 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  clocks       22 of 22 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 387 s
    PASS  sdc          22 of 22 items passed, 389 s
    PASS  macros       7 of 7 items passed, 500 s
    PASS  rtl          6 of 6 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  power        5 of 5 items passed, 593 s
    PASS  routing      6 of 6 items passed, 762 s
    PASS  ir           2 of 2 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  lvs          10 of 10 items passed, 1102 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 107 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec: 31 passed; not applicable: frozen, rebuilt, levels

The eight planted faults of the project's own checks each failed their check
in the run's copy of the project:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What the check printed
   * - trunk_on_metal3
     - clock trunks
     - by layer Metal3 1 (exit 1)
   * - padding_neighbour
     - padding
     - no free site on the right (exit 1)
   * - reserved_track_wire
     - reserved tracks
     - near the reserved track (exit 1)
   * - flipped_macro
     - floorplan and scan targets
     - faces FS, not N (exit 1)
   * - weak_clock_buffer
     - clock skew and insertion
     - over the limit (exit 2)
   * - scan_swapped
     - scan chain trace
     - SCAN TRACE FAIL (exit 2)
   * - scan_enable_tied
     - scan shift
     - SCAN SHIFT FAIL (exit 2)
   * - abstract_closed_track
     - LEF abstract
     - reserved Metal5 tracks from y (exit 1)

Read-back of the hand-off views
===============================

Worst slack (ns) from a fresh OpenSTA session for each mode and corner that
reads only the kit's Liberty, the hand-off netlist, that corner's SPEF and
the mode's hand-off SDC (vdcm_edec_readback.txt), beside this run's figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
     - Largest gap
   * - func
     - slow
     - 1.179
     - 1.192
     - 0.452
     - 0.476
     - 0.024
   * - func
     - typical
     - 2.928
     - 2.992
     - 0.235
     - 0.253
     - 0.064
   * - func
     - fast
     - 3.496
     - 3.551
     - 0.102
     - 0.120
     - 0.055
   * - shift
     - slow
     - 6.703
     - 6.713
     - 0.452
     - 0.476
     - 0.024
   * - shift
     - typical
     - 7.530
     - 7.537
     - 0.235
     - 0.253
     - 0.018
   * - shift
     - fast
     - 7.981
     - 7.986
     - 0.102
     - 0.120
     - 0.018

Every gap is under 2% of the core period (0.174 ns). The read-back is always
the lower. The sign-off command times the cells with the flow platform's copy
of the kit's Liberty, revision 0.1.3, while the read-back takes the kit's own,
0.1.4. With the flow's copy in its place (a scratch copy of
flow/readback.tcl, on the same views) the read-back gave 1.192 / 0.476,
2.992 / 0.253 and 3.551 / 0.120 ns in func at the slow, typical and fast
corners, and 6.713 / 0.476 and 7.986 / 0.120 ns in shift at the slow and fast
corners, equal to sign-off's to the last digit shown. The typical shift
corner was not repeated.

Worst paths
===========

The five worst setup paths at the slow corner in func are all SRAM reads of
substream 0 into its read data registers (1.192 to 1.208 ns). The worst hold
paths at the fast corner run from the demultiplexer's write register into the
SRAM data inputs (0.120 to 0.159 ns), in func and shift alike. The worst shift
paths are the link FIFO's entries into the demultiplexer's write register and
the BUSY level into the link FIFO's synchronizer, under their max-delay bound
(6.713 ns and more). The tables, written by ``make path-excerpt`` from this
run's reports, are in `paths.rst <paths.rst>`_.

Project's own checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock trunk wires below Metal4
     - 0
   * - padding violations
     - 0 (13,501 padded cells)
   * - shapes on reserved Metal5 tracks
     - 0 (722 reserved tracks)
   * - floorplan and scan targets
     - 0 faults, starting utilization 52.05%
   * - skew and insertion at the slow corner
     - clk_core 0.286 ns, insertion 1.292 to 1.578 ns; clk_link 0.060 ns;
       clk_cfg 0.023 ns
   * - LEF abstract
     - 0 faults (337 pins, 1,201 obstruction shapes)
   * - scan shift through every chain of the final netlist
     - pass, eight chains of 627, 627, 627, 627, 627, 624, 533 and 131 flops
   * - four-state check
     - pass
   * - lane test at 96, 128 and 160 bits
     - pass

Figures of this run: setup +1.192 ns (func, slow), hold +0.120 ns (fast),
shift setup +6.713 ns, static IR drop 0.31% on VDD and 0.33% on VSS, power
35.3 mW, 31,414 cells after synthesis, cell area 609,246 um2, mutants 29 of 30
and 19 of 20 in control, coverage 99.3% of lines and 98.1% of branches, 0 DRC
markers and LVS passing. Not checked here: metal density (the DRC deck leaves
it out), the chip's real power grid, and the views in a chip-level run.
