===============================================
Release 1.2: the 150 MHz grade's layout attempts
===============================================

The grade is laid out by the release flow's stages (flow/) with the grade's
own floorplan script, constraints and settings (grade150/flow/,
grade150/flow.mk, grade150/constraints/). Each attempt below was judged on
the placed database with the flow's own clock tree stage as a trial tree (its
slack after the stage's repair, clocks propagated, slow corner, 5% OCV and
0.26 ns uncertainty) and a scratch global route for overflow and slack, so
that the routing gate of the grade (placed WNS of at least -0.333 ns, 5% of
the period, and no overflow) was read with propagated clocks. All attempts
are on the netlist of the grade's first RTL (256x32 macros, release 1.1's
lanes), 31,279 cells after synthesis at 6.666 ns against an estimate of
34,000.

Floorplan
=========

The outline, keep-out, reserved Metal5 tracks, pins and pin order are
release 1.1's: the die is 2273.28 x 1515.78 um, computed from release 1.0's
frozen cell area and the 512x32 macros' area, and the signal pins are placed
from a table generated from release 1.0's floorplan
(grade150/flow/pins.tsv). The 256x32 macros keep the four rows by substream
and the orientations (rows 0 and 2 R0, rows 1 and 3 MX, every pin edge facing
a channel). The 330 um of height that they free went where the attempts
showed a need:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.1
     - Grade
     - Reason
   * - channel A (rows 0 and 1)
     - 120 um
     - 355 um
     - window 1 and row 0's read data, which runs east to the header window
   * - channel B (rows 2 and 3)
     - 120 um
     - 390 um
     - the demultiplexer and windows 2 and 3 beside their read registers
   * - south band
     - about 380 um
     - 170 um
     - a taller band drew windows 2 and 3 under row 3, and their read data
       overflowed the column gap on the way down
   * - gap between the SRAM columns
     - 30 um
     - about 57 um, without rows
     - below about 50 um it overflowed; without rows the grid adds no repair
       strap there (see Supply pins)
   * - east corridor beside rows 1 and 2
     - full density
     - cells capped at 33%
     - it carries the header window's and lane 1's buses south and
       overflowed at full density

Attempts
========

"After tree" is the setup WNS after the trial tree's repair, "global route"
the setup WNS with global-route parasitics. Every attempt had TNS 0.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - After tree (ns)
     - Global route (ns)
     - Overflow (tracks)
   * - 1
     - release layout: macros at the top, 120 um channels, the spare height
       in the south band
     - +0.443
     - +0.545
     - 272, column gap beside row 3
   * - 2
     - south band 348 um, channels 200 um
     - +0.352
     - +0.386
     - 38
   * - 3
     - and a 40 um column gap
     - +0.258
     - +0.315
     - 22
   * - 4
     - south band 260 um, channel B 300 um
     - +0.564
     - +0.440
     - 2, channel A
   * - 5
     - channel A 240 um
     - +0.384
     - +0.431
     - 11
   * - 6
     - south band 170 um, channel B 390 um
     - +0.492
     - +0.539
     - 6, channel A
   * - 7
     - channel A 300 um
     - +0.258
     - +0.367
     - 9
   * - 7b
     - placement density 0.50 (0.45 gave the same overflow)
     - +0.483
     - +0.534
     - 1
   * - 8
     - west column 100 um
     - +0.396
     - +0.533
     - 3
   * - 9
     - channel A 355 um, no band north of row 0
     - +0.339
     - +0.497
     - 0
   * - 10
     - west column 125 um, column gap 23.4 um
     - +0.409
     - +0.474
     - 3, narrow gap
   * - 11
     - columns placed clear of the TopMetal1 straps, gap at least 50 um
     - +0.277
     - +0.524
     - 6, east corridor
   * - 12
     - and the east corridor capped at 33% density
     - +0.509
     - +0.523
     - 0
   * - 13
     - attempt 12 with a 20 um gap
     - +0.155
     - +0.495
     - 22
   * - 14
     - attempt 12 with a 30% cap
     - +0.320
     - +0.459
     - 0, routed -0.053 ns after hold repair took 0.99 ns on out_ready

