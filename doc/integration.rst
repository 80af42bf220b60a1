=================
Integration notes
=================

vdcm_edec is delivered as a hard block for the panel timing controller's top
level. This document gives what the top level needs to place, connect, time
and verify it. The ports and registers are specified in the vdcm_edec
interface, and the function in the vdcm_edec specification.

Hand-off views
==============

``make views`` writes every view of release 1.0 into build/vdcm_edec/views from
the final layout, and ``make eco-views`` every view of release 1.1 into
build/eco/stream_error/views from the ECO's layout. ``make signoff`` builds both
with the rest. The files and their use are the same for both releases.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS and DEF
     - vdcm_edec.gds, vdcm_edec.def
     - layout, merged with the kit's cells and SRAMs
   * - netlist
     - vdcm_edec.v
     - final Verilog netlist with scan, for gate simulation and equivalence
   * - LEF abstract
     - vdcm_edec.lef
     - signal pins on Metal2 and Metal3 as drawn, supply pins on TopMetal1,
       obstructions by layer and the outline as OVERLAP shapes (Routing over
       the block)
   * - timing models
     - vdcm_edec_slow.lib, vdcm_edec_typ.lib, vdcm_edec_fast.lib
     - Liberty at the slow, typical and fast corners, each written in a session
       of its own from that corner's func constraints without the ports'
       driving cells
   * - parasitics
     - vdcm_edec_slow.spef, vdcm_edec_typ.spef, vdcm_edec_fast.spef
     - the parasitics that the sign-off run times at each corner, extracted
       with the kit's rules, with the capacitance scaled by 1.12 at the slow
       corner and by 0.88 at the fast corner and the resistance nominal
   * - constraints
     - vdcm_edec_func_slow.sdc, vdcm_edec_func_typ.sdc,
       vdcm_edec_func_fast.sdc, vdcm_edec_shift_slow.sdc,
       vdcm_edec_shift_typ.sdc, vdcm_edec_shift_fast.sdc
     - func and shift modes at each corner, crossings included, for any timing
       session with the netlist and the corner's SPEF. Port delays count from
       the register clock pin nearest the mean clock arrival of its clock
       (-reference_pin), and that register differs between corners.
   * - read-back
     - vdcm_edec_readback.txt
     - worst setup and hold slack in each mode and corner, from a session that
       reads only the kit's Liberty, the netlist, the SPEF and the constraints.
       The sign-off run times the cells with the flow platform's copy of the
       kit's Liberty, an older revision, and gives up to 0.064 ns more slack.
   * - port timing
     - vdcm_edec_port_timing.txt
     - worst slack at the link, output, register and scan ports against their
       budgets, and the earliest and latest clock arrival at the port
       registers and the SRAMs, with the 5% derates of the constraints
   * - pin order
     - vdcm_edec_pin_order.cfg
     - pins by edge, in order, with their positions
   * - manufacturability report
     - vdcm_edec_rules.txt
     - the counts of clock trunk wires below Metal4, padding violations and
       shapes on reserved Metal5 tracks

The timing models leave out path exceptions with -through or -to, so they can
be tighter than the block's own timing.

Placement at the top level
==========================

The block is a rectangle of 3:2 with a keep-out at its northeast corner, a
fifth of the width by a quarter of the height. The chip's trim fuse bank for
gamma and panel timing sits in that corner. The keep-out holds no cell, wire or
grid shape of the block on any layer, and the top level may use it freely.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 2,273.28 x 1,515.78 um
   * - keep-out
     - (1,818.24, 1,134.00) to (2,273.28, 1,515.78) um from the block's origin
   * - outline in the LEF abstract
     - SIZE of the whole rectangle, and OBS shapes on the kit's OVERLAP layer
       that cover the rectangle less the keep-out

OpenROAD's detailed placement reads the OVERLAP shapes and leaves the chip's
cells in the keep-out. A legalizer that ignores them takes the whole rectangle
as the block's and moves such cells out of it, so with one the cells in the
keep-out are placed as fixed before legalizing.

The link input pins lie on the west edge, so the block goes beside the eDP
receiver with the receiver to its west. The output pins lie on the east edge
below the keep-out and face the reconstruction block. The register port,
clocks, resets and scan pins lie on the south edge. The pin order file gives
each pin's layer and position.

Routing over the block
======================

