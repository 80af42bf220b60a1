=================================
Synthesis at three window sizes
=================================

The bit window's size WINDOW_BITS (96 to 160) is the block's sizing parameter,
to be set after the first synthesis so that the block comes nearest 31,000
cells. The RTL at commit 527b3d6 was synthesized at 96, 128 and 160 bits with
the top parameter overridden in the synthesis run only, at the slow corner with
wires estimated from the LEF.

.. list-table::
   :header-rows: 1

   * - WINDOW_BITS
     - All cells
     - Without buffers and ties
     - Flip-flops
     - Cell area (um2)
   * - 96
     - 25,809
     - 24,121
     - 4,161
     - 399,870
   * - 128
     - 28,258
     - 26,838
     - 4,293
     - 426,539
   * - 160
     - 31,358
     - 29,713
     - 4,421
     - 458,466

160 bits comes nearest on both counts and was set as the default (commit
41ae962). The window grows by about 770 cells for every 32 bits in each of the
four lanes, as the review expected (DR-11); the plan's unit estimates put the
lanes lower, since the merge shifter and the fifteen-way shift select of each
window take about 4,600 cells at 128 bits against the 2,800 planned.

Synthesis timed the paths with a 10% late derate, twice the sign-off's, and
met 8.695 ns by 0.03, 0.05 and 0.07 ns by its own estimate. The latest path
at 160 bits ran from the demultiplexer's counts through the queue room and the
group-time advance into a window register. An OpenSTA run on the 128-bit
netlist with ideal clocks and no wires gave +1.345 ns on the SRAM read into the
channel registers, the worst core path.

What was not checked here: placement, clock tree and wires. The counts leave
out the scan flops, port buffers, tie cells and the tree, which placement adds.
