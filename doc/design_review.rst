=============
Design review
=============

The plan was reviewed against the requirements before design work began. The
reviewers had no part in the plan and worked concrete cases through it. Each
row gives the failing case they showed, its severity, the fix now in the
specification, and the test or run that covers it. The Cover column names what
exists in the repository; a row whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - With a 16-entry request queue the lanes can draw down only 12 words of
       stock. A 1,280-block slice at 6 bpp with a 100-block run at 16 bpp
       fills the queue after about 18 blocks of the run and averages 4.05
       cycles per block.
     - high
     - 256-entry queue of 2-bit entries; a word counts as assigned when it is
       requested.
     - testbench run dense: a 600-block slice at 6.4 bpp with 100 blocks at
       16.1 bpp, fill target 60, measures 4.000 cycles per block
   * - DR-2
     - At a 96-bit window with half-word refill, 61-bit groups starve all
       lanes (0.72 groups per cycle); no stall-free point below about 124
       bits.
     - high
     - three-word prefetch as a queue of 32-bit halves, merging the next one
       or two halves that fit across word boundaries.
     - testbench run biggroups at 160 bits (no stall), and the lane unit test
       with 20,000 back-to-back 61-bit groups at 96, 128 and 160 bits at one
       group per cycle
   * - DR-3
     - After a 61-bit group at 96 bits only 4 bits remain, and the next skip
       flag and prefix need 13, so a leading-ones detector that reads only the
       window stalls.
     - medium
     - the low 13 bits read by the detector come from a mux of the window and
       the merging halves, selected by the registered fill.
     - the same runs, and the run record of the lane loops placed at 96 and
       160 bits (worst loop +1.21 ns)
   * - DR-4
     - In a flat region a prefetched word waits above about 96 older bits and
       its first group leaves about 250 cycles after its read.
     - medium
     - the latency bound is stated for a word that its lane was waiting for.
     - the RTL assertion of the bound in the top level, armed in the
       testbench run skipped (starved lanes) and silent on its skipped
       groups; seen to fire when its bound was cut to 5 cycles
   * - DR-5
     - The header lane takes steps that the component lanes' fourteen shift
       sizes do not include.
     - low
     - the header window has its own shift set from the specified step sizes.
     - testbench run headers (every mode, flat flag and type); header loop in
       the run record of the lane loops (+1.34 and +1.62 ns)
   * - DR-6
     - A link reset mid-slice empties 8 queued words, and every later slice
       starts 8 words off with no marker to realign. A core reset alone
       restarts the model mid-stream the same way.
     - high
     - after either reset alone the core flushes and stays idle until the
       start command at a picture start.
     - testbench run resets: each reset alone mid-slice, a restart, and a
       link word, out_ready and a register access in the first cycle after
       each reset
   * - DR-7
     - A consumption report reaches the merge about six group times later, so
       a fill target of 2 words runs at 6 cycles per block.
     - high
     - the specification derives the lowest fill target (12 words) and the
       register clamps to it.
     - testbench run workload at fill target 12 measures 4.000 cycles per
       block
   * - DR-8
     - A config reset mid-slice, or a fill target write while the acknowledge
       crosses, can give the core reset values or a half-written value, and a
       fill target of 0 deadlocks the slice start.
     - medium
     - a commit register copies the parameters into a committed set with a
       valid bit, held still from request to acknowledge and taken at each
       picture start; the fill target is clamped.
     - testbench runs registers (a commit held back during the copy, clamps
       through the output) and resets (config reset mid-picture and during
       the copy)
   * - DR-9
     - With 32 initial requests against the queue, lanes that start while the
       round robin is still issuing give different word orders for a prompt
       and a late receiver.
     - medium
     - the first group time waits until the last initial request is queued.
     - the balance model check (two Murphi models at two substreams, fill
       target 3, queue 4; make model), and testbench run fill: a fill target
       written as 100 and committed as 64, whose 256 initial requests fill
       the queue, with a prompt link and with a link 3,000 cycles late gives
       the same output
   * - DR-10
     - Rails lie 9 Metal5 tracks apart and the reserved tracks 5 apart, so one
       rail in five lies on a reserved track and two more beside one, where a
       via landing leaves 0.01 um to the reserved wire.
     - high
     - only clear rails stack to the grid; the rest are tied to a clear rail
       of the same net two rows away by Metal2 stitches.
     - the reserved-track check reads 0 on the placed and routed layouts; the
       first whole sign-off run passes grid and ir, with a static drop of
       0.33%
   * - DR-11
     - Only the windows scale with WINDOW_BITS, so 160 bits gives about 29,600
       cells by the unit estimates, short of 31,000.
     - low
     - none: the parameter is set to come nearest the size within its range,
       and the outline follows the measured area at RTL freeze.
     - the run record of synthesis at three window sizes: 25,809, 28,258
       and 31,358 cells; 160 bits was set
   * - DR-12
     - The SRAM data and mask inputs need about 1.0 ns of hold at the slow
       corner and 0.4 ns at the fast one, and the read path has 1.15 ns of
       slack at zero skew, so an early SRAM clock only costs hold.
     - low
     - SRAM clock pins balanced with the read registers; delay cells on the
       SRAM inputs.
     - the first whole sign-off run: hold met at every corner (0.263 ns slow,
       0.046 ns fast). The tree left the SRAM clock pins 0.13 to 0.28 ns
       ahead of the channel registers, which eases hold at the SRAM inputs,
       so 414 hold cells were needed rather than about 430

