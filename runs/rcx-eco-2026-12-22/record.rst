===========================================================
Release 1.5 ECO: reset crossings of the register file mended
===========================================================

.. image:: eco_overview.png

``make rcx-layout`` runs eco/reset_crossing/eco.tcl on the routed database of
release 1.4 (build/eco/config_reset/layout/vdcm_edec.odb, rebuilt by make
from the committed files, DEF md5 1bf79db8, equal to release 1.4's). It
removes the filler cells, fixes every other cell, finds the cells to edit by
query, checks each edit's premise, makes the edits, routes the touched nets
again, fills the layout and writes the database, DEF and GDS. The figures
below come from the layout built at commit 0f6824f, the stage's report
(eco_report.txt) and the project's own checks on that layout.

Cause
=====

Two faults of release 1.4 at resets.

A config reset that begins after a START request has passed the first stage
of the core's synchronizer lets the sequencer take the command at its next
clk_core edge, while the register file has dropped the request. The
register file samples the waiting write again after the reset and, when
BUSY has not reached it yet, raises a new request. The sequencer answered a
start request only in IDLE, so that request was never acknowledged and the
write waited until a core or link reset. It needs a clk_cfg edge between the
end of the reset and the take, so clk_core below about 75 MHz or a stopped
clk_core.

A core or link reset cleared the register file's stream error request
synchronizer and err_ack asynchronously by two paths that nothing orders,
while STREAM_ERROR, which only the config reset clears, is set on the
synchronized request high and err_ack low. With err_ack cleared first, a
flag that software had cleared during the handshake was set again.

Fix and the versions that failed
================================

The sequencer's start acknowledge now follows the start request one
clk_core edge later in every state; the core still takes a START only in
IDLE. err_ack takes the config reset alone, so at a core or link reset it
falls one clk_cfg edge after the synchronized request and the set term
cannot hold for a handshake already flagged. The BUSY synchronizer becomes
sync_2ff_clear: the core and link resets empty its first stage, and its
second stage has no reset, so BUSY falls for every reader at one clk_cfg
edge.

The first version also emptied only the first stage of the core-up and
stream error request synchronizers. The port trace compare of the locked
testbench's twelve runs against release 1.4 (``make rcx-trace-compare``)
failed its resets run on both:

.. code-block:: text

   resets: TRACE DIFFER at line 6724: core edge at 22788221 ps
     cfg_ack: 0 against 1
   ERROR at   22822.9 ns, core cycle 3424: START acknowledged during a core or link reset

   resets: TRACE DIFFER at line 14287: core edge at 48425657 ps
     cfg_rdata: 00000001 against 00000021
   ERROR at  104649.0 ns, core cycle 12377: rst_core_n round, phase 2: STATUS read at   48422.9 ns
   returned STREAM_ERROR 1, the interface requires 0 (last clear at   47942.9 ns)

A core-up that falls one clk_cfg edge late lets a START write be
acknowledged at an edge after rst_core_n fell, and a request synchronizer
whose second stage survives the reset delivers a header event that the
interface has lost at a core reset. Both clears went back to release 1.4's.
Their readers are safe in every order: core-up is read by cfg_ack and the
start request, and either order acknowledges the write as taken before the
reset or holds it, and withdraws the request by the next edge; the
synchronized request is read by the flag and err_ack, and since err_ack no
longer clears with it, the flag cannot be set again whichever sees the fall
first. With that version the twelve runs give port traces equal to release
1.4's at every clock edge.

Edits
=====

From the stage's report::

    start: 41825 cells without filler, 42455 nets
    start acknowledge: u_sequencer.start_ack$_DFFE_PP0P_/D from u_sync_start_req.sync_q2 in place of _27326_
    register file: _03592_ is the AND of rst_core_n and rst_link_n from _30351_
      u_regs.u_sync_busy.sync_q2 reset tied high by u_regs.eco_busy_tie
    stream error: u_regs.err_ack$_DFF_PN0_ on net9670 (config reset); u_regs.u_sync_err_req.sync_q1$_DFF_PN0_ and u_regs.u_sync_err_req.sync_q2$_DFF_PN0_ stay on _27352_
      _54085_ (sg13g2_o21ai_1) drives nothing now and is removed
      _54084_ (sg13g2_inv_1) drives nothing now and is removed
    cells removed: 2 (_54085_, _54084_)
    repair added 0 cells
    cells added: 1, removed: 2, start cells moved or resized: 0
    nets routed: 7, of which 6 start nets routed again
    router violations: 0
    wiring faults: 0
    func mode on the flow's extraction: setup 0.421 ns, hold 0.140 ns

The stage checks before it edits: the start acknowledge's new D net is the
nearest copy of the start request's second stage with room under the fanout
limit of 8; the BUSY and core-up synchronizers' four flops share one reset
net driven by an AND gate whose inputs trace back to the ports rst_core_n
and rst_link_n; the stream error request synchronizer and err_ack share a
net of three loads driven by an AND of that net and a copy of the config
reset synchronizer's output; err_ack moves to the nearest copy of the config
reset with room. Cells that drive nothing after the edits are removed, back
to the first that still has loads.

.. image:: eco_start_ack.png
   :width: 100%

The acknowledge's D pin takes the second stage's output net, which now runs
203.0 um on Metal2 and Metal3 to its three loads. The OAI gate and the
inverter of the old idle-state logic (red frames) are gone.

.. image:: eco_register_file.png
   :width: 60%

The tie cell stands beside the BUSY second stage (9.6 um of wire). err_ack
joins net9670, a copy of the config reset with five loads and 111.3 um of
wire.

Checks on the layout
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - cells added, removed, moved (against the release 1.4 layout)
     -
     - 1, 2, 0
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - setup, hold on the flow's extraction (func, slow)
     - +0.421, +0.140 ns
     - +0.421, +0.140 ns
   * - trunk wires off Metal4 and Metal5, padding, reserved tracks
     - 0, 0, 0
     - 0, 0, 0
   * - floorplan, pins against release 1.2's abstract, SRAM read pins
     - 0 faults, 0 differences, 0 faults
     - 0 faults, 0 differences (337 pins), 0 faults (336 pins)
   * - crossing bounds (func, shift)
     - 0 faults (139, 121 endpoints)
     - 0 faults (137, 121 endpoints)
   * - skew, clk_core / clk_link / clk_cfg
     - 0.314 / 0.061 / 0.021 ns
     - 0.314 / 0.061 / 0.021 ns
   * - scan shift, eight chains
     - pass
     - pass (627, 626, 626, 627, 627, 627, 533, 135 flops)
   * - four-state check
     - pass
     - pass, 0 unknown control outputs
   * - ECO netlist against the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - view read-back, func slow setup with the kit's Liberty
     - +0.225 ns
     - +0.225 ns

The two fewer bounded endpoints in func are err_ack's reset pin and the BUSY
second stage's, which no port reset reaches now.

Tests
=====

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.4
     - Release 1.5
   * - make rcx-start-test: START to an idle core at clk_core 25.760 ns,
       rst_cfg_n low 3.8 ns after the second synchronizer stage, 10 points
     - START TEST FAIL, 10 of 10 points, no cfg_ack within 2000 ns
     - START TEST PASS, cfg_ack 240.3 to 249.4 ns after the reset end, STATUS
       0x00000008, 72 words equal to the model at each point
   * - make rcx-error-test: copy with the request synchronizer's clear 3 ns
       late, clear at A+1, rst_core_n 1 ns before A+2
     - ERROR TEST FAIL, STATUS 0x00000021 after the reset
     - ERROR TEST PASS, STATUS 0x00000001; the control point without the
       clear reads 0x00000021 on both
   * - make rcx-config-reset-test: release 1.4's config reset sweep
     - 80 of 80 pass
     - 80 of 80 pass
   * - make rcx-trace-compare: port traces of the twelve locked runs
     -
     - TRACE MATCH in all twelve, BENCH PASS on both

Not run here: the sign-off command's checks, which are in the sign-off run
records of release 1.5.
