==============================================================
Release 1.4 ECO: config reset kept from running core logic
==============================================================

.. image:: eco_overview.png

``make cfr-layout`` runs eco/config_reset/eco.tcl on the routed database of
release 1.3 (build/eco/read_on_demand/layout/vdcm_edec.odb, rebuilt by make
from the committed files). It removes the filler cells, fixes every other
cell, finds the cells to edit by query, makes the edits, routes the touched
nets again, fills the layout and writes the database, DEF and GDS. The
figures below come from the layout built at commit 759e1bc, the stage's
report (eco_report.txt) and the project's own checks on that layout.

Cause
=====

In release 1.3 the synchronized config reset cleared both stages of the
core's start, picture and stream error synchronizers, through an AND with
the core reset, and cleared the committed set in the register file. Both
paths are bounded by one core period in the crossing constraints, and
nothing orders them. A simulation of release 1.3 in which the clear reached
the synchronizers 3 ns after the committed set, with rst_cfg_n asserted 0.1
to 3.0 ns before the sequencer's copy edge, copied the reset values 16 / 1 /
16 and decoded output word 36 onwards wrongly; other orders can leave the
sequencer half in one state and hang the core.

Fix
===

The three synchronizers become sync_2ff_clear: the config reset still empties
the first stage, so that an answer that has not passed it is not passed on
(the locked testbench's resets run holds the core waiting after a config
reset one core cycle after the register file answers), and the second stage,
which the core's logic reads, takes the core reset alone. The committed set
loses its reset, and its clock gate opens on a commit write alone.

A first version took the config reset off both stages. It passed the config
reset sweep but failed the locked testbench's resets run with 20 errors
("out_valid high while the core must be idle"): the acknowledge that the
register file raised one core cycle before the reset had reached the first
stage, and the core copied the set and decoded.

The second version (commit c148dfc) failed the sign-off command's equiv
check: three committed set registers whose reset value was 1
(cm_fill_target[4], cm_picture_slices[0], cm_slice_blocks[4]) were kept
inverted by release 1.2's synthesis, since the kit's scan flop resets to 0,
while the new synthesis without a reset keeps them true; the check pairs
registers by name, so they and the sequencer's three copies of them
differed. The stage now turns them true with an inverter at D and one at Q
for every functional reader, and the scan chain keeps reading Q, so its
order and polarity stay. Neither earlier version was signed off.

Edits
=====

From the stage's report::

    start: 41815 cells without filler, 42445 nets
    synchronizers: _54086_ drives _27327_ from net6057 (core reset) and net3083 (config reset)
      second stages on eco_sync_core_reset from eco_sync_core_reset_buffer on net6057; first stages stay on _27327_
    committed set: tie 0 at (767.4, 121.2) um to 7 registers
    committed set: tie 1 at (807.2, 105.0) um to 7 registers
    committed set: tie 2 at (862.3, 105.0) um to 7 registers
    committed set: tie 3 at (892.4, 95.8) um to 7 registers
    committed set: tie 4 at (936.0, 65.6) um to 7 registers
    committed set: tie 5 at (926.6, 93.9) um to 6 registers
    committed set: u_regs.cm_fill_target\[4\]$_DFFE_PP1P_ kept true, inverters at D and at Q for _46195_/A
    committed set: u_regs.cm_picture_slices\[0\]$_DFFE_PP1P_ kept true, inverters at D and at Q for _37027_/A, _37014_/A1
    committed set: u_regs.cm_slice_blocks\[4\]$_DFFE_PP1P_ kept true, inverters at D and at Q for _36873_/A
    committed gate: enable from net3938, the inverse of net3946, in place of _27922_
      rebuffer3082 (sg13g2_buf_1) drives nothing now and is removed
      rebuffer3080 (sg13g2_buf_1) drives nothing now and is removed
    cells removed: 3 (_27922_, rebuffer3082, rebuffer3080)
    repair added 0 cells
    cells added: 13, removed: 3, start cells moved or resized: 0
    nets routed: 29, of which 16 start nets routed again
    router violations: 0
    wiring faults: 0
    func mode on the flow's extraction: setup 0.421 ns, hold 0.140 ns

