======================================
Signed-off whole sign-off run
======================================

.. image:: layout.png

The layout that the flow at commit 8860cb9 builds (Metal4 kept clear beside
every clock trunk via stack during detailed routing), with the RTL frozen at
41ae962, judged by the whole sign-off run in the func and shift modes at the
slow, typical and fast corners and recorded with --record into
runs/signoff.csv.

Sign-off lines::

    PASS  slack        36 of 36 items passed, 212 s
    PASS  clocks       22 of 22 items passed, 402 s
    PASS  routing      6 of 6 items passed, 551 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  lvs          10 of 10 items passed, 990 s
    PASS  drc          3 of 3 items passed, 2756 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout (make checks-routed, make
signoff's scripts):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock trunk wires below Metal4
     - 0 (264 trunk nets)
   * - padding violations
     - 0 (13,603 padded cells)
   * - shapes on reserved Metal5 tracks
     - 0 (722 reserved tracks)
   * - floorplan and scan targets
     - 0 faults
   * - skew and insertion at the slow corner
     - clk_core 0.394 ns, insertion 1.262 to 1.656 ns; clk_link 0.060 ns;
       clk_cfg 0.011 ns
   * - scan shift through every chain of the final netlist
     - pass, eight chains of 627, 627, 627, 627, 627, 624, 531 and 131 flops
   * - four-state check of the control outputs after reset
     - pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded run at 62c8de6
     - This run
   * - setup slack, func, slow / typical / fast (ns)
     - 1.130 / 2.973 / 3.562
     - 1.130 / 2.975 / 3.556
   * - hold slack, func, slow / typical / fast (ns)
     - 0.276 / 0.141 / 0.058
     - 0.280 / 0.141 / 0.054
   * - setup slack, shift, slow (ns)
     - 7.103
     - 7.105
   * - clock skew / latency (ns), slew at typical (ps)
     - 0.229 / 1.550 / 67
     - 0.230 / 1.550 / 66
   * - static IR drop
     - 0.35%
     - 0.35% (4.2 mV)
   * - power, workload run
     - 34.9 mW
     - 34.9 mW
   * - router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - standard-cell area, placed cells
     - 590,052 um2, 38,995
     - 590,052 um2, 38,995
   * - clock trunk wires below Metal4
     - 2
     - 0

The only change from the run at 62c8de6 is the routing of the trunk pins, so
the figures move by a few picoseconds. A rebuild of the layout of 62c8de6 from
a fresh clone at 04ae19f (make signoff) gave the same layout by the project's
checks (the same Metal5 shape count, skews and trunk count) and passed every
sign-off check but record, which failed because that clone predates
runs/signoff.csv; the flow repeats at a fixed thread count.

Not checked: density rules (not asked for a block), the IR drop against a real
chip grid (the feed points assume a 100 um TopMetal2 pitch), and the Liberty
views against the layout (sign-off does not judge a single level's views).