A second review of the plan worked six more cases through it, after the
design had been signed off once. Each was then run on the design as it stood.
Four failed there and were fixed in the RTL at commits 12a8f60 and f790620; two
were already handled by the specification and are covered by new tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-13
     - After a core or link reset alone, link_ready rose when the reset ended
       while the core waited for START. A receiver still sending the old
       picture filled the link FIFO with eight of its words, and the
       restarted picture began eight words off. A testbench that stops its
       source during the reset does not see this.
     - high
     - link_ready stays low after power-up and after either reset until the
       core has taken a start command. Software restarts the receiver first
       and then writes START.
     - testbench run live_resets: the source keeps offering words through
       power-up and each reset alone, no word is taken before START, and the
       restarted picture decodes exactly. Before the fix it failed with
       "link word 0 taken before the START write"
   * - DR-14
     - With 252 requests queued a group time advances, and its requests reach
       the queue a cycle later. An advance that looks only at the queue's
       occupancy lets the next group time through as well, and the queue
       overflows.
     - high
     - none in the design: the specification's advance condition already
       counts the requests still to be made for the previous group time.
     - testbench run fill, case queue_stall: fill target 64, link stopped in
       mid-slice after 768 words; the output must stop exactly at group time
       317 with 253 of 256 entries queued, and an RTL copy that wants five
       free entries fails it. An assertion in the RTL bounds the occupancy
   * - DR-15
     - The plan left open whether the last group time of a slice requests
       words. An encoder and a decoder that read it differently put padding
       words at the start of the next slice and shift every later slice.
     - high
     - none in the design: the specification's model already makes no
       requests for the last group time. Its text now says so outright, for
       the encoder too.
     - testbench run stalls, case slice_ends: the generator checks that the
       last group time of each marked slice would request in all four
       substreams if it were counted, and the later slices decode exactly.
       An RTL copy that counts it fails from word 80
   * - DR-16
     - At the plan's fill target limit of 480, a slice start waits for 1,664
       link words before its first group time, about 2,000 core cycles. A
       2560 x 1600 picture in 200 slices of 1,280 blocks then takes 1.42
       million cycles against the 1.28 million of 90 Hz, while the
       steady-state figure still reads 4.0 cycles per block.
     - high
     - fill target limit 64, whose 256 initial requests fit the queue, and a
       whole-picture rate of at most 4.4 cycles per block for slices of at
       least 320 blocks and streams of up to 10 bits per pixel. The rate is
       met for streams spread over the substreams and missed above fill
       target 33 (36 at 115 MHz) by the measured streams whose bits sit
       mostly in one substream, an open miss (specification, Picture rate).
     - testbench run picture_rate: two pictures of four 320-block slices at
       fill target 64 and 9.76 bits per pixel measure 4.234 cycles per block;
       with a 6 ns core clock the same run reads 5.635 and fails. Testbench
       run picture_rate_heavy (make picture-rate-heavy): three 320-block
       slices a picture at fill target 64 with 9.31 bits per pixel, all but
       the headers in substream 1, measure 4.695 cycles per block at the
       grade's clocks and 4.648 at 115 MHz, and fail
   * - DR-17
     - A start written during a core or link reset, or just after it, is
       acknowledged while the plan holds its crossing in reset, and the
       command is lost. The RTL kept it pending instead, but acknowledged it
       during the reset, and a start taken just before a reset could be taken
       again after it.
     - medium
     - a START write is acknowledged only on the core's acknowledge of the
       command, which also lowers the request. A core or link reset
       withdraws a request whose write has not been acknowledged, and it is
       raised again after the reset.
     - testbench run start_resets (START during each reset, in the first
       clk_cfg cycle after it, while BUSY, with a core reset 0 to 7 core
       cycles after the request, and 180 core and link reset pulses of 1 to
       3 core cycles after an acknowledged START, which must not be taken
       again) and a check of every START acknowledge in every run. Before the
       fix it failed with "START acknowledged during a core or link reset",
       and an RTL copy that leaves the request up after the acknowledge
       fails with "the acknowledged START was taken again"
   * - DR-18
     - A commit written while the core copies the committed set was
       acknowledged and carried out after the copy. It then took the
       parameter writes made in the meantime, so a picture could decode with
       a set mixed from two commits.
     - medium
     - a COMMIT write that meets the copy waits with cfg_ack low until the
       copy has ended, and the committed set is written at its acknowledge.
     - testbench run registers: 152 pictures, each with a COMMIT at an offset
       of -9 to +24 clk_cfg cycles from the picture request and a write of
       another slice length right after it; every picture decodes with the
       committed set. Before the fix the commit at +3 was carried out late
       and picture 58 decoded with the later slice length

