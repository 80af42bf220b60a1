===============================
Recorded whole sign-off run
===============================

.. image:: layout.png

The layout that the flow at commit 62c8de6 builds (the clock trunk via stacks
and the tree without sg13g2_buf_2), with the sign-off configuration of
8f26ace and the RTL frozen at 41ae962, judged by the whole sign-off run in the
func and shift modes at the slow, typical and fast corners and recorded with
--record into runs/signoff.csv.

Sign-off lines::

    PASS  slack        36 of 36 items passed, 205 s
    PASS  clocks       22 of 22 items passed, 319 s
    PASS  routing      6 of 6 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  lvs          10 of 10 items passed, 900 s
    PASS  drc          3 of 3 items passed, 2999 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (45c87fe)
     - This run (62c8de6)
   * - setup slack, func, slow / typical / fast (ns)
     - 1.236 / 2.928 / 3.536
     - 1.130 / 2.973 / 3.562
   * - hold slack, func, slow / typical / fast (ns)
     - 0.263 / 0.119 / 0.046
     - 0.276 / 0.141 / 0.058
   * - setup slack, shift, slow (ns)
     - 6.810
     - 7.103
   * - clock skew / latency (ns), slew at typical (ps)
     - 0.198 / 1.341 / 64
     - 0.229 / 1.550 / 67
   * - static IR drop
     - 0.33%
     - 0.35% (4.2 mV)
   * - power, workload run
     - 34.6 mW
     - 34.9 mW
   * - router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - standard-cell area, placed cells
     - 587,138 um2, 38,727
     - 590,052 um2, 38,995
   * - mutants, all / control logic
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - clock trunk wires below Metal4 (project check)
     - 269
     - 2

The sign-off command passes. The project's own checks on this layout: padding
0, reserved tracks 0, floorplan and scan targets 0 faults, skew per domain
within limits (clk_core 0.394 ns with insertion up to 1.655 ns, clk_link
0.056 ns, clk_cfg 0.012 ns), the scan shift through every chain of the final
netlist passes, and the clock trunk check reads 2. The hand-off asks for all
three manufacturability checks at zero, so the block is not signed off until
the last two trunk wires are gone (signoff/pending, clock_trunks).

The worst setup path is still the SRAM read into the channel registers; the
tree change cost 0.1 ns of it and 0.03 ns of clock skew at sign-off.
The mutant caught since the first run is the sequencer's picture request stuck
at 1, by the registers run with a slow register clock. What was not checked:
density rules (not asked for a block), and the IR drop against a real chip grid
(the feed points assume a 100 um TopMetal2 pitch).
