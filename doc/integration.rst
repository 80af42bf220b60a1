=================
Integration notes
=================

vdcm_edec is delivered as a hard block for the panel timing controller's top
level. This document gives what the top level needs to place, connect, time
and verify it. The ports and registers are specified in the vdcm_edec
interface, and the function in the vdcm_edec specification.

Hand-off views
==============

``make views`` writes every view into build/vdcm_edec/views from the final
layout, and ``make signoff`` builds them with the rest.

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
     - signal pins on Metal2 and Metal3, supply pins on TopMetal1,
       obstructions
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

The link input pins lie on the west edge, so the block goes beside the eDP
receiver with the receiver to its west. The output pins lie on the east edge
below the keep-out and face the reconstruction block. The register port,
clocks, resets and scan pins lie on the south edge.

Routing over the block
======================

Signals of the block use Metal1 to Metal5. Metal5 and TopMetal1 carry the
block's power grid. TopMetal2 belongs to the chip. One Metal5 track in five,
counted from the block's first Metal5 track, is kept empty across the whole
block for the chip's own routing.

Power
=====

The block's supply pins VDD and VSS are TopMetal1 straps running north and
south. The chip's TopMetal2 grid connects to them. The static IR drop limit of
3% per rail is shared between the block and the chip, since their drops add.

Clocks and resets
=================

clk_core, clk_link and clk_cfg are asynchronous to each other and each has its
own active-low reset, asserted asynchronously and released inside the block.
The top level can release the resets in any order. A reset of the link or core
domain alone stops decoding. Software then restarts the receiver at a picture
start and writes the start command after it. link_ready stays low from the
reset until the core has taken that command, so no word that the receiver
sent before its restart is taken.

Test
====

The block has eight scan chains, scan_in[i] to scan_out[i]. Chains 0 to 5 are
in the core domain, chain 6 in the link domain and chain 7 in the config
domain. In shift mode each clock runs at 40 ns from its own port, scan_en is 1
and scan_mode is 1. scan_mode also makes every reset come straight from its
port.
