==============================
Placement of the 160-bit design
==============================

.. image:: layout.png

The first placement of the real netlist (31,366 cells after synthesis, 4,421
flip-flops) at commit 50d21ab, through floorplan, scan swap, power grid, a first
global placement, scan stitching and timing-driven placement with port buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,273.28 x 1,515.78 um
   * - core
     - 2,253.12 x 1,493.10 um, keep-out 445.0 x 370.4 um
   * - starting utilization
     - 52.01% (53.05% with padding)
   * - placed utilization
     - 55.3%, 36,956 cells, 562,362 um2
   * - scan chains
     - six core chains of 624 to 627 flops, link 531, config 131
   * - global route estimate
     - 1 track over on one gcell edge, 3.21 m of wire

Worst setup slack with ideal clocks::

    Startpoint: u_sequencer.state[1]$_DFFE_PP0P_
    Endpoint: u_window0.fill[7]$_DFF_PP0_
         4    0.114    1.054    0.904    1.528 v _27881_/Y (sg13g2_nand2_1)
         1    0.052    1.108    1.286    2.814 ^ _27883_/Y (sg13g2_nor3_1)
                                         0.930   slack (MET)
    tns max 0.00
    wns max 0.00

clk_link had +3.87 ns (link_valid to link_ready) and clk_cfg +18.65 ns.

Cause and fix. Before this run a legality fault stood on the u_fifo3 SRAMs:
the Metal2 stitches that tie rails under reserved Metal5 tracks to a clear rail
(DR-10) ran 0.15 um past a channel's first rail into a row slot that the
macros partly fill. The stitches now end at the rail centres. Placements over
three seeds showed that soft blockages over the gap between the SRAM columns
cut global-route overflow from 7, 10 and 3 tracks to 3, 2 and 2, and that a
blockage over the strip east of the macro block cost the lane loop 0.2 to
0.35 ns; the gap blockages were kept and the strip dropped.

The worst path is the lockstep advance: the sequencer sits in the south band
about 1.1 mm from the windows, and two X1 gates drive the long wires (2.2 ns
of the path). Repair after the clock tree is to size or buffer them.

Hold with ideal clocks fails on 249 SRAM address and data inputs (worst
-0.50 ns, total -54.3 ns), as the plan expects (DR-12); that is for hold repair
after the clock tree. Padding, reserved-track and floorplan checks read 0 on the
placed DEF; the clock trunk check has no tree to judge yet.