Signals of the block use Metal1 to Metal5. Metal5 and TopMetal1 carry the
block's power grid. The LEF abstract gives the chip the following.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block, outside the keep-out
   * - Metal1 to Metal4
     - obstructed, with a minimum space left around each signal pin on Metal2
       and Metal3 so that the chip can reach it from the edge
   * - Metal5
     - obstructed except the reserved tracks: every fifth Metal5 track from
       y = 0.42 um, at a pitch of 2.10 um, 722 tracks, each free across the
       whole block for a chip wire of minimum width (0.20 um); the
       obstructions between them are declared at minimum width and leave
       0.31 um clear on each side of a track's centre
   * - TopMetal1
     - only the supply pins; the chip may route between the straps
   * - TopMetal2
     - free; it belongs to the chip
   * - every layer in the keep-out
     - free

checks/abstract.py holds the abstract to the final layout in ``make views``:
nothing in the keep-out on any layer, every reserved Metal5 track free across
the block, every pin as drawn and on its edge, no shape on TopMetal2, and every
shape of the layout covered by the abstract.

The block is delivered without metal fill, and the sign-off run's DRC deck
does not include the density rules. The chip's fill over the block keeps the
kit's fill spacing to the block's shapes, leaves the reserved Metal5 tracks
free until the chip's own routing is done, and is checked for density with the
whole chip.

Power
=====

The block's supply pins VDD and VSS are TopMetal1 straps running north and
south. The chip's TopMetal2 grid connects to them by TopVia2 where it crosses
them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - TopMetal1 straps
     - 6.0 um wide, each net at a pitch of 80 um; VSS centred at
       x = 30.08 um, VDD at x = 70.08 um, then every 80 um
   * - extra strap
     - VSS at x = 880.68 um, between the macro columns, in four pieces
   * - straps east of the keep-out's west edge
     - end at y = 1,132.36 um, below the keep-out
   * - Metal5
     - straps over each SRAM, between the reserved tracks

The static IR-drop limit of 3% per rail is shared between the block and the
chip, since their drops add. The whole sign-off run on the release 1.0
layout measured the block's own drop, from the chip's feed points to the worst
cell, at 0.31% of VDD (3.74 mV) and 0.33% of VSS (3.97 mV), with the power of
the testbench's workload run (35.3 mW). The feed points are where an assumed
chip TopMetal2 grid of east-west straps at a pitch of 100 um, from y = 50 um,
crosses each of the block's TopMetal1 straps (flow/power_sources.py), and each
is held at the ideal supply. For this figure to hold, the chip's grid must cross every
TopMetal1 strap at least as often, with vias at each crossing, and keep its
own drop at those points within the rest of the budget, 2.69% on VDD and
2.67% on VSS.

Timing at the boundary
======================

The port budgets of the vdcm_edec specification count from the mean clock
arrival at the block's port registers, so the chip's tree balances the
receiver's and the reconstruction block's registers against these arrivals.
The figures below are from ``make views`` on the release 1.0 layout
(vdcm_edec_port_timing.txt), with the kit's Liberty, the SPEF of each corner
and the 5% derates of the constraints.

.. list-table:: Clock arrival at the block's sinks (ns)
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - Slow, least
     - Slow, most
     - Fast, least
     - Fast, most
   * - clk_link
     - registers of the link input and link_ready
     - 521
     - 0.862
     - 1.053
     - 0.374
     - 0.457
   * - clk_core
     - registers of the output port
     - 170
     - 1.390
     - 1.663
     - 0.619
     - 0.748
   * - clk_core
     - SRAM clock pins
     - 16
     - 1.260
     - 1.456
     - 0.549
     - 0.667
   * - clk_cfg
     - registers of the register port
     - 118
     - 0.579
     - 0.674
     - 0.242
     - 0.287

.. list-table:: Worst slack at each interface (ns), setup at the slow corner and hold at the fast corner
   :header-rows: 1

   * - Interface
     - Budget in and out, func / shift
     - func setup, in / out
     - func hold, in / out
     - shift setup, in / out
     - shift hold, in / out
   * - link
     - 4.2 / 4.2
     - 3.309 / 5.147
     - 0.186 / 0.220
     - 32.893 / 34.731
     - 0.186 / 0.220
   * - output
     - 3.9 / 3.9
     - 1.899 / 3.210
     - 0.161 / 0.279
     - 33.204 / 34.515
     - 0.161 / 0.279
   * - register port
     - 18.0 / 18.0
     - 17.303 / 20.878
     - 0.185 / 0.232
     - 17.303 / 20.878
     - 0.185 / 0.232
   * - scan
     - 1.0 / 18.0
     - 5.613 / 5.268
     - 0.142 / 0.192
     - 19.918 / 19.573
     - 0.142 / 0.192

