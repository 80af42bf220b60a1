=========================
vdcm_edec release 1.0
=========================

Release 1.0 of vdcm_edec is commit cd8709a. Its layout is the one that the
flow at 84be285 builds from the RTL of e7e45bf; the commits after 84be285 up
to the release add testbench cases, comments, documents and the record, and leave the
layout as it is. ``make signoff`` in a fresh clone of cd8709a rebuilt the
layout, the hand-off views and every check, and the sign-off command's release
run gave SIGNOFF PASS with nothing pending (runs/release-1.0). The sign-off
command takes no record in a release run, so runs/signoff.csv was renewed
first by a ``--record`` run of its own on the same layout, which cd8709a
commits, and the release run's record check passed against it (19 of 19).

Views
=====

``make views`` writes every view into build/vdcm_edec/views. The integration
notes give each file and its use.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - vdcm_edec.gds, vdcm_edec.def
   * - netlist
     - vdcm_edec.v, final, with scan
   * - LEF abstract
     - vdcm_edec.lef, checked against the layout by checks/abstract.py
   * - timing models
     - vdcm_edec_slow.lib, vdcm_edec_typ.lib, vdcm_edec_fast.lib
   * - parasitics
     - vdcm_edec_slow.spef, vdcm_edec_typ.spef, vdcm_edec_fast.spef, at the
       sign-off run's RC of each corner
   * - constraints
     - vdcm_edec_func_CORNER.sdc and vdcm_edec_shift_CORNER.sdc for the slow,
       typical and fast corners, which read without the sign-off command
   * - read-back and port timing
     - vdcm_edec_readback.txt, vdcm_edec_port_timing.txt
   * - pin order
     - vdcm_edec_pin_order.cfg
   * - manufacturability report
     - vdcm_edec_rules.txt

Figures
=======

All figures are from the release run (runs/release-1.0) unless the Source
column names the project's own check that made them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup slack, func, slow / typical / fast
     - +1.192 / +2.992 / +3.551 ns
     - release run
   * - hold slack, func, slow / typical / fast
     - +0.476 / +0.253 / +0.120 ns
     - release run
   * - setup slack, shift, slow
     - +6.713 ns
     - release run
   * - read-back of the views, worst gap to sign-off
     - 0.064 ns (func, typical, setup), hold at the fast corner 0.102 ns
     - make views, vdcm_edec_readback.txt
   * - clock skew, core / link / config
     - 0.286 / 0.060 / 0.023 ns
     - checks/clock_skew.tcl
   * - insertion delay
     - 1.578 ns at most (core)
     - checks/clock_skew.tcl
   * - static IR drop, VDD / VSS
     - 0.31% / 0.33%
     - release run
   * - power, workload run
     - 35.3 mW
     - release run
   * - clock trunk wires below Metal4, padding violations, shapes on
       reserved Metal5 tracks
     - 0, 0, 0
     - checks/clock_trunks.py, checks/padding.py, checks/reserved_tracks.py
   * - DRC markers, LVS
     - 0, pass
     - release run
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block
     - release run, testbench
   * - cells after synthesis
     - 31,414 (29,584 without buffers and ties)
     - release run
   * - die area
     - 3,445,792 um2 (2,273.28 x 1,515.78 um)
     - release run, goal
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - release run
   * - coverage, lines / branches
     - 99.3% / 98.1%
     - release run
   * - planted faults of the project's checks
     - 8 of 8 caught
     - release run
   * - scan shift, four-state check, lane test, abstract check
     - pass
     - make signoff in the fresh clone

What was not checked
====================

* Metal density. The sign-off run's DRC deck leaves out the density rules, and
  the block is delivered without fill.
* The chip's real power grid. The IR-drop figure rests on an assumed
  TopMetal2 grid at 100 um pitch crossing every TopMetal1 strap.
* The views in a chip-level run. The Liberty, SPEF, SDC and abstract were read
  back alone and checked against the layout, but no top level has timed,
  placed or routed the block yet. The router was not run with a chip wire on a
  reserved Metal5 track.
* Test coverage. No ATPG pattern set and no fault coverage exist, and nothing
  in the block tests the SRAM arrays, whose BIST pins are tied off.

Known weaknesses
================

* Two mutants survive that no Verilator bench can see: a constant bit of an
  index that Verilator wraps to the same bits (ssm_demux.sv, line 222), and a
  register that has no reset but is read only with a reset valid bit
  (ssm_demux.sv, line 60).
* The picture-request mutant is caught only with clk_cfg slower than a
  picture.
* The queue-room test stops the lanes only two group times before they would
  run dry.
* The START acknowledge bounds of the interface hold while clk_core runs at
  least about three times as fast as clk_cfg.
* The sign-off command times the cells with the flow platform's copy of the
  kit's Liberty. With the kit's own, newer revision the read-back gives up to
  0.064 ns less slack (0.102 ns of hold at the fast corner).
* A legalizer that ignores the abstract's OVERLAP shapes moves cells out of
  the keep-out.
* The IR-drop feed points assume the chip's TopMetal2 grid.