One more case was found before release 1.0, when the acknowledge time of a
START write was derived for the interface, and it was fixed in the RTL at
commit e7e45bf.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-19
     - A START write held over a config reset while the core decodes was never
       acknowledged. The config reset cleared the BUSY synchronizer, so at
       the first edge after the reset the write raised a start request, which
       a decoding core never takes, and the register port hung with cfg_ack
       low.
     - high
     - the BUSY synchronizer in the config domain is cleared by the core and
       link resets only, so a START write after a config reset sees the core
       busy and is acknowledged with no effect.
     - testbench runs start_resets and resets: config resets over a START
       write while the core decodes and after an idle core has taken it, and
       over a COMMIT write held for the core's copy; cfg_ack must rise at the
       third clk_cfg edge after the reset and the command take effect once.
       Before the fix it failed with "no cfg_ack within 6 clk_cfg edges after
       rst_cfg_n rose"

Release 1.1
-----------

The plan for release 1.1, the stream error flag as a functional ECO on the
release 1.0 layout, had the same review: a reviewer who had no part in it read
the requirements, the plan's release 1.1 section and the released interface,
and worked cases through it. Five faults were shown, and the plan was fixed
before the RTL patch and the ECO were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - ECO-1
     - STREAM_ERROR set at the edge where the synchronized request rises needs
       the first stage and not the second. If err_req rises just before an
       edge, the first stage can be metastable at the next one while the
       second resolves to 1; the set term is then 0, err_ack rises, the core
       drops err_req, and the event is lost.
     - high
     - the flag is set from the second stage while a third flop, err_ack, is
       still low, so no logic reads a first stage.
     - the sign-off command's crossing check on the ECO netlist, which fails
       on a planted layout whose set gate reads the first stage (fault
       eco_set_from_first_stage); and testbench run headers, in which lone
       reserved headers meet clk_cfg at every phase over a whole clk_cfg
       period (8 bins of 5 ns) and each set is held to its least time, which
       a set from the first stage would break
   * - ECO-2
     - The plan's crossing text had every reset hold both sides, its status
       table only the config side on rst_cfg_n, so a header 12 ns before
       rst_cfg_n falls was delivered by one and lost by the other. With only
       the core side cleared by a core reset, a header just after a short core
       reset raised err_req while the config side still held the old request
       high, so no rising edge was seen.
     - high
     - rst_core_n and rst_link_n clear err_req, the pending flop, the core's
       acknowledge synchronizer and the config side's request synchronizer and
       third flop; rst_cfg_n clears STREAM_ERROR, the config side and the
       core's acknowledge synchronizer, not err_req or the pending flop.
     - testbench run resets: each reset alone meets a reserved header's
       handshake before the first synchronizer stage takes the request, after
       the first or second stage, after the set window and, for the config
       reset, at the set edge and after the handshake; a STATUS read or write
       is raised as the reset ends, and a new reserved header must set the
       flag after it. An RTL copy whose config reset also clears err_req
       fails with "STATUS read ... returned STREAM_ERROR 0, the interface
       requires 1", and one whose core reset leaves the register file's
       request synchronizer running fails with "returned STREAM_ERROR 1, the
       interface requires 0". Since the testbench change after release 1.1,
       the run also places a config reset at a 250 ns clk_core that meets a
       header parsed as it begins, and one whose config reset leaves the
       core's acknowledge synchronizer running fails with "STATUS read ...
       returned STREAM_ERROR 0, the interface requires 1"
   * - ECO-3
     - A corrupt stream has a reserved header in every block, so a handshake
       is nearly always in flight, and a header that waits in the pending flop
       is seen after a whole handshake and its own, about 180 clk_cfg cycles
       at a 1 MHz clk_core. No fixed number of clk_cfg cycles bounds it.
     - high
     - the interface gives the set time as a formula in Tcore and Tcfg, for a
       lone header (Tcore + 4 Tcfg at most) and for one that waits
       (8 Tcore + 12 Tcfg at most).
     - testbench run headers: every set of a probed header held to the least
       and most times of its row, for lone headers, for the second of a pair
       parsed while the first's handshake is in flight, and for a slice with
       a reserved header in every block, at the rated clocks and with clk_core
       at 250 ns
   * - ECO-4
     - Beside the status read mux the working registers run on a gated clock
       that opens only on parameter writes. Flops hung on that leaf never
       sample err_req in a picture, while scan shift still passes because
       scan_en opens the gate.
     - high
     - every new flop takes a leaf net that no clock gate drives. The ECO
       script traces each new flop's clock back to its port through buffers
       alone, stops on anything else, and reports the path.
     - the ECO script's report of each new flop's clock driver, and gate
       simulation of the ECO netlist by the sign-off command, which fails on a
       planted layout with STREAM_ERROR's flop on the working registers'
       gated leaf (fault eco_flop_on_gated_clock)
   * - ECO-5
     - The routed layout has filler cells in its empty sites. A padded scan
       flop needs its width and two sites, so removing fillers would fail "no
       start cell moved or removed", and the repair stage's legalization moves
       unfixed neighbours.
     - high
     - the ECO removes the filler cells and fixes every other start cell
       before it places and repairs, and fills the layout again after routing.
     - the frozen check of the release 1.1 configuration with cells_moved and
       cells_removed at 0. That check leaves filler cells out of its counts,
       so the [frozen] table needs no except entry for them; one that matches
       no change fails the check, as a trial run showed