The shift mode runs every clock at 40 ns, so the link and output ports there
keep their functional budgets against a longer period. In func nothing reads
the scan ports, and they carry a nominal budget of 1 ns.

Release 1.1
===========

Release 1.1 adds STATUS.STREAM_ERROR and the REVISION register at 0x001C, as
the vdcm_edec interface gives them, by an ECO on the routed layout of release
1.0. Firmware reads REVISION to tell the releases apart: release 1.1 reads
0x00000101, and release 1.0 reads 0 there. Nothing else seen at the ports
changes, and the output words are the same for every stream.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - ports, pins and pin order
     - unchanged (the pin order files differ only in their first line, which
       names the DEF)
   * - outline and keep-out
     - unchanged
   * - LEF abstract
     - unchanged, byte for byte
   * - placement
     - no cell of release 1.0 moved, removed or resized; filler cells were
       removed and placed again
   * - cells added
     - 60: 9 scan flops, 30 gates, one clock leaf buffer and 20 repair
       buffers
   * - wiring
     - 102 nets routed by the ECO, 42 of them nets of release 1.0 that gained
       a pin; the router moved the wires of some neighbours too
   * - clocks
     - skew and insertion as in release 1.0 (clk_core 0.286 ns, 1.292 to
       1.578 ns)
   * - scan
     - chain 3 has 632 flops (5 more) and chain 7 has 135 (4 more); every
       chain keeps its ends
   * - new crossing
     - err_req from clk_core to clk_cfg and err_ack back, each into a two-flop
       synchronizer, inside the block

The new crossing is internal, so the top level's constraints do not change.
The hand-off constraints of release 1.1 bound err_req and err_ack by one core
period, like the other handshake levels. Timing at the boundary moved by at
most 0.06 ns at any port group in the read-back of the views (port timing
file), and the reset behaviour of the new flag is given in the interface.

Clocks and resets
=================

clk_core, clk_link and clk_cfg are asynchronous to each other and each has its
own active-low reset, asserted asynchronously and released inside the block.
The top level can release the resets in any order. From the assertion of
rst_cfg_n until the third clk_cfg edge after its release, clk_core must run,
and not slower than clk_cfg (interface, Ports). A reset of the link or core
domain alone stops decoding. On releases 1.0 to 1.3, assert rst_cfg_n only
while BUSY reads 0 and no START write is waiting, or together with
rst_core_n (interface, Release 1.4). On release 1.4, keep clk_core at or
above about 75 MHz, or assert rst_cfg_n only while no START write is waiting
(interface, Release 1.5). Software then restarts the receiver at a picture
start and writes the start command after it. link_ready stays low from the
reset until the core has taken that command, so no word that the receiver
sent before its restart is taken.

Test
====

Every flip-flop of the block, 4,423 in all (4,432 in release 1.1), is a scan
flip-flop on one of eight chains, scan_in[i] to scan_out[i]. No chain crosses a clock domain, so
none has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 4
     - clk_core
     - 627 each
   * - 5
     - clk_core
     - 624
   * - 6
     - clk_link
     - 533
   * - 7
     - clk_cfg
     - 131

Shift runs with scan_mode and scan_en at 1 and rst_core_n, rst_link_n and
rst_cfg_n held at 1. scan_mode takes every reset straight from its port,
around the reset synchronizers, and scan_en opens every clock gate. Each clock
runs at 40 ns from its own port, and the tester drives scan_in and strobes
scan_out within the register port's budget of 18 ns. The sign-off run times
this as the mode shift. ``make scan-shift`` shifts a pattern through all eight
chains of the final netlist in the simulator.

The following is not covered by the block's deliverables:

* No ATPG pattern set exists, and no stuck-at or transition fault coverage has
  been computed. The capture cycle (scan_en at 0, scan_mode at 1) is not a
  sign-off mode.
* The SRAM arrays are not tested by anything in the block. Their BIST pins are
  tied to 0, and the chip has no access to them. Only functional traffic
  through the link input and the output reaches the arrays.
* The logic at the SRAM pins is tested by scan only up to the registers that
  drive the SRAM inputs and from the registers that take its outputs. The
  paths through the macros themselves are covered only by ATPG with a memory
  model, which has not been run.

Release 1.2, the 150 MHz grade
==============================

