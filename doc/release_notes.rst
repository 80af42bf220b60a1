=========================
vdcm_edec releases
=========================

Release 1.5, reset crossings mended
===================================

Release 1.5 of vdcm_edec is release 1.4 with two faults at resets mended: an
ECO on the routed release 1.4 database. In release 1.4 a config reset that
begins after a START write's request has passed the first stage of the
core's synchronizer can leave the write unacknowledged until a core or link
reset when clk_core runs below about 75 MHz. In releases 1.1 to 1.4 a core
or link reset can set STREAM_ERROR again after software has cleared it,
depending on the order in which the reset reaches the flops of the layout.
Release 1.5's ports, pins, clocks, register map, REVISION value (0x00000101)
and scan chains are release 1.4's. Its sign-off level is vdcm_edec_150_eco3,
whose configuration includes the grade's locked limits.

The sign-off command's whole run with the record on release 1.5's ECO layout
of commit 0f6824f gave SIGNOFF PASS with 30 checks in the func and shift
modes at the slow, typical and fast corners (runs/signoff-150-eco3-2026-12-22),
and the project's own checks on that layout passed, the three
manufacturability checks at 0 (runs/rcx-eco-2026-12-22). The release run
``signoff run signoff/vdcm_edec_150_eco3.toml --release`` at commit db20350,
in a build rebuilt from empty, gave SIGNOFF PASS with 32 checks: the record
check 19 of 19 and all eleven planted faults caught, two of them release
1.5's own (runs/signoff-150-eco3-release-2026-12-22). ``make signoff`` of all
six configurations from a fresh clone was not run for release 1.5.

What changed from release 1.4
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
   * - start acknowledge
     - the sequencer's start acknowledge follows the start request one
       clk_core edge later in every state, so a start request that meets a
       decoding core is acknowledged with no effect; the core still takes a
       START only in IDLE
   * - register file synchronizers
     - the BUSY synchronizer is sync_2ff_clear: a core or link reset empties
       its first stage, and its second stage has no reset. err_ack takes the
       config reset alone, so it follows the stream error request
       synchronizer one clk_cfg edge later at a core or link reset too
   * - constraints
     - release 1.4's
   * - layout
     - an ECO on the routed release 1.4 layout: a tie cell added at the
       BUSY second stage's reset pin, the two gates of the old acknowledge
       logic removed, no cell moved, 7 nets routed
   * - sources
     - eco/reset_crossing/: the RTL and design file patches applied by make
       to a copy of release 1.4's sources, and the ECO's make rules
   * - sign-off
     - signoff/vdcm_edec_150_eco3.toml

Release 1.5 figures
-------------------

From the whole sign-off run with the record on the ECO layout of commit
0f6824f (runs/signoff-150-eco3-2026-12-22), unless the Source column names
the project's own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - START write held over a config reset of 3.8 ns at clk_core 25.760 ns,
       10 points
     - 10 of 10 pass, cfg_ack 240.3 to 249.4 ns after the reset (release 1.4:
       no cfg_ack at any point)
     - make rcx-start-test, make rcx-start-before
   * - STREAM_ERROR cleared during a handshake, core reset 1 ns before the
       next clk_cfg edge, request clear 3 ns late
     - reads 0 after the reset (release 1.4: reads 1)
     - make rcx-error-test, make rcx-error-before
   * - config reset sweep of release 1.4
     - 80 of 80 points pass
     - make rcx-config-reset-test
   * - port traces against release 1.4, twelve runs
     - equal at every clock edge
     - make rcx-trace-compare
   * - setup slack, func, slow / typical / fast
     - +0.419 / +1.211 / +1.661 ns
     - sign-off run
   * - hold slack, func, slow / typical / fast
     - +0.407 / +0.272 / +0.134 ns
     - sign-off run
   * - setup slack, shift, slow
     - +17.73 ns
     - sign-off run
   * - power at the grade's clocks, workload run, typical corner
     - 45.65 mW, of which the SRAMs 2.22 mW
     - sign-off run
   * - static IR drop
     - 0.45% VDD, 0.54% VSS
     - sign-off run
   * - skew, clk_core / clk_link / clk_cfg; insertion, clk_core
     - 0.314 / 0.061 / 0.021 ns; 0.961 to 1.276 ns
     - checks/clock_skew.tcl
   * - cells added, moved, removed
     - 1 of a budget of 6; 0; 2 of 2
     - sign-off run, goals
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block
     - sign-off run, bench
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 99.3% of lines, 98.2% of branches
     - sign-off run
   * - manufacturability checks
     - 0 trunk wires below Metal4, 0 padding violations, 0 shapes on reserved
       Metal5 tracks
     - checks/
   * - ECO netlist against the patched RTL
     - EQUIVALENT
     - make rcx-eqcheck
   * - read-back of the views, func slow setup
     - +0.225 ns with the kit's Liberty, as for release 1.4 (open)
     - make rcx-views

