===========================================================
Release 1.3 ECO: port B reads on demand on the 1.2 layout
===========================================================

.. image:: eco_overview.png

``make rod-layout`` runs eco/read_on_demand/eco.tcl on the routed database of
release 1.2 (build/grade150/layout/final/vdcm_edec.odb, rebuilt by the
grade's flow from the committed files). It removes the filler cells, fixes
every other cell, checks the read enable's driver, creates the new cells and
nets by query, places them in free sites beside each FIFO's read_enable
register, repairs, routes the touched nets again, fills the layout and writes
the database, DEF and GDS. The figures below come from the layout built at
commit 3a9a503 (eco.tcl has not changed since), the stage's report
(eco_report.txt) and the project's own checks on that layout.

Driver check
============

Before any edit the stage follows each macro's B_MEN and B_REN back through
buffers and delay cells to their register, and stops unless it is the FIFO's
read_enable, a register apart from rd_ready, that drives nothing but the four
read pins and the scan input of the next flop in its chain. All four FIFOs
passed::

    driver check u_fifo0: u_fifo0.read_enable$_DFF_PP0_ drives the 4 read pins through buffers, and the scan input of u_fifo0.wr_addr\[1\]$_DFFE_PP0P_; rd_ready is u_fifo0.rd_ready$_DFF_PP0_
    driver check u_fifo1: u_fifo1.read_enable$_DFF_PP0_ drives the 4 read pins through buffers, and the scan input of u_fifo1.word_count\[0\]$_DFFE_PP0P_; rd_ready is u_fifo1.rd_ready$_DFF_PP0_
    driver check u_fifo2: u_fifo2.read_enable$_DFF_PP0_ drives the 4 read pins through buffers, and the scan input of u_fifo2.rd_ready$_DFF_PP0_; rd_ready is u_fifo2.rd_ready$_DFF_PP0_
    driver check u_fifo3: u_fifo3.read_enable$_DFF_PP0_ drives the 4 read pins through buffers, and the scan input of u_fifo3.rd_addr\[1\]$_DFFE_PP0P_; rd_ready is u_fifo3.rd_ready$_DFF_PP0_

The stage stops with an error where the check fails. It does not build the
fallback that the plan names for that case (a read_enable register of its own
moved onto the macro pins), since the rebuilt release 1.2 database does not
need it; that branch is unwritten and untested.

Cells added
===========

Each FIFO gets a held register and five gates: held takes not flush and not
rd_req and (held or read_enable and rd_ready), read_enable takes readable and
(rd_req or not (read_enable or held)). The window's take reaches them as
read_issued's input, rd_req and not flush, which equals rd_req wherever
readable is high, since readable is low on a flush. read_enable's leaf net
drives 8 flops in every FIFO, the kit's fanout limit, so held cannot hang on
it; it takes a leaf buffer of read_enable's leaf buffer's type on the branch
net that drives read_enable's leaf buffer, at the same depth, with no clock
gate. The zoomed pictures show each FIFO's cells with the new nets' wires by
layer (``make rod-picture``).

.. image:: eco_fifo0.png
   :width: 49%

.. image:: eco_fifo1.png
   :width: 49%

.. image:: eco_fifo2.png
   :width: 49%

.. image:: eco_fifo3.png
   :width: 49%

.. list-table::
   :header-rows: 1

   * - Kind
     - u_fifo0
     - u_fifo1
     - u_fifo2
     - u_fifo3
     - All
   * - held register (sg13g2_sdfrbpq_1)
     - 1
     - 1
     - 1
     - 1
     - 4
   * - gates (a21oi, nor3, nor2, o21ai, inverter)
     - 5
     - 5
     - 5
     - 5
     - 20
   * - inverter for a signal copy
     - 1
     - 0
     - 0
     - 0
     - 1
   * - clock leaf buffer (sg13g2_buf_4)
     - 1
     - 1
     - 1
     - 1
     - 4
   * - repair buffers (buf_1 2, buf_2 1)
     - 0
     - 1
     - 1
     - 1
     - 3
   * - all
     - 8
     - 8
     - 8
     - 8
     - 32

In u_fifo0 every copy of the take, read_issued's input, already drove 8
inputs, so the stage took the take's other polarity, which had room, through
a new inverter. Repair split three start nets that gained a load: a scan
enable copy in u_fifo1, the flush copy in u_fifo2, whose buffer now also
drives a scan input of the demultiplexer about 150 um away (the line in the
overview), and the take in u_fifo3. Hold repair added nothing. No start cell
moved, was removed or changed size.

Budget
======

The goal cells_added at most 56 was set before the layout was judged, from
the read rule's equations and the release 1.2 database:

.. list-table::
   :header-rows: 1

   * - Part, per FIFO
     - Cells
     - Source
   * - held register, a scan flop
     - 1
     - the read rule
   * - its gates and read_enable's: held's keep term, held's input, no data
       on B_DOUT, read_enable's input and its inverter
     - 5
     - the read rule in the cells of the kit, with the take taken from
       read_issued's input
   * - clock leaf buffer
     - 1
     - read_enable's leaf drives 8 flops in each FIFO of the release 1.2
       database
   * - inverters for signal copies
     - 5
     - one for each signal taken (take, flush, read_enable, rd_ready, reset)
       whose copies of that polarity are all at the fanout limit
   * - repeater or hold cells
     - 2
     - every signal is taken within 50 um of the new cells; one cell for the
       scan link and one fanout split
   * - budget, four FIFOs
     - 56
     -

``make rod-budget`` counts the patched synthesis's share by release 1.1's
method: the held registers and their fan-in back to registers and ports,
157 cells, since rd_req is made deep in the window's logic. The ECO takes
rd_req and not flush from read_issued's input instead, so that share does not
bound it. The ECO used 32.

Nets routed again
=================

The stage destroyed and routed the wires of 68 nets: 32 new nets and 36 nets
of release 1.2 that gained or changed a pin (read_enable's and rd_ready's
outputs, readable, the take and flush copies, the reset, scan enable and scan
link copies, and the four clock branch nets clknet_6_13__f, clknet_6_18__f,
clknet_6_21__f and clknet_6_22__f). The branch nets got their pin stacks
first; every clock trunk kept to Metal4 and Metal5, with no re-stacking
round. The router left 0 violations and the wiring check 0 opens.

Clock and scan reports
======================

Each new flop's clock, traced to the port through buffers alone::

    u_fifo0.held: clkbuf_leaf_held0_clk_core (buf_4) <- clkbuf_6_21__f_clk_core (buf_8) <- clkbuf_4_5_0 <- clkbuf_2_2_0 <- clkbuf_1_1_0 <- clkbuf_0 (buf_16)
    u_fifo1.held: clkbuf_leaf_held1_clk_core (buf_4) <- clkbuf_6_22__f_clk_core (buf_8) <- clkbuf_4_5_0 <- clkbuf_2_2_0 <- clkbuf_1_1_0 <- clkbuf_0 (buf_16)
    u_fifo2.held: clkbuf_leaf_held2_clk_core (buf_4) <- clkbuf_6_13__f_clk_core (buf_8) <- clkbuf_leaf_2 <- clkbuf_2_0__f <- clkbuf_1_0__f <- clkbuf_0 (buf_16)
    u_fifo3.held: clkbuf_leaf_held3_clk_core (buf_4) <- clkbuf_6_18__f_clk_core (buf_8) <- clkbuf_leaf_3 <- clkbuf_2_0__f <- clkbuf_1_0__f <- clkbuf_0 (buf_16)

Chain positions (held stands just ahead of read_enable)::

    scan: u_fifo0.held$_DFFE_PP0P_ is flop 597 of 627 on the chain from scan_in[5] to scan_out[5]
    scan: u_fifo1.held$_DFFE_PP0P_ is flop 273 of 627 on the chain from scan_in[4] to scan_out[4]
    scan: u_fifo2.held$_DFFE_PP0P_ is flop 165 of 627 on the chain from scan_in[3] to scan_out[3]
    scan: u_fifo3.held$_DFFE_PP0P_ is flop 203 of 627 on the chain from scan_in[0] to scan_out[0]

Timing in the stage
===================

On the flow's extraction in the stage, func mode: setup +0.421 ns at the slow
corner (release 1.2's flow figure +0.423 ns), hold +0.140 ns at the fast
corner. The sign-off command's figures are in the sign-off run's record.

Own checks on the ECO layout
============================

``make rod-checks`` at commit cc9953b, on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - padding, reserved tracks, clock trunks
     - 0 violations; 0 shapes on or beside the 722 reserved tracks; 0 trunk
       wires off Metal4 and Metal5 (236 trunk nets)
   * - floorplan (against the grade's floorplan)
     - 0 faults; utilization 38.43%, channels 358.2 and 392.2 um
   * - pins against release 1.2's abstract
     - PASS, 0 differences, 337 pins
   * - SRAM read port pins
     - 8 macros, 336 read port pins, 0 faults
   * - crossing bounds
     - func 142 and shift 121 bounded endpoints, 0 faults
   * - skew and insertion, slow corner, extracted
     - clk_core 0.314 ns, 0.961 to 1.276 ns; clk_link 0.061 ns; clk_cfg
       0.020 ns
   * - scan shift through every chain of the ECO netlist
     - SCAN TRACE PASS (4,428 of 4,428 flops on chains), SCAN SHIFT PASS:
       chains 0, 3, 4, 5 627 flops, 1 and 2 626, 6 533, 7 135
   * - four-state check on the patched RTL
     - XCHECK PASS
   * - FIFO unit test
     - FIFO TEST PASS, 11,454 reads for 11,346 takes
   * - ECO netlist against the patched RTL
     - EQUIVALENT
