==========================================
Layout of the RTL fixes at 12a8f60
==========================================

.. image:: signoff-2026-12-20e/layout.png

The routed layout of c2c6cfa, the last run below. The RTL change at 12a8f60 (start, commit and link-opening rules, fill target
limit 64) gave 32,165 cells after synthesis against 31,366, and the unchanged
flow laid it out with setup and hold met but 21 clock trunk wires below Metal4
on 8 trunk nets, and with an outline grown to 2279.52 x 1519.56 um, since the
floorplan sized the die from the new cell area.

Five of the eight nets ended on a sg13g2_buf_1. Its A and X pins reach the
Metal2 and Metal3 track grid 0.96 um apart, the same trouble that had already
kept sg13g2_buf_2 out of the tree. Six further rounds of new stacks on a
scratch copy of the routed database did not clear them: the count went 8, 6,
7, 5, 2, 7, 5, as each round pushed a neighbouring net off its stack. With
sg13g2_buf_1 out of the tree the second route left 0. The floorplan now sizes
the outline from the cell area measured at RTL freeze, which brings back the
frozen outline. On it two clk_cfg trunk nets between sg13g2_buf_4 and
sg13g2_buf_8 cells kept one short wire each after the second route, and one
more round cleared them, so the routing stage now runs up to four rounds.
Hold at the fast corner fell to 0.021 ns on the new tree, on an SRAM data
input, and the hold margin on global routes went from 0.15 to 0.2 ns.

Flow figures after detailed routing, from the routing stage's report:

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Trunk nets below Metal4 (first route, last round)
     - Trunk wires (check)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - flow of 8860cb9 on the new netlist
     - 2279.52 x 1519.56
     - 4, 8
     - 21
     - +1.266
     - +0.155 slow, +0.059 fast
   * - sg13g2_buf_1 out of the tree
     - 2279.52 x 1519.56
     - 2, 0
     - 0
     - +1.131
     - +0.021
   * - hold margin 0.2 ns
     - 2279.52 x 1519.56
     - 2, 0
     - 0
     - +1.147
     - +0.102
   * - outline from the frozen cell area
     - 2273.28 x 1515.78
     - 4, 2
     - 2
     - +1.093
     - +0.085
   * - up to four rounds (3078b6e)
     - 2273.28 x 1515.78
     - 4, 2, 0
     - 0
     - +1.093
     - +0.085

The last RTL change (f790620) gave another netlist. On it the four rounds
left one net, _00598_, from the clock gate of link FIFO entry 2 to the root
buffer of its tree. The two cells abut, their pins stand 1.4 um apart, and in
every round the router joined them on Metal1 or Metal2 and dropped both
stacks, also when the stacks were written as fixed wiring. A stack at each pin
with a drawn Metal4 path between the two landings was kept by the router with
0 violations, once no Metal4 blockage stood beside those stacks (with the
blockages the path broke Metal4 spacing twice and the router took it apart).
The routing stage now draws such a route for a two-pin net that the rounds
leave below Metal4 (c2c6cfa).

.. list-table::
   :header-rows: 1

   * - Run on the f790620 netlist
     - Trunk nets below Metal4 (first route, rounds, drawn)
     - Trunk wires (check)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - up to four rounds (3078b6e)
     - 4, 1, 1, 1, 1
     - 3
     - +1.252
     - +0.075
   * - drawn route with blockages beside the stacks
     - 4, 1, 1, 1, 1, 1
     - 1
     - +1.252
     - +0.075
   * - drawn route without them (c2c6cfa)
     - 4, 1, 1, 1, 1, 0
     - 0
     - +1.252
     - +0.075

Routed checks on the layout of 3078b6e: padding 0 violations (13,878 padded
cells), reserved tracks 0, floorplan and scan targets 0 faults (starting
utilization 52.29%), skew 0.304 ns on clk_core (insertion 1.045 to 1.349 ns),
0.049 ns on clk_link and 0.035 ns on clk_cfg, 0 router violations, 0 wiring
faults. The whole sign-off run on this layout is recorded in
`signoff-2026-12-20d <signoff-2026-12-20d/record.rst>`_, and the one on the
layout of c2c6cfa in `signoff-2026-12-20e <signoff-2026-12-20e/record.rst>`_.
