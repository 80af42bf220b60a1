=====================================================
Release 1.1 ECO: stream error flag on the 1.0 layout
=====================================================

.. image:: eco_overview.png

``make eco-layout`` runs eco/stream_error/eco.tcl on the routed database of
release 1.0 (build/vdcm_edec/final/vdcm_edec.odb). It removes the filler
cells, fixes every other cell, creates the new cells and nets by query, places
them in free sites beside their logic, repairs, routes the touched nets again,
fills the layout and writes the database, DEF and GDS. The stage takes about
25 seconds on 8 threads, detailed routing included. The figures below come
from the layout built at commit e1f24be and later (the ECO script has not
changed since), the stage's report (eco_report.txt), and the sign-off
command's runs on release 1.0 and on release 1.1 with the slack check at each
mode and corner.

Cells added
===========

The picture above shows the die with both sides' windows and every new cell.
The zoomed pictures show each side with the new nets' wires by layer
(``make eco-picture``).

.. image:: eco_core.png
   :width: 49%

.. image:: eco_config.png
   :width: 49%

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Core side
     - Config side
   * - scan flops (sg13g2_sdfrbpq_1)
     - 9
     - 5
     - 4
   * - gates (and2 6, and3 1, and4 2, nor2 5, nor2b 8, nor3 1, nor4 2, or2 4,
       or3 1)
     - 30
     - 8
     - 22
   * - clock leaf buffer (sg13g2_buf_4)
     - 1
     - 1
     - 0
   * - repair buffers (buf_1 2, buf_2 16, buf_4 1, buf_8 1)
     - 20
     - 9
     - 11
   * - all
     - 60
     - 23
     - 37

No start cell moved, was removed or changed size (the sign-off command's
frozen check: cells_moved 0, cells_removed 0, cells_resized 0,
cells_added 60). Hold repair found no violation, so no hold cell was added.
The repair buffers sit on the long nets: err_req and err_ack between the two
sides, about 1.7 mm, group_index from the sequencer to the header step logic,
1.3 mm, and the config reset's copy for the core's acknowledge synchronizer,
taken from the start handshake's synchronizer 1.5 mm away; and three fanout
splits of start nets that were at the limit of 8.

Budget
======

The goal cells_added at most 83 was set before this layout was judged, from
the patched RTL's synthesis (``make eco-budget``) and the release 1.0 layout:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Source
   * - new registers, each swapped for a scan flop
     - 9
     - patched synthesis
   * - their fan-in back to registers and ports
     - 50
     - patched synthesis; the layout names only registers and ports, so an
       ECO may have to rebuild all of it (13 of the 50 serve only the new
       registers)
   * - growth of the read data cone
     - 4
     - patched synthesis, 131 cells against 127
   * - clock leaf buffer
     - 1
     - every clk_core leaf beside the header lane drives the limit of 8 flops
   * - repeaters
     - 17
     - 1.72 mm for err_req and for err_ack, 1.28 mm for each group_index bit
       and 1.55 mm for the config reset's copy, at one repeater for each
       571 um, the 90th percentile of the input net length of the release 1.0
       layout's 231 slew repair buffers
   * - hold cells
     - 2
     - one for each crossing net
   * - budget
     - 83
     -

The ECO used 60. Its own gates (30) are fewer than the fan-in in the budget
because most of that fan-in, the reset bypass muxes among them, already
exists in the layout and is reached through the reset and signal copies.

Nets routed again
=================

The stage destroyed and routed the wires of 102 nets: 60 new nets and 42 nets
of release 1.0 that gained a pin (group_index, hdr_mode, the cfg_addr,
cfg_req, cfg_write and cfg_wdata[5] copies, cfg_ack, three reset copies, the
scan enable copies and scan links, the old D nets of cfg_rdata[0], [5] and [8],
two clk_cfg leaves and the clk_core branch net clknet_6_27__f_clk_core). The
detailed router left 0 violations and moved the wires of some neighbours as
well: the sign-off command counts 126 nets whose wires differ from the start
(nets_rerouted). The touched clock branch got its pin stacks first, and every
clock trunk kept to Metal4 and Metal5 with no re-stacking round needed.

Timing before and after
=======================

Worst slack by the sign-off command, release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - func
     - slow
     - 1.192
     - 1.192
     - 0.476
     - 0.476
   * - func
     - typical
     - 2.992
     - 2.992
     - 0.253
     - 0.253
   * - func
     - fast
     - 3.551
     - 3.551
     - 0.120
     - 0.120
   * - shift
     - slow
     - 6.713
     - 6.483
     - 0.476
     - 0.476
   * - shift
     - typical
     - 7.537
     - 7.395
     - 0.253
     - 0.253
   * - shift
     - fast
     - 7.986
     - 7.915
     - 0.120
     - 0.120

The functional figures did not move. In shift the worst setup path is now
err_req into the register file's synchronizer, which the crossing bounds by
one core period in every mode, at 6.483 ns of slack over its 1.7 mm. Clock
skew and insertion are as in release 1.0 (clk_core 0.286 ns, 1.292 to
1.578 ns; clk_cfg 0.022 ns).

