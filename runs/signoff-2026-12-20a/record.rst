===============================
First whole sign-off run
===============================

.. image:: layout.png

The first layout through clock trees, routing and the GDS (flow at commit
45c87fe, sign-off configuration at 1433d85, RTL at 41ae962), judged by the
whole sign-off run in both modes (func and shift) at the slow, typical and
fast corners, with DRC, LVS, power and static IR drop.

Sign-off lines::

    PASS  slack        36 of 36 items passed, 194 s
    PASS  clocks       22 of 22 items passed, 308 s
    PASS  routing      6 of 6 items passed, 503 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  lvs          10 of 10 items passed, 821 s
    PASS  drc          3 of 3 items passed, 2869 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vdcm_edec: run once with --record, and commit it
    SIGNOFF FAIL vdcm_edec (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check that judges the design passed: 29 of them. The run failed only on
record, because no run had been recorded yet; the next run is made with
--record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - 1.236 / 2.928 / 3.536 ns
   * - hold slack, func, slow / typical / fast
     - 0.263 / 0.119 / 0.046 ns
   * - setup slack, shift, slow
     - 6.810 ns
   * - clock skew / latency / slew at typical
     - 0.198 ns / 1.341 ns / 64 ps
   * - static IR drop
     - 0.33% (4.0 mV)
   * - power, workload run
     - 34.6 mW
   * - router violations / DRC markers
     - 0 / 0
   * - die / standard-cell area
     - 3,445,792 um2 / 587,138 um2, 38,727 placed cells
   * - mutants
     - 29 of 30; 18 of 20 in control logic
   * - coverage
     - 99.3% of lines, 98.1% of branches

The worst setup path is the SRAM read into the channel registers (u_fifo2
B_CLK to rd_data), as the plan expects. The worst hold path is an SRAM data
input at the fast corner (46 ps). Hold repair on global routes had first used
a 0.1 ns margin, which left 18 ps at sign-off; 0.15 ns costs 844 more hold
buffers and gives the 46 ps seen here.

The project's own checks on this layout: padding 0, reserved tracks 0,
floorplan and scan targets 0 faults, skew per domain within limits (clk_core
0.296 ns, insertion 1.108 to 1.404 ns), scan shift through all eight chains
of the final netlist passes. The clock trunk check read 269 trunk wires off
Metal4 and Metal5, all pin access of 0.84 um or less; the next run record
gives the fix.

The IR drop is fed at points where an assumed chip TopMetal2 grid of 100 um
pitch crosses the block's TopMetal1 pins, since the chip grid is not given;
the figure depends on that assumption. The mutant survivors were ssm_demux's
queue index constant (Verilator wraps the mutated index to the same bits),
report_last_q without reset (only read with report_valid_q, which is reset)
and the sequencer's picture request stuck at 1 (seen only with a register
clock slower than a picture, which the bench now runs).
