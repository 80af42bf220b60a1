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
     - testbench runs registers (a commit held in COMMIT_PENDING during the
       copy, clamps through the output) and resets (config reset
       mid-picture and during the copy)
   * - DR-9
     - With 32 initial requests against the queue, lanes that start while the
       round robin is still issuing give different word orders for a prompt
       and a late receiver.
     - medium
     - the first group time waits until the last initial request is queued.
     - the balance model check (two Murphi models at two substreams, fill
       target 3, queue 4; make model), and testbench run fill: fill target
       100 with a prompt link and with a link 3,000 cycles late give the
       same output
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