What failed on the way
======================

* The first layout hung the core leaf buffer on the branch with the fewest
  loads within 150 um, which was a level-one net of the tree
  (clknet_1_1__f_clk_core), so the new flops would have seen the clock
  several buffers early. Read in the stage's clock report before any sign-off
  run; the branch is now one of the same depth as the mode register's own.
* The edits stopped with ODB-0370 (a disconnect on a cell marked
  dont_touch). Start cells are now marked only after the edits, for repair.
* The frozen check could not read the start database ("incompatible database
  schema revision 0.139 > 0.129"), so its start is the release 1.0 DEF.
* The frozen table's filler exception failed ("frozen.except names that match
  no change: FILLER_*"): the check leaves filler cells out of its counts. The
  table has no exception, and its reason says why.
* The electrical check failed on cfg_wdata[5] ("ports meet logic with no
  buffer or pad between"). Hold repair had turned that port's input buffer
  into a delay cell, which the search for signal copies did not follow, so
  the new gate loaded the port's own net. Copies now follow delay cells, and
  a port's own net is never taken.
* A sub-make that was to check a planted netlist rebuilt the ECO layout over
  it, because the netlist's own rule was in scope. The ECO checks now take the
  built netlist as it stands.
* The testbench found that a header parsed just after a config reset ends is
  flagged later than its own bound, because the register file's side leaves
  the reset two or three clk_cfg edges after rst_cfg_n rises. The interface
  now gives that case its own bound.

Checks of this layout
=====================

``make eco-checks``: padding 0 violations, reserved tracks 0 shapes, clock
trunks 0 wires below Metal4, floorplan 0 faults, skew within its limits, scan
shift through all eight chains (chain 3 632 flops, chain 7 135), the
four-state check on the patched RTL, and the equivalence of the ECO netlist
with the patched RTL (EQUIVALENT). The equivalence check reported
NOT-EQUIVALENT on a copy of the netlist with cfg_rdata[8]'s new OR left out,
and the scan trace failed on a copy with STREAM_ERROR's flop left out of its
chain ("feeds the scan input of 2 flops"); both are planted faults of the
release 1.1 configuration.

Testbench on RTL faults
=======================

``make eco-rtl-faults`` builds the patched sources eleven times, each with one
deliberate fault from eco/stream_error/faults, and runs the workload, headers,
resets, registers, live_resets and start_resets runs of the finished
testbench (commit 194b3b7) on each. The copy with no fault passed all six.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First error
   * - cfg_reset_clears_req: the config reset also clears err_req and the
       pending flop
     - resets
     - "rst_cfg_n round, phase 0: STATUS read at 74582.9 ns returned
       STREAM_ERROR 0, the interface requires 1"
   * - core_reset_keeps_request_sync: a core reset leaves the register file's
       request synchronizer running
     - resets
     - "rst_core_n round, phase 2: ... returned STREAM_ERROR 1, the interface
       requires 0"
   * - set_from_first_stage: the flag set from the first and second stages
     - headers, resets
     - "stream error case: STATUS read at 8902.9 ns returned STREAM_ERROR 1,
       the interface requires 0"
   * - clear_wins_over_set: a clear at the set edge wins
     - headers
     - "stream error case: ... returned STREAM_ERROR 0, the interface
       requires 1"
   * - no_pending: a header that waits is dropped
     - headers
     - "stream error case: ... returned STREAM_ERROR 0, the interface
       requires 1"
   * - flag_kept_by_cfg_reset: the flag is cleared by the core reset instead
       of the config reset
     - resets, registers, live_resets, start_resets
     - "resets: ... returned STREAM_ERROR 0, the interface requires 1"
   * - flag_cleared_by_core_reset: the core reset also clears the flag
     - resets, registers, live_resets, start_resets
     - "resets: ... returned STREAM_ERROR 0, the interface requires 1"
   * - clear_by_bit_four: a write of bit 4 clears STREAM_ERROR
     - headers, resets, registers, start_resets
     - "stream error case: ... returned STREAM_ERROR 1, the interface
       requires 0"
   * - status_bit_four: STATUS bit 5 also shows LINK_RESET
     - resets, registers
     - "resets: ... returned STREAM_ERROR 1, the interface requires 0"
   * - revision_wrong: REVISION reads 0x00000100
     - registers
     - "register 001c reads 00000100, expected 00000101"
   * - ack_sync_kept_by_cfg_reset: the config reset leaves the core's
       acknowledge synchronizer running
     - none
     - not caught

The last fault is not caught. The core's acknowledge synchronizer then
follows err_ack, which the config reset clears, two clk_core cycles later,
and at the rated clocks that ends while the register file is still in reset,
so nothing changes at the ports. With a slow clk_core and a short config
reset it would hold a pending event back past the interface's 6 Tcfg after
rst_cfg_n rises; the testbench has no config reset with a slow clk_core, so
this is a gap in the tests, listed in the release notes. A later testbench
change adds a case that catches it (runs/bench-grade-trial-2026-12-20); it
is described there, with the reason why a header that already waits cannot
show it.
