======================================
Signed-off whole sign-off run
======================================

.. image:: layout.png

The layout that the flow at c2c6cfa builds from the RTL of f790620, with the
testbench of 437b297, judged by the whole sign-off run at 437b297 in the func
and shift modes at the slow, typical and fast corners, and recorded with
--record into runs/signoff.csv.

Sign-off lines::

    PASS  bench        17 of 17 items passed, 86 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  clocks       22 of 22 items passed, 343 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 609 s
            note: survivor 16 (all): rtl/ssm_demux.sv:222: bit 9 of a constant inverted in 'queue_flat[2*head +: 2]', ...
            note: survivor 90 (control): rtl/ssm_demux.sv:60: u_demux.report_last_q is never reset
    PASS  lvs          10 of 10 items passed, 746 s
    PASS  drc          3 of 3 items passed, 2658 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant that survived the run on 3078b6e (the synchronized start
acknowledge stuck at 0) is caught now.

The project's own checks on the same layout (make checks-routed and the
scripts that make signoff runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock trunk wires below Metal4
     - 0
   * - padding violations
     - 0 (13,634 padded cells)
   * - shapes on reserved Metal5 tracks
     - 0 (722 reserved tracks)
   * - floorplan and scan targets
     - 0 faults, starting utilization 52.06%
   * - skew and insertion at the slow corner
     - clk_core 0.274 ns, insertion 1.146 to 1.420 ns; clk_link 0.090 ns;
       clk_cfg 0.022 ns
   * - scan shift through every chain of the final netlist
     - pass, eight chains of 627, 627, 627, 627, 627, 624, 533 and 131 flops
   * - four-state check of the control outputs after reset
     - pass
   * - lane test at 96, 128 and 160 bits
     - pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off run at 8860cb9
     - This run
   * - setup slack, func, slow / typical / fast (ns)
     - 1.130 / 2.975 / 3.556
     - 1.258 / 2.967 / 3.538
   * - hold slack, func, slow / typical / fast (ns)
     - 0.280 / 0.141 / 0.054
     - 0.236 / 0.126 / 0.063
   * - setup slack, shift, slow (ns)
     - 7.105
     - 6.898
   * - clock slew at typical (ps)
     - 66
     - 62
   * - static IR drop, VDD / VSS
     - 0.35%
     - 0.35% / 0.43% (4.2 / 5.1 mV)
   * - power, workload run
     - 34.9 mW
     - 35.3 mW
   * - router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - cells after synthesis (sign-off's count)
     - 31,358
     - 31,524
   * - standard-cell area placed and routed
     - 590,052 um2
     - 611,315 um2
   * - whole-picture rate (testbench run picture_rate)
     - not measured
     - 4.234 cycles per block

The cell area grew with the RTL change and with the larger tree buffers that
replace sg13g2_buf_1, and the outline stayed as fixed at RTL freeze.

Not checked: density rules (not asked for a block), the IR drop against a real
chip grid (the feed points assume a 100 um TopMetal2 pitch), and the Liberty
views against the layout (sign-off does not judge a single level's views).
