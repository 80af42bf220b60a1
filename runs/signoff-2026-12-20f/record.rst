===================================================
Whole sign-off run on the layout of the RTL fix
===================================================

.. image:: layout.png

The layout that the flow at 84be285 builds from the RTL of e7e45bf, judged by
the whole sign-off run (not a release run) in the func and shift modes at the
slow, typical and fast corners. The picture shows the final DEF with each unit
in its own colour (``make unit-picture``). The worst paths are in
`paths.rst <paths.rst>`_, written by ``make path-excerpt`` from this run's
reports.

The RTL change at e7e45bf (the Design review document, row DR-19) moved
synthesis from 31,524 to 31,414 cells, and the layout changed with it. On the
first route of that layout a clock gate's trunk stack on clknet_0_clk_cfg was
taken apart by the router: Via1 and Via2 moved 25 nm off the track grid to the
pin centre and were joined to the Via3 by a Metal3 jog, so the trunk check
counted one wire below Metal4. Side blockages beside the Metal2 landings in the
re-stacking rounds (84be285) left no trunk wire below Metal4 after the second
round.

Sign-off lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  crossings    9 of 9 items passed, 143 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  bench        17 of 17 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  macros       7 of 7 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  electrical   19 of 19 items passed, 240 s
    PASS  slack        36 of 36 items passed, 242 s
    PASS  corners      12 of 12 items passed, 245 s
    PASS  coverage     3 of 3 items passed, 289 s
    PASS  clocks       22 of 22 items passed, 435 s
    PASS  constrained  19 of 19 items passed, 435 s
    PASS  exceptions   3 of 3 items passed, 438 s
    PASS  sdc          22 of 22 items passed, 441 s
    PASS  rtl          6 of 6 items passed, 504 s
    PASS  routing      6 of 6 items passed, 625 s
    PASS  power        5 of 5 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  ir           2 of 2 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  lvs          10 of 10 items passed, 959 s
    PASS  drc          3 of 3 items passed, 3063 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
    FAIL  record       17 of 19 items passed, 0 s

The testbench was being extended with the config-reset cases of DR-19 while
this run read it, so its bench, mutants and coverage lines are superseded by
the release run. The record check fails because the layout changed: the excepted endpoints rose
from 510 to 514 (the BUSY synchronizer's two flops now take their reset from
the core and link resets), and the wire length from 2.464 to 2.528 m. Every
other check passed. The release run renews the record.

The project's own checks on the same layout:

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
   * - scan shift through every chain of the final netlist
     - pass, eight chains of 627, 627, 627, 627, 627, 624, 533 and 131 flops
   * - four-state check, lane test at 96, 128 and 160 bits
     - pass
   * - LEF abstract check
     - pass, 0 faults
   * - read-back of the hand-off views
     - every mode and corner within 0.064 ns of this run, all of it from the
       kit's newer Liberty revision (vdcm_edec_readback.txt)

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off run at 437b297 (RTL f790620)
     - This run
   * - setup slack, func, slow / typical / fast (ns)
     - 1.258 / 2.967 / 3.538
     - 1.192 / 2.992 / 3.551
   * - hold slack, func, slow / typical / fast (ns)
     - 0.236 / 0.126 / 0.063
     - 0.476 / 0.253 / 0.120
   * - setup slack, shift, slow (ns)
     - 6.898
     - 6.713
   * - static IR drop, VDD / VSS
     - 0.35% / 0.43%
     - 0.31% / 0.33% (3.74 / 3.97 mV)
   * - power, workload run
     - 35.3 mW
     - 35.3 mW
   * - cells after synthesis
     - 31,524
     - 31,414
   * - router violations / DRC markers
     - 0 / 0
     - 0 / 0
