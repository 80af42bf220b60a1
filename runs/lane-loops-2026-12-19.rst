===================================
Lane loops placed at 96 and 160 bits
===================================

The lane loop (window register, leading-ones detection, size, one-hot shift
select, window register) decides the clock, and the review asked for its placed
timing at both ends of the window range (DR-3) and for the header loop's own
shift set to be timed on its own (DR-5). The design was synthesized and placed
twice at commit 7b7344c, at the default 160 bits and at 96 bits (make synth
WINDOW_BITS=96, then the flow into a folder of its own; the outline follows
the smaller cell area). flow/report_loops.tcl reports, for each window, the
worst path that starts and ends on that window's registers, with the slow
corner, 5% OCV, 0.26 ns uncertainty, scan flip-flops, ideal clocks and wires
estimated on Metal3.

.. list-table::
   :header-rows: 1

   * - Loop
     - 160 bits: arrival / slack (ns)
     - 96 bits: arrival / slack (ns)
   * - header, u_window0
     - 6.455 / +1.621
     - 6.722 / +1.336
   * - component, u_window1
     - 6.602 / +1.462
     - 6.857 / +1.214
   * - component, u_window2
     - arrival not read / +1.767
     - arrival not read / +1.360
   * - component, u_window3
     - arrival not read / +1.633
     - arrival not read / +1.221

The worst loop paths run from the fill register through the merge select into
the fill or window registers, as the plan expects. The 96-bit placement is
slightly worse than the 160-bit one because its smaller outline (the floorplan
follows the measured area) packs the windows closer to the macros; the loop
itself has the same depth. The worst path of the whole 96-bit design at this
stage had +0.40 ns (the sequencer's advance into the windows), against +0.93
ns at 160 bits.

Wire estimates move these figures by more than the window size does: the same
160-bit database read with the LEF's default Metal2 and Metal3 wires gave
+0.06 to +1.04 ns on the four loops. Routed figures follow with the clock tree.