``make grade-views`` writes every view of release 1.2 into build/grade150/views
from the grade's final layout, with the same files and uses as above, and
``make signoff`` builds them with the rest. The grade takes release 1.1's
place in the chip with these changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - clk_core
     - 150 MHz (6.666 ns), from the chip's core clock
   * - clk_link
     - 120 MHz (8.333 ns). The receiver's output clock, which drives clk_link
       and the link port, must rise with it; at 96 MHz the link cannot carry
       the whole-picture case at 150 MHz
   * - clk_cfg and scan shift
     - 25 MHz, as release 1.1
   * - outline, keep-out, pins, pin order
     - release 1.1's. The LEF abstract's pins equal release 1.1's in name,
       layer, position and size, supply pins included (checks/pins.py), and
       the pin order file differs only in its first line. The obstructions
       differ, since the macros stand elsewhere inside the block
   * - port budgets
     - release 1.1's: 4.2 ns at the link port, 3.9 ns at the output port,
       18 ns at the register port, taken now against the grade's periods
   * - memories
     - eight RM_IHPSG13_2P_256x32_c2_bm_bist inside the block in place of the
       512x32; the chip sees no difference beyond the power
   * - register map and behaviour
     - release 1.1's, REVISION included (0x00000101)
   * - power
     - given in the release notes at the grade's clocks; the IR-drop feed
       points are release 1.1's, since the supply pins are

Release 1.3, port B reads on demand
===================================

``make rod-views`` writes every view of release 1.3 into
build/eco/read_on_demand/views from the ECO's layout, with the same files and
uses as above, and ``make signoff`` builds them with the rest. Release 1.3
takes release 1.2's place in the chip with these changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - ports, pins, pin order, outline, keep-out
     - release 1.2's; the LEF abstract's pins equal release 1.2's
       (checks/pins.py: 0 differences, 337 pins)
   * - clocks, port budgets, register map, REVISION
     - release 1.2's; REVISION reads 0x00000101
   * - behaviour in functional mode
     - every port sees release 1.2's values in every cycle (the port trace
       compare of the twelve testbench runs)
   * - scan chains
     - chains 0, 3, 4 and 5 have 627 flops, one more than in release 1.2;
       chains 1 and 2 626, the link chain 533, the config chain 135. Scan
       patterns must come from release 1.3's netlist
   * - power at the grade's clocks, workload run, typical corner
     - 45.7 mW, of which the SRAMs 2.2 mW (release 1.2: 64.0 mW and
       20.7 mW); static IR drop 0.45% on VDD and 0.54% on VSS with release
       1.2's feed points
   * - timing views
     - the read-back with the kit's own Liberty is 0.194 ns under the
       sign-off run at the func slow corner, as for release 1.2, and equal to
       it with the Liberty that the sign-off command times with

Release 1.4, config reset kept from running core logic
======================================================

``make cfr-views`` writes every view of release 1.4 into
build/eco/config_reset/views from the ECO's layout, with the same files and
uses as above, and ``make signoff`` builds them with the rest. Release 1.4
takes release 1.3's place in the chip with these changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - ports, pins, pin order, outline, keep-out
     - release 1.3's; the LEF abstract is byte for byte the grade's
       (checks/pins.py: 0 differences, 337 pins)
   * - clocks, port budgets, register map, REVISION
     - release 1.3's; REVISION reads 0x00000101
   * - hand-off constraints
     - release 1.3's, with comments that say what the config reset's bound
       to clk_core ends at (the first stages of the core's handshake
       synchronizers)
   * - behaviour in functional mode
     - every port sees release 1.3's values in every cycle of the twelve
       testbench runs (make cfr-trace-compare); a config reset at the core's
       copy of the committed set or its take of START no longer lets the core
       decode with the reset values or hang (interface, Release 1.4)
   * - scan chains
     - release 1.3's lengths and order
   * - timing views
     - the read-back with the kit's own Liberty gives +0.225 ns of setup at
       the func slow corner, as for release 1.3

Release 1.5, reset crossings mended
===================================

``make rcx-views`` writes every view of release 1.5 into
build/eco/reset_crossing/views from the ECO's layout, with the same files and
uses as above. Its sign-off configuration is signoff/vdcm_edec_150_eco3.toml.
Release 1.5 takes release 1.4's place in the chip with these changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
   * - ports, pins, pin order, outline, keep-out
     - release 1.4's
   * - clocks, port budgets, register map, REVISION
     - release 1.4's; REVISION reads 0x00000101
   * - hand-off constraints
     - release 1.4's
   * - behaviour in functional mode
     - release 1.4's except around a reset: a START write held over a
       config reset is acknowledged, also with a slow clk_core, STREAM_ERROR
       cleared during a handshake stays clear across a core or link reset,
       and a core or link reset clears BUSY at a clk_cfg edge (interface,
       Release 1.5)
   * - scan chains
     - release 1.4's lengths and order