Attempt 9 met the gate, but its routed layout had 3 Metal2 spacing
violations and 3 Metal5 supply shapes beside reserved tracks, where TopMetal1
straps crossed the ends of rows beside the macros. Release 1.1's macro edges
stand 16 to 26 um from a strap's centre; the 702.83 um macro cannot have both
edges that far, so the grade's floorplan script searches for column places
with at least 8 um. Attempt 12 is the grade's floorplan.

Faults found on the routed attempt 12
=====================================

Supply pins
-----------

Against release 1.1's abstract the routed layout had 12 differences, all
TopMetal1 supply pins: release 1.1 has a VSS strap at x 877.68 in four
pieces and the grade had a VDD strap at x 812.08 instead, and two straps
ended 0.41 um lower. The grid generator draws an extra strap where the rows
in the gap between the SRAM columns have a rail whose net has no TopMetal1
strap across the gap, one piece per macro row; its pieces follow the macro
height, so moving the columns cannot give release 1.1's pieces. The grade's
gap now has no rows, and a grade step (grade150/flow/supply_pins.tcl) draws
release 1.0's straps and pins from a table (grade150/flow/supply_pins.tsv),
joins each new piece by copies of the nearest strap's vias, and stops on any
strap that the table does not hold. The pin check then passes with every pin,
supply pins included, and the IR-drop feed points equal release 1.0's.

SRAM read data
--------------

checks/sram_pins.py found two read data pins driving a repair buffer: timing
driven placement had buffered ten read data nets and the tree stage's repair
left two. The grade's placement keeps repair off those nets
(KEEP_READ_DATA), and the check reads 0 faults.

Clock trunks
------------

checks/clock_trunks.py read 4, and after the read data change 3, trunk wires
below Metal4. The last three sat at the A and Y pins of a tree inverter,
sg13g2_inv_4, whose pins share the same columns (A 0.48 to 2.00 um, Y 0.78
to 2.54 um), the case for which the release's tree already leaves out
sg13g2_buf_1 and sg13g2_buf_2. Making the re-stacking rounds keep clear of
other clock nets' wires cleared the first layout but moved release 1.0's
route and left one of its trunk nets below Metal4, so it was not kept. The
grade's trees take buffers alone (TREE_CELLS), and the check reads 0.

Lane loop
=========

The lane loop was measured on placed databases with flow/report_loops.tcl,
the method of the release 1.0 record "Lane loops placed at 96 and 160 bits"
(slow corner, 5% OCV, 0.26 ns uncertainty, ideal clocks, wires estimated on
Metal3): the worst arrival from a window's registers back to them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Header loop (ns)
     - Component loops, worst (ns)
     - Cells after synthesis
   * - release 1.1
     - synthesis at 8.695 ns
     - 6.455
     - 6.602
     - 31,658
   * - grade 1
     - the same lanes, synthesis at 6.666 ns
     - 5.430 (16% shorter)
     - 5.256 (20% shorter)
     - 31,279
   * - grade 2
     - restructured window: leading bits merged at the previous edge, fill
       kept as a one-hot remainder and a byte thermometer, merge flags and
       ready registered, per-slice size decode, the hold applied last,
       register copies, group registers loaded whenever the window is ready
     - 5.279
     - 4.909
     - 37,538

Attempt 2 came from fourteen synthesis trials, whose loop figures at
synthesis went from 6.674 to 6.149 ns. It passed the lane unit test at 96,
128 and 160 bits, a comparison against the old window over 300,000 random
cycles at five widths, and all twelve testbench runs with the same figures.
At placement it shortened the loops by a further 3% and 6% for 20% more cells
and 17% more cell area, and it was not taken: attempt 1 meets the 15% target,
and the routed grade has +0.423 ns of setup slack. With attempt 2 the
demultiplexer's queue-room term into the lockstep advance became the limit
at synthesis.