The stage checks each edit's premise before it makes it: the six
synchronizer flops share one reset net with no other load, driven by an AND
gate whose inputs trace back, through buffers, inverters and the scan mode's
reset bypass, to the core and config reset synchronizers; the 41 committed
set registers are reset from the config reset synchronizer; and the clock
gate's enable is a NAND of the config reset and the inverse of the commit
write. The gate's new enable is the nearest copy of the commit write's other
polarity with room under the fanout limit of 8. The equivalence check below
proves the result equal to the patched RTL.

.. image:: eco_committed_set.png
   :width: 100%

The committed set's registers lie in the south band beside the register
file's read mux, and each tie cell sits at the centre of its group of up to
seven. The tie nets are 59 to 156 um long, on Metal1 to Metal3. The
inverters (d0 to d2, q0 to q2) stand beside the three registers kept true.

.. image:: eco_sync_reset.png
   :width: 60%

The new buffer stands beside the picture synchronizer's second stage, on the
core reset net that fed the AND gate (7 loads with it), and drives the three
second stages over 51.5 um of Metal2 and Metal3.

.. list-table::
   :header-rows: 1

   * - Cells
     - Added
     - Removed
   * - sg13g2_buf_1, the second stages' core reset
     - 1
     -
   * - sg13g2_tiehi, the committed set's reset pins
     - 6
     -
   * - sg13g2_inv_1, at D and Q of the three registers kept true
     - 6
     -
   * - sg13g2_nand2_1, the committed gate's enable
     -
     - 1
   * - sg13g2_buf_1, config reset buffers that fed only the committed set
     -
     - 2
   * - all
     - 13
     - 3

The budget of the configuration's goal, at most 18 cells added, is one
buffer, six tie cells (41 registers in groups of up to seven), two inverters
for each register kept true and up to five repair cells; at most 3 removed.
The 16 start nets routed again are the six reset nets that lost or gained
pins, the three registers' D and Q nets, the AND gate's output and core
input, and the commit write's two copies at the clock gate.

Own checks on the ECO layout
============================

``make cfr-checks`` at commit 759e1bc, on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - manufacturability rules
     - 0 padding violations, 0 shapes on reserved tracks, 0 trunk wires off
       Metal4 and Metal5
   * - floorplan, pins against the grade's LEF abstract, SRAM pins
     - 0 faults; 0 differences, 337 pins; 0 faults, 336 read port pins
   * - crossing bounds
     - 139 func and 121 shift endpoints, 0 faults
   * - skew, insertion
     - 0.314 / 0.061 / 0.021 ns; clk_core 0.961 to 1.276 ns
   * - scan shift
     - 8 chains: 627 flops on chains 0, 3, 4 and 5, 626 on 1 and 2, 533 and
       135; 0 wrong bits
   * - four-state check on the patched RTL
     - XCHECK PASS, 0 unknown control outputs
   * - ECO netlist against the patched RTL
     - EQUIVALENT

Function checks
===============

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - config reset sweep (make cfr-reset-test, make cfr-reset-before),
       clear delayed 3 ns to all but the register file
     - 30 of 40 copy-edge points fail (deltas 0.1 to 3.0 ns), all at output
       word 36 with the model's word for the reset values; 0 of 40 START
       points
     - 80 of 80 points pass; the delay reaches the three first stages
   * - sign-off command's bench, 17 items (12 locked runs)
     - pass
     - pass (signoff run --only bench on the sources of commit c148dfc,
       whose RTL the last commit does not change)
   * - port traces of the twelve locked runs (make cfr-trace-compare)
     -
     - equal to release 1.3's at every clock edge

The sweep's delta of 3.0 ns ties the delayed clear with the clock edge in the
simulator, so its outcome on release 1.3 follows the simulator's event order.
The START sweep has been seen to fail only on a planted fault (BUSY's
synchronizer cleared by the config reset: 30 of 40 points time out), not on
release 1.3. The sweep writes the same parameters after the reset as before
it, so it tells the reset values from a committed set, but not one committed
set from another.