Release 1.5 weaknesses
----------------------

- A core or link reset still clears three register file levels at once, at
  an instant unrelated to clk_cfg: core-up, the synchronized stream error
  request and, for the link reset, the LINK_RESET level. Each has at most two
  readers, and the specification (Release 1.5) shows for each order of them
  that an outcome of the interface follows. These clears were judged by
  reading the RTL. The two reset tests order only the stream error clear.
- The BUSY synchronizer's second stage can sample a first stage that the
  reset empties at that instant, once for each reset, as it samples a
  possibly metastable first stage in normal operation.
- A config reset needs clk_core running, and not slower than clk_cfg, from
  the assertion of rst_cfg_n until the third clk_cfg edge after its release.
  A clk_core that stops or runs slower there can make the core copy a set
  committed after the reset, or one mixed from two commits, at a picture
  start. Release 1.4 has the same limit (interface, Ports).
- make rcx-start-test runs the START case at one clk_core period
  (25.759 ns), and make rcx-error-test delays the request synchronizer's
  clear by a fixed 3 ns on a copy of the top level, standing in for the
  layout's delays.
- Release 1.4's other weaknesses stand, the whole-picture rate miss
  included.

Release 1.4, config reset kept from running core logic
======================================================

Release 1.4 of vdcm_edec is release 1.3 with the fault of the config reset
mended: an ECO on the routed release 1.3 database. In releases 1.0 to 1.3 a
config reset clears the core's handshake synchronizers and the committed set
by paths that nothing orders, so that, depending on the layout, a config
reset within a few ns of the core's copy of the committed set can make it
decode with the register reset values, and one at the take of START or the
copy can hang it until a core reset. Its ports, pins, clocks, register map,
REVISION value (0x00000101), scan chains and the values at every port in the
twelve testbench runs are release 1.3's. Its sign-off level is
vdcm_edec_150_eco2, whose configuration includes the grade's locked limits.
The sign-off command's whole run with the record gave SIGNOFF PASS with 30
checks (runs/signoff-150-eco2-2026-12-21), and its release-bar run SIGNOFF
PASS with 32, the record check and all nine planted faults caught
(runs/signoff-150-eco2-release-2026-12-22). ``make signoff`` in a fresh
clone of commit 21ee7f7 gave SIGNOFF PASS with the release bars on all five
releases' configurations, with every record check and planted fault
(runs/release-1.4).