Release 1.2
-----------

The plan for release 1.2, the 150 MHz grade, had the same review before its
RTL was written. Four faults were shown, and each row's cover has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G-1
     - The whole-picture case (fill target 64, 9.76 bits per pixel) carries
       3.236 link words per block. At one word per 10.416 ns that is 5.06
       core cycles per block at 6.666 ns, against the specification's 4.4,
       and the product's 33.5 million blocks a second need 108.5 million
       words a second.
     - high
     - clk_link rises to 120 MHz (4.05 core cycles of link time per block),
       and the testbench takes the link period from +link_period_ns.
     - testbench run picture_rate on the grade's RTL at 6.666 / 8.333 ns:
       4.234 cycles per block, 3.235 link words per block (the grade's whole
       sign-off run and make ci). On release 1.1's RTL the run gave 5.077
       cycles per block with the link at 10.416 ns (run record "Testbench at
       the 150 MHz grade's clocks")
   * - G-2
     - With the read enable taken from a flop that the read decision loads,
       the read moves one edge later (report g + 1 to merge g + 7), and the
       fill target derivation gives 14 words, not 12. The prefetch rule then
       issues two reads in three cycles, 42.7 bits a cycle, so the biggroups
       run stalls, and a 14-word clamp changes nine test cases that commit 12
       or 13.
     - high
     - the read enable comes from a register that is high whenever a read may
       be wanted next cycle, and the address from the address register; the
       late decision only advances the address and marks the data valid, so
       the read keeps its edge.
     - testbench runs biggroups (0 stall cycles) and workload (4.000 cycles
       per block) at fill target 12 on the grade's RTL; checks/sram_pins.py on
       the routed grade: every B_MEN, B_REN and B_ADDR pin driven from a
       register through buffers and inverters alone (336 pins, 0 faults),
       and it fails on release 1.0's layout and on a planted fault with a read
       enable moved onto the read decision's net
   * - G-3
     - The testbench takes the parse edge as the group 0 load edge minus two.
       One more cycle between parse and output makes it place the parse
       250 ns late at its slow clk_core, so a STATUS read returns
       STREAM_ERROR 1 where its model requires 0, and about one header in six
       fails at the rated clocks.
     - high
     - every cycle relation that the interface states at the ports stays; a
       cycle added after the parse delays err_req by the same, or the cycle
       goes ahead of the parse in all four lanes.
     - testbench runs headers and resets at 6.666 / 8.333 ns on the grade's
       RTL: both pass (the grade's whole sign-off run and make ci); no cycle
       was added to the grade's pipeline
   * - G-4
     - At zero skew the 512x32 read path has -0.837 ns at 6.666 ns. Extra
       clock delay on the register branch gains 0.95 of itself in setup and
       counts 1.05 of itself in the skew, so the offset must be at least
       0.93 ns, and skew over register and SRAM clock pins is then about
       1.2 ns against the requirements' 0.6 ns.
     - high
     - the grade uses the 256x32 two-port macro (5.25 ns clock to output,
       about 0.5 ns of read slack at zero skew), whose 256 words hold the
       specification's bound on a substream's FIFO, and the clock pins stay
       balanced.
     - checks/clock_skew.tcl over register and SRAM clock pins of the routed
       grade: 0.315 ns in clk_core; the read paths pass in the sign-off run's
       timing and are not among its five worst setup paths (+0.423 ns worst);
       make grade-occupancy: picture_rate and biggroups pass with the
       assertion of T - 5 words and fail with the bound cut by one word, so
       both reach 59 words at T = 64

Release 1.3
-----------

The plan for release 1.3, port B reads on demand, was reviewed before its RTL
was written, by a reviewer who worked cases through the read rule with the
macro's datasheet, behavioural model and Liberty. It found the pipeline sound
for back-to-back takes and held words, and showed three faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P-1
     - If readable ignored this cycle's take or flush, read_enable would stay
       high for a cycle after the last word left, port B would read the empty
       address, held would be set, and the next word written there would be
       taken from the stale B_DOUT, unknown after power-up.
     - high in the plan as written; absent from release 1.2's RTL
     - the specification states readable's definition (it sees this cycle's
       take and flush); held's set is qualified by rd_ready, the registered
       nonzero word count; an assertion holds held to a waiting word.
     - make rod-fifo-test, the FIFO unit test on the patched RTL, four-state
       with the kit's SRAM model: drain and refill, a write at the edge at
       which the FIFO empties, a flush with a word arriving, a reset in
       mid-traffic, back-to-back takes, a held word taken, power-up with an
       unknown B_DOUT and a random phase all pass, every word taken checked
       (11,454 reads for 11,346 takes); make rod-rtl-faults: the planted
       fault of this case (read_enable blind to the take, held's set
       unqualified) fails the power-up phase with a read of the empty
       address, and the other four planted faults are caught too
   * - P-2
     - rd_ready and read_enable have the same input, clock and reset, and
       synthesis may merge them. Changing the merged register's input would
       drop rd_ready after every untaken read, and the window would never
       take the held word.
     - medium
     - the ECO stage follows the B_MEN and B_REN nets back to their register
       and stops unless it is read_enable, apart from rd_ready, driving only
       the four read pins and the next flop's scan input.
     - the ECO stage's driver check on the rebuilt release 1.2 database: in
       each FIFO read_enable and rd_ready are registers of their own, and
       read_enable drives the four read pins through buffers and one scan
       input; the sign-off command's gate-level simulation of the ECO
       netlist passed all twelve runs from three random starts and all
       ones; the locked testbench's twelve runs pass with 4.000 cycles per
       block in workload and dense, in the sign-off run as on the patched
       RTL
   * - P-3
     - Four core chains grow by one flop each, so release 1.2's scan
       patterns fail in shift mode.
     - low
     - the claim of unchanged ports is limited to functional mode; the
       specification and the interface give the new chain lengths.
     - make rod-scan-shift on the ECO netlist: 8 chains traced (4,428 flops),
       a lone one shifted through each, 627 flops on chains 0, 3, 4 and 5,
       626 on chains 1 and 2, 533 and 135 on the link and config chains

Release 1.5
-----------

Release 1.5 mends two faults of release 1.4 at resets, each shown by a
concrete case run on release 1.4's RTL. The fix changes how the core and link
resets reach the register file and how the sequencer answers a start
request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RC-1
     - A START write to an idle core with clk_core at 25.759 ns and clk_cfg
       at 40 ns. The request passes the first stage of the core's
       synchronizer, rst_cfg_n is low for 3.8 ns between the second stage's
       rise and the take, and a clk_cfg edge falls between the end of the
       reset and the take. The core takes the command and decodes, the
       register file raises the request again before BUSY has reached it,
       and the sequencer, which answers only in IDLE, never acknowledges it.
       cfg_ack stays low until a core or link reset, and every later
       register access waits behind the write.
     - high
     - the sequencer's start acknowledge follows the start request in every
       state, so a request that meets a decoding core is acknowledged with no
       effect; the core still takes a START only in IDLE.
     - make rcx-start-test: a START write to an idle core at clk_core
       25.759 ns with a config reset pulse of a few ns between the second
       and third clk_core edges after the request. Release 1.4 fails it
       (make rcx-start-before) at all 10 points, release 1.5 passes them
       (release 1.5 ECO run record)
   * - RC-2
     - At the grade's clocks, on a copy of the top level in which the core
       reset's clear reaches the register file's request synchronizer 3 ns
       after err_ack. STREAM_ERROR is set at clk_cfg edge A, a STATUS write
       of 0x20 sampled at A+1 clears it while the synchronized request is
       still 1, and rst_core_n is asserted 1 ns before A+2. At A+2 err_ack
       is already 0, so the flag is set again, and a STATUS read after the
       reset returns 0x00000020 instead of 0.
     - medium
     - err_ack takes the config reset alone and follows the synchronized
       request one clk_cfg edge later, so a core or link reset, which clears
       the request synchronizer, can no longer clear err_ack first. The same
       resets empty only the first stage of the BUSY synchronizer, so BUSY
       falls for every reader at one clk_cfg edge.
     - make rcx-error-test: the case on a copy of the top level whose
       request synchronizer clear comes 3 ns late. Release 1.4 fails it
       (make rcx-error-before), release 1.5 passes it
       (release 1.5 ECO run record)