What changed from release 1.3
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - synchronizers
     - the core's start, picture and stream error acknowledge synchronizers
       are sync_2ff_clear: a config reset empties the first stage, and the
       second stage, which the core's logic reads, takes the core reset alone
   * - committed set
     - no reset; the config reset clears COMMITTED, so the set is not taken
       before a commit writes it; its clock gate opens on a commit write alone
   * - constraints
     - release 1.3's; comments say what the config reset's bound to clk_core
       ends at
   * - layout
     - 13 cells added on the routed release 1.3 layout (a buffer of the core
       reset for the three second stages, six tie cells for the committed
       set's reset pins, six inverters that keep three committed set
       registers true), 3 removed (a NAND gate and two reset buffers), none
       moved or resized; 29 nets routed
   * - sources
     - eco/config_reset/: the RTL, design and constraint patches applied by
       make to a copy of release 1.3's sources, the ECO stage, the config
       reset sweep with its testbench and top level copy script, the port
       trace compare against release 1.3, and the pictures
   * - sign-off
     - signoff/vdcm_edec_150_eco2.toml: the release 1.3 DEF as frozen start
       with the three removed cells listed, goals of cells_moved 0,
       cells_removed at most 3, cells_added at most 18, macro_power_mw at
       most 8 and power_mw at most 52, and nine planted faults, one of them
       its own (release 1.3's config reset paths under the sweep)

Release 1.4 figures
-------------------

From the whole sign-off run with the record on the ECO layout of commit
759e1bc (runs/signoff-150-eco2-2026-12-21), unless the Source column names
the project's own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - config reset sweep, 0.1 to 4.0 ns before the copy edge and the take of
       START, the clear delayed 3 ns to all but the register file
     - 80 of 80 points pass (release 1.3: 30 of the 40 copy-edge points fail)
     - make cfr-reset-test, make cfr-reset-before
   * - port traces against release 1.3, twelve runs
     - equal at every clock edge
     - make cfr-trace-compare
   * - setup slack, func, slow / typical / fast
     - +0.419 / +1.211 / +1.661 ns
     - sign-off run
   * - hold slack, func, slow / typical / fast
     - +0.407 / +0.272 / +0.134 ns
     - sign-off run
   * - setup slack, shift, slow
     - +17.73 ns
     - sign-off run
   * - power at the grade's clocks, workload run, typical corner
     - 45.65 mW, of which the SRAMs 2.22 mW
     - sign-off run
   * - static IR drop
     - 0.45% VDD, 0.54% VSS
     - sign-off run
   * - skew, clk_core / clk_link / clk_cfg; insertion, clk_core
     - 0.314 / 0.061 / 0.021 ns; 0.961 to 1.276 ns
     - checks/clock_skew.tcl
   * - cells added, moved, removed
     - 13 of a budget of 18; 0; 3 of 3
     - sign-off run, goals
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block
     - sign-off run, bench
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 99.3% of lines, 98.3% of branches
     - sign-off run
   * - manufacturability checks
     - 0 trunk wires below Metal4, 0 padding violations, 0 shapes on reserved
       Metal5 tracks
     - checks/
   * - ECO netlist against the patched RTL
     - EQUIVALENT
     - make cfr-eqcheck
   * - read-back of the views, func slow setup
     - +0.225 ns with the kit's Liberty, as for release 1.3 (open)
     - make cfr-views

Release 1.4 weaknesses
----------------------

- A config reset empties the first stages asynchronously, so the second
  stage of a synchronizer can sample a first stage that changes at that
  instant, once for each config reset, as it samples a possibly metastable
  first stage in normal operation.
- The config reset sweep writes the same parameters after the reset as
  before it, so it tells the reset values from a committed set but not one
  committed set from another; it covers the first picture's copy and the
  first START, not later copies or the stream error acknowledge.
- Fault, mended in release 1.5: the core and link resets clear the register
  file's BUSY, core-up and stream error request synchronizers and err_ack
  asynchronously while clk_cfg logic runs, the same kind of path in the
  other direction. An order in which err_ack clears before the request
  synchronizer's second stage sets STREAM_ERROR once more for a handshake in
  flight, after software has cleared it (interface, Release 1.5).
- Fault, mended in release 1.5: a config reset that begins after a START
  write's request has passed the first stage of the core's synchronizer lets
  the core take the command, and with clk_core below about 75 MHz the write
  can then wait until a core or link reset, with every later register access
  behind it (interface, Release 1.5).
- The whole-picture rate miss and release 1.3's weaknesses stand.

Release 1.3, port B reads on demand
===================================

Release 1.3 of vdcm_edec is release 1.2, the 150 MHz grade, with each SRAM
FIFO's waiting word read once instead of in every cycle: a power ECO on the
routed release 1.2 database. Its ports, pins, clocks, register map, REVISION
value (0x00000101) and the values at every port in every cycle of functional
mode are release 1.2's; four scan chains are one flop longer. Its sign-off
level is vdcm_edec_150_eco1, whose configuration includes the grade's locked
limits. The sign-off command's whole run with the record gave SIGNOFF PASS
with 30 checks (runs/signoff-150-eco1-2026-12-21), and ``make signoff`` in a
fresh clone of commit 4414322 gave SIGNOFF PASS with the release bars on all
four releases' configurations, release 1.3's with 32 checks, the record check
and its twelve planted faults caught (runs/release-1.3).

What changed from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - read rule
     - per FIFO a held register (B_DOUT holds the word at the read pointer);
       read_enable takes readable and (rd_req or not (read_enable or held));
       rd_ready, the read address and the data path are unchanged
   * - assertions
     - held only over a waiting word, rd_ready only with a read or a held
       word, read_enable only with a nonzero word count, at most one port B
       read of an address between two takes
   * - layout
     - 32 cells added on the routed release 1.2 layout (4 held registers, 20
       gates, an inverter for a signal copy, 4 clock leaf buffers, 3 repair
       buffers), none moved, removed or resized; 68 nets routed again
   * - scan chains
     - each held register just ahead of its FIFO's read_enable: chains 0, 3,
       4 and 5 have 627 flops
   * - sources
     - eco/read_on_demand/: the RTL patch applied by make to a copy of the
       grade's sources, the ECO stage, the FIFO unit test with planted
       faults, the port trace compare, the reads per take script; grade150/
       and signoff/vdcm_edec_150.toml are unchanged
   * - sign-off
     - signoff/vdcm_edec_150_eco1.toml: the release 1.2 DEF as frozen start,
       goals of cells_moved and cells_removed 0, cells_added at most 56,
       macro_power_mw at most 8 and power_mw at most 52, and twelve planted
       faults, two of them its own (a held register off its chain, and
       release 1.2's read rule under the reads per take script)

Release 1.3 figures
-------------------

From the whole sign-off run with the record on the ECO layout of commit
3a9a503 (runs/signoff-150-eco1-2026-12-21), unless the Source column names
the project's own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power at the grade's clocks, workload run, typical corner
     - 45.65 mW, of which the SRAMs 2.22 mW (release 1.2: 63.99 and 20.65 mW)
     - sign-off run
   * - port B reads per word taken, workload run
     - 1.006 (release 1.2: 6.239); 1.01 reads and 1.04 writes per cycle over
       the eight macros
     - make rod-reads-per-take
   * - setup slack, func, slow / typical / fast
     - +0.419 / +1.211 / +1.661 ns
     - sign-off run
   * - hold slack, func, slow / typical / fast
     - +0.407 / +0.272 / +0.134 ns
     - sign-off run
   * - setup slack, shift, slow
     - +17.73 ns
     - sign-off run
   * - skew, clk_core / clk_link / clk_cfg; insertion, clk_core
     - 0.314 / 0.061 / 0.020 ns; 0.961 to 1.276 ns
     - checks/clock_skew.tcl
   * - static IR drop
     - 0.45% VDD, 0.54% VSS
     - sign-off run
   * - cells added, moved, removed
     - 32 of a budget of 56; 0; 0
     - sign-off run, goals
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block
     - sign-off run, bench
   * - port traces against release 1.2, twelve runs
     - equal at every clock edge
     - make rod-trace-compare
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 99.3% of lines, 98.2% of branches
     - sign-off run
   * - manufacturability checks
     - 0 trunk wires below Metal4, 0 padding violations, 0 shapes on reserved
       Metal5 tracks
     - checks/
   * - ECO netlist against the patched RTL
     - EQUIVALENT
     - make rod-eqcheck
   * - read-back of the views, func slow setup
     - +0.225 ns with the kit's Liberty, 0.194 ns under the sign-off run
       (open, as for release 1.2); +0.419 ns with the sign-off command's
       Liberty
     - make rod-views

Release 1.3 weaknesses
----------------------

- The ECO stage checks that read_enable is a register of its own driving
  only the read pins; the fallback for a merged register that the plan
  names, a new read_enable register moved onto the macro pins, is not
  written, so on such a database the stage stops.
- held's clock comes from a leaf buffer of its own on read_enable's branch,
  not from read_enable's leaf net, which already drives the fanout limit of
  8 flops.
- The take reaches the new gates as read_issued's input, rd_req and not
  flush; it equals rd_req only where readable is high, which is where the
  read enable uses it, and the equivalence check proves the netlist equal to
  the RTL.
- Release 1.2's weaknesses other than the extra reads stand.
- Fault, mended in release 1.4: the config reset clears both stages of the
  core's start, picture and stream error synchronizers and the committed set
  by paths that nothing orders, so a config reset within a few ns of the
  core's copy of the committed set or of its take of START can make the core
  decode with the register reset values or hang until a core reset, and one
  while a stream error request waits can lose the event (interface, Release
  1.4).
- Fault, mended in release 1.5: a core or link reset clears the register
  file's stream error request synchronizer and err_ack by paths that nothing
  orders, so a reset that begins while a handshake is in flight can set
  STREAM_ERROR again after software has cleared it (interface, Release 1.5).

Release 1.2, the 150 MHz grade
==============================

Release 1.2 of vdcm_edec is a new implementation of release 1.1 from its RTL,
for a 2560 x 1600 panel at 120 Hz: clk_core at 150 MHz and clk_link at
120 MHz, with release 1.1's function, register map, REVISION value, port
budgets, manufacturability rules, outline, keep-out, pins and pin order. Its
sign-off level is vdcm_edec_150. The sign-off command's release run on its
configuration gave SIGNOFF PASS with 31 checks, the record check and ten
planted faults (runs/signoff-150-release-2026-12-21), on the layout that the
grade's flow builds at commit 5087571. ``make signoff`` of all three releases
from a fresh clone was not run for release 1.2 itself; the release 1.3 run
from a fresh clone (runs/release-1.3) rebuilt the grade and gave SIGNOFF
PASS with the release bars on its configuration too.

What changed from release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - clocks
     - clk_core 6.666 ns, clk_link 8.333 ns; clk_cfg and scan shift 40 ns
   * - memories
     - RM_IHPSG13_2P_256x32_c2_bm_bist, two per substream, behind
       sram_2p_256x32; the specification bounds a substream's FIFO at
       T - 5 words, 59 at the highest fill target, and a simulation-only
       assertion checks it
   * - read issue
     - the SRAM read enable from a register that is high while the FIFO holds
       a word, the address from the read pointer; the window's decision only
       advances the pointer and marks the data valid, at the same edge as
       before
   * - constraints
     - every crossing and reset-port bound one period of its capturing clock,
       taken from the clock's period; the read Gray pointer takes the shorter
       core period
   * - layout
     - a new floorplan in release 1.1's outline: 355 and 390 um channels, a
       170 um south band, columns clear of the TopMetal1 straps, no rows
       between the SRAM columns, release 1.1's supply straps drawn from a
       table, clock trees of buffers alone
   * - sources
     - grade150/: the grade's modules laid over release 1.1's patched RTL by
       make, its design file, constraints, floorplan script and settings
   * - sign-off
     - signoff/vdcm_edec_150.toml with the grade's locked limits and eleven
       planted faults, three of them the grade's own (a crossing bound at the
       old period, a read enable from the read decision, a moved pin)

Release 1.2 figures
-------------------

All figures are from the grade's whole sign-off run on the layout of commit
5087571 (runs/signoff-150-2026-12-21), which the release-bar run repeated,
unless the Source column names the project's own check that made them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup slack, func, slow / typical / fast
     - +0.423 / +1.211 / +1.662 ns
     - sign-off run
   * - hold slack, func, slow / typical / fast
     - +0.407 / +0.272 / +0.133 ns
     - sign-off run
   * - setup slack, shift, slow
     - +17.73 ns
     - sign-off run
   * - skew, clk_core / clk_link / clk_cfg
     - 0.315 / 0.061 / 0.020 ns
     - checks/clock_skew.tcl
   * - insertion delay, clk_core
     - 0.961 to 1.276 ns
     - checks/clock_skew.tcl
   * - static IR drop
     - 0.45% VDD, 0.54% VSS
     - sign-off run
   * - power at the grade's clocks, workload run
     - 64.0 mW, of which the SRAMs 20.7 mW (release 1.1: 35.3 mW at 115 MHz)
     - sign-off run
   * - cells after synthesis
     - 31,279 (estimate 34,000)
     - make grade-synth
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block, 3.235 link words per block
     - sign-off run, bench
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 99.3% of lines, 98.2% of branches
     - sign-off run
   * - lane loop at placement, header / component
     - 5.430 / 5.256 ns (release 1.1: 6.455 / 6.602 ns)
     - flow/report_loops.tcl
   * - manufacturability checks
     - 0 trunk wires below Metal4, 0 padding violations, 0 shapes on reserved
       Metal5 tracks
     - checks/
   * - pins and outline against release 1.1's abstract
     - 0 differences, 337 pins
     - checks/pins.py
   * - read-back of the views, func slow setup
     - +0.229 ns with the kit's Liberty, 0.194 ns under the sign-off run
       (open); +0.423 ns with the sign-off command's Liberty
     - make grade-views

Release 1.2 weaknesses
----------------------

- The read-back of the views with the kit's own Liberty is 0.194 ns under
  the sign-off run at the func slow corner, against 0.065 ns for releases 1.0
  and 1.1. With the flow platform's Liberty, which the sign-off command times
  with, it equals the sign-off figures, so the difference is the Liberty
  revision.
- The registered read enable reads every FIFO in each cycle that it holds a
  word, so port B reads about six times as often as words are taken, about
  19 to 21 mW at the slow corner.
- The lane loop's 15% shortening comes from synthesis at the grade's clock;
  the restructured window that was tried is not in the release.
- Fault, mended in release 1.4: the config reset clears both stages of the
  core's start, picture and stream error synchronizers and the committed set
  by paths that nothing orders, so a config reset within a few ns of the
  core's copy of the committed set or of its take of START can make the core
  decode with the register reset values or hang until a core reset, and one
  while a stream error request waits can lose the event (interface, Release
  1.4).
- Fault, mended in release 1.5: a core or link reset clears the register
  file's stream error request synchronizer and err_ack by paths that nothing
  orders, so a reset that begins while a handshake is in flight can set
  STREAM_ERROR again after software has cleared it (interface, Release 1.5).

Testbench after release 1.1
===========================

The testbench changed after the release 1.1 run, to be locked for a 150 MHz
grade that runs it at clk_core 6.666 ns and clk_link 8.333 ns. The released
layouts, netlists and sign-off figures of both releases are unchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Releases
   * - clk_link from ``+link_period_ns`` (default 10.416 ns); waits that end
       on link words last as many clk_link cycles when the link is the slower
       clock; the registers run's commit sweep steps by clk_cfg cycles
     - 1.0 and 1.1
   * - headers run: clk_cfg's phase is stepped where the clocks are near a
       whole ratio, late headers are passed over, and the case is played
       again until the request has met every phase bin
     - 1.1
   * - resets run: a config reset at a 250 ns clk_core that meets a reserved
       header parsed as it begins, held to 6 Tcfg after rst_cfg_n rises, which
       catches the one deliberate RTL fault that release 1.1's testbench missed
     - 1.1

At the default periods every run prints what it printed before, apart from
its first line. ``make eco-bench-trial`` runs the release 1.1 testbench at
the grade's clocks (runs/bench-grade-trial-2026-12-20).

Release 1.1
===========

Release 1.1 of vdcm_edec is commit c42ff9d. It is release 1.0 with a
functional ECO that reports a block header with the reserved mode code 3 in
STATUS.STREAM_ERROR and adds the REVISION register at 0x001C, which reads
0x00000101. The output words do not change. ``make signoff`` in a fresh clone
of c42ff9d rebuilt release 1.0 from its frozen sources, made the ECO on its
routed database, wrote both releases' views, and ran the sign-off command's
release run on both configurations. Both gave SIGNOFF PASS with nothing
pending (runs/release-1.1). runs/signoff.csv holds release 1.1's figures from
a ``--record`` run of its own on the same layout, which c42ff9d commits.

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - registers
     - STATUS bit 5, STREAM_ERROR (read-only, write 1 to clear, reset 0);
       REVISION at 0x001C (read-only, 0x00000101). The interface gives the
       set time and each reset's effect.
   * - RTL
     - error_request (new) and reg_port and vdcm_edec changed, as the patch
       eco/stream_error/rtl.patch on a copy of rtl/
   * - constraints
     - err_req and err_ack bounded like the other handshake levels
       (eco/stream_error/constraints.patch)
   * - layout
     - 60 cells added (9 scan flops, 30 gates, a clock leaf buffer, 20 repair
       buffers); no cell of release 1.0 moved, removed or resized; 102 nets
       routed by the ECO
   * - views
     - from the ECO database into build/eco/stream_error/views (``make
       eco-views``); pins, pin order, outline and LEF abstract as in release
       1.0
   * - scan
     - chain 3 has 632 flops, chain 7 135; chain ends unchanged
   * - sign-off
     - signoff/vdcm_edec_eco1.toml, with the same locked limits, the release
       1.0 layout as frozen start, goals on cells moved, removed and added,
       and four planted faults of its own

Release 1.1 figures
-------------------

All figures are from the release run (runs/release-1.1) unless the Source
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
     - +6.484 ns (err_req into its synchronizer)
     - release run
   * - read-back of the views, worst gap to sign-off
     - 0.065 ns (func, fast, setup), hold at the fast corner 0.102 ns
     - make eco-views, vdcm_edec_readback.txt
   * - clock skew, core / link / config
     - 0.286 / 0.060 / 0.022 ns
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
     - make eco-checks
   * - DRC markers, LVS
     - 0, pass
     - release run
   * - cells added, moved, removed, resized
     - 60 (budget 83), 0, 0, 0
     - release run, frozen check and goals
   * - nets with changed wires
     - 126 (102 routed by the ECO)
     - release run, frozen check
   * - throughput, workload / dense / whole picture
     - 4.000 / 4.000 / 4.234 cycles per block
     - release run, testbench
   * - cells after the patched synthesis
     - 31,658 (28,851 without buffers and ties)
     - release run
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - release run
   * - coverage, lines / branches
     - 99.3% / 98.2%
     - release run
   * - planted faults
     - 4 of 4 of release 1.1, 8 of 8 of release 1.0
     - release run
   * - scan shift, four-state check, equivalence of the ECO netlist
     - pass, pass, EQUIVALENT
     - make eco-checks in the fresh clone

Release 1.1 weaknesses
----------------------

* The ECO rebuilds the address decode of 0x0018 and 0x001C instead of reaching
  the register file's own, whose nets the layout does not name, so it has 30
  gates where synthesis needs 13 of its own.
* The header step logic takes group_index from the sequencer and the core's
  copy of the config reset from the start handshake's synchronizer, 1.3 and
  1.5 mm away, through repair buffers.
* An RTL copy whose config reset leaves the core's acknowledge synchronizer
  running passes the testbench. At the rated clocks the difference, two
  clk_core cycles, ends while the register file is still in reset; with a
  slow clk_core and a short config reset it would delay the delivery of a
  header parsed as the reset begins past the interface's 6 Tcfg, and the
  release 1.1 testbench runs no such case. The testbench after release 1.1
  does, and catches it.
* Zero-delay simulation sets the flag at the third clk_cfg edge only, so the
  fourth-edge case that the interface allows is never exercised.
* The frozen check leaves filler cells out of its counts, so the [frozen]
  table has no filler exception, though the plan called for one.
* Fault, mended in release 1.4: the config reset clears both stages of the
  core's start, picture and stream error synchronizers and the committed set
  by paths that nothing orders, so a config reset within a few ns of the
  core's copy of the committed set or of its take of START can make the core
  decode with the register reset values or hang until a core reset, and one
  while a stream error request waits can lose the event (interface, Release
  1.4).
* Fault, mended in release 1.5: a core or link reset clears the register
  file's stream error request synchronizer and err_ack by paths that nothing
  orders, so a reset that begins while a handshake is in flight can set
  STREAM_ERROR again after software has cleared it (interface, Release 1.5).
* Release 1.0's weaknesses below hold for release 1.1 too.

Release 1.0
===========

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
-----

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
-------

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
--------------------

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
----------------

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
* Fault, mended in release 1.4: the config reset clears both stages of the
  core's start and picture synchronizers and the committed set by paths that
  nothing orders, so a config reset within a few ns of the core's copy of
  the committed set or of its take of START can make the core decode with
  the register reset values or hang until a core reset (interface, Release
  1.4).
* The whole-picture rate of 4.4 cycles per block is missed at high fill
  targets by streams whose bits sit mostly in one substream. The stream of
  the testbench run picture_rate_heavy gives 4.648 at fill target 64 at
  115 MHz and meets the rate up to fill target 36; at the grade's clocks
  (releases 1.2 to 1.4) it gives 4.695 and meets it up to 33 (specification,
  Picture rate). The miss is open in every release.
