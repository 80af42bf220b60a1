==================================================================
Testbench at the 150 MHz grade's clocks, and the release 1.1 gap
==================================================================

The next grade of release 1.1 runs clk_core at 6.666 ns and clk_link at
8.333 ns, with the release 1.1 testbench locked beforehand and run unchanged.
This run made the testbench ready for that and closed the test gap that the
release 1.1 ECO record lists. No RTL, constraint, flow or layout file
changed, and both releases keep their layouts and sign-off figures.

Testbench changes
=================

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Releases
   * - 47429e6
     - clk_link from ``+link_period_ns`` (default 10.416 ns), as clk_core from
       ``+period_ns``; waits that end on link words last as many clk_link
       cycles when the link is the slower clock; the registers run's link FIFO
       count waits at least 24 link cycles; the watchdog stretches for a slow
       link; the commit sweep's step comes from both periods
     - 1.0 and 1.1
   * - 55c5967
     - resets run: a config reset at a 250 ns clk_core that meets a reserved
       header parsed as the reset begins, held to 6 Tcfg after rst_cfg_n
       rises
     - 1.1
   * - 29d1dcb
     - headers run: probing reworked so that its claims can be met when
       clk_core and clk_cfg are close to a whole ratio
     - 1.1

Every other wait of the testbench was read for a dependence on the link
period. The link driver, the link resets and the port rules already run on
clk_link edges; the cycle-per-block limits are the specification's, in core
cycles, and whether the link feeds them is a result below; the START,
COMMIT and stream error timing is in Tcore and Tcfg only; and the quiet
windows that look for a wrong restart hold more than 250 link edges at
every pair tried. With the default periods the twelve runs of both releases
printed the same lines after 47429e6 as before, apart from the first, which
now names the link period (release 1.0: sign-off bench run, 17 of 17 items,
figures 4, 4, 4.234 and 3.236). Of the two later commits, the first adds the
new case's lines to the resets run, and the second leaves the headers run's
lines at the default periods as they were.

Trial
=====

``make eco-bench-trial`` at eb05b6c (testbench of 29d1dcb): every run of the
release 1.1 testbench on the patched RTL at three pairs of clock periods
(clk_core / clk_link).

.. list-table::
   :header-rows: 1

   * - Run
     - 6.666 / 8.333 ns
     - 6.666 / 10.416 ns
     - 8.695 / 10.416 ns
   * - workload (cycles per block)
     - pass (4.000)
     - pass (4.000)
     - pass (4.000)
   * - dense (cycles per block)
     - pass (4.000)
     - pass (4.000)
     - pass (4.000)
   * - picture_rate (cycles per block, link words per block)
     - pass (4.234, 3.235)
     - **fail** (5.077, 3.237)
     - pass (4.234, 3.236)
   * - headers
     - pass (2 passes, 3 clk_cfg phase steps)
     - pass (3 passes, 6 steps)
     - pass (1 pass, no step)
   * - stalls, biggroups, skipped, resets, registers, fill, live_resets,
       start_resets
     - pass
     - pass
     - pass

With only the link plusarg added, the trial failed registers and headers at
both grade pairs, besides picture_rate at 6.666 / 10.416 ns. The first line
of each run now names both periods::

    test headers, clk_core period 6.666 ns, clk_link period 8.333 ns

Failures and their causes
-------------------------

**picture_rate at 6.666 / 10.416 ns: the design's rate at that clock ratio.**
The whole-picture case carries 3.237 link words per block, which at one word
per 10.416 ns is 5.058 core cycles of link time per block at 6.666 ns. The
run measured 5.077 against the specification's 4.4, so the link is busy for
the whole picture. With the link at 8.333 ns the link time is 4.046 cycles
per block and the run measures 4.234, the same as at the rated clocks. The
grade's prediction holds: the run misses 4.4 with the link at 10.416 ns and
meets it at 8.333 ns. The testbench was not changed for it.

**registers: a testbench assumption, fixed (47429e6).** The commit sweep
moved its COMMIT write one clk_core cycle later in each of 151 pictures,
which spans 33 clk_cfg cycles at 8.695 ns but 25 at 6.666 ns, and it began
too late for the first offsets: "4 commit offsets from -8 to 20 not
reached". The offsets are clk_cfg cycles around the copy (interface, Commit
and picture start), so the step now comes from both periods and the first
commit measures where the sweep begins. The sweep reaches offsets -9 to 40
at both grade pairs, and commits that meet the copy still wait, at offsets
3 to 6, as at the rated clocks.

**headers: testbench assumptions, fixed (29d1dcb).** No STATUS read
disagreed with the stream error model; two of the run's own claims failed.
At 40 / 6.666 = 6.0006 a clk_core request meets clk_cfg in about six of the
eight phase bins while both clocks run steady ("the request met clk_cfg in
only 7 of 8 phase bins"). The run now steps clk_cfg's phase by stretching
one low phase by at most half a cycle, with the link held until the core has
been idle for longer than the model widens a set window around a clock
change, and plays the case again, at most four times in all, until the
request has met every bin. The testbench also reached a header's predicted
parse edge 20 to 122 ns late at the faster clk_core, and each miss used up a
pattern turn, so at 6.666 / 10.416 ns the clear at edge +2 never ran ("clears
around the set edge or in flight were not all held to the interface"). A
turn now counts only when a probe is made, late headers are passed over,
and a probe starts only after a clear that follows the model's latest set
edge of every earlier header. The claims and the judging code are
unchanged. At the rated clocks the run makes no step and prints the same
lines as before. The faults that the headers run catches (set from the first
stage, clear wins over set, no pending, clear by bit 4) still fail it, at the
rated clocks and at 6.666 / 8.333 ns.

Substream FIFO occupancy
========================

The specification bounds what a substream holds at 64 words plus one group
time's request in flight: a count below 64 T before a request and at most
4,159 bits after it at T = 64. Of those bits the lane's window keeps at least
WINDOW_BITS - 31 = 129 and its prefetch and reads in flight at least six
halves (192) while the SRAM FIFO has data, so the SRAM FIFO itself holds at
most (4,159 - 321) / 64, rounded down, 59 words.

A probe on a local copy of the release 1.1 RTL (not committed) took each
run's highest SRAM FIFO occupancy and highest held bits, on the testbench
before these changes, whose stimulus at those runs is the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Fill target
     - SRAM FIFO words
     - Bits held
   * - picture_rate
     - 64
     - 59, all four substreams
     - 4,159
   * - biggroups
     - 64
     - 59, all four substreams
     - 4,159
   * - dense
     - 60
     - 55
     - 3,903
   * - fill
     - 64
     - 49
     - 3,458
   * - stalls
     - 40
     - 29 (28 at the grade's clocks)
     - 2,183
   * - registers
     - 40
     - 26
     - 2,007
   * - every other run
     - 12 to 20
     - 7 to 15
     - at most 1,343

The figures were the same at 6.666 / 8.333 ns except where shown. So
picture_rate and biggroups bring every substream to the bound at fill target
64, at the rated clocks and at the grade's, and no case was added. An RTL copy
whose FIFO wraps at 58 words fails both runs ("word 863 is 000bd2...,
expected 000b32...") and passes the other ten; one that wraps at 59 passes
all twelve. An added case that holds the output at fill target 64 until the
link stops was also tried and reached 59 words in every substream; it was
not kept, because the existing runs reach the bound.

Release 1.1 test gap
====================

The ECO record listed a config reset that leaves the core's acknowledge
synchronizer running as not caught, and named a config reset at a slow
clk_core while an event waits as the case. That case cannot show it: a
header that already waits is bounded by 8 Tcore + 12 Tcfg from its parse
edge, which covers the two clk_core cycles of delay. The fault shows for a
header parsed at the first clk_core edge of a config reset that begins after
the previous handshake's request fell and while its acknowledge is still
high. No handshake is in flight then, so the bound is 6 Tcfg after rst_cfg_n
rises. The resets run now places that case with two config resets at a
250 ns clk_core (the first, 1,735 ns, puts the previous request's fall on a
known edge; the second, 465 ns, begins 20 ns after it) and reads STATUS at
the first clk_cfg edge after each bound::

    rst_cfg_n at the slow clk_core: word 692 held over a 1735.0 ns reset, STREAM_ERROR 1 in the read sampled 254.9 ns after rst_cfg_n rose, bound 240.0 ns
    rst_cfg_n at the slow clk_core: word 704 parsed 230.0 ns into a 465.0 ns reset that began 20.0 ns after the request of word 692 fell, STREAM_ERROR 1 in the read sampled 264.9 ns after rst_cfg_n rose, bound 240.0 ns

``make eco-rtl-faults`` at eb05b6c built the patched sources once with no
fault and eleven times with one deliberate fault each, and ran the workload,
headers, resets, registers, live_resets and start_resets runs at the rated
clocks on each. The copy with no fault passed all six, and every fault was
caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First error
   * - ack_sync_kept_by_cfg_reset
     - resets
     - "rst_cfg_n at the slow clk_core: STATUS read at 110462.9 ns returned
       STREAM_ERROR 0, the interface requires 1 from 110438.0 ns"
   * - cfg_reset_clears_req
     - resets
     - "rst_cfg_n at the slow clk_core: STATUS read at 109222.9 ns returned
       STREAM_ERROR 0, the interface requires 1"
   * - core_reset_keeps_request_sync
     - resets
     - "rst_core_n round, phase 2: STATUS read at 59222.9 ns returned
       STREAM_ERROR 1, the interface requires 0"
   * - set_from_first_stage
     - headers, resets
     - "stream error case: STATUS read at 8902.9 ns returned STREAM_ERROR 1,
       the interface requires 0"
   * - clear_wins_over_set
     - headers
     - "stream error case: STATUS read at 12262.9 ns returned STREAM_ERROR 0,
       the interface requires 1"
   * - no_pending
     - headers
     - "stream error case: STATUS read at 15222.9 ns returned STREAM_ERROR 0,
       the interface requires 1"
   * - flag_kept_by_cfg_reset
     - resets, registers, live_resets, start_resets
     - "resets: STATUS read at 7622.9 ns returned STREAM_ERROR 0, the
       interface requires 1"
   * - flag_cleared_by_core_reset
     - resets, registers, live_resets, start_resets
     - "resets: STATUS read at 7622.9 ns returned STREAM_ERROR 0, the
       interface requires 1"
   * - clear_by_bit_four
     - headers, resets, registers, start_resets
     - "stream error case: STATUS read at 8902.9 ns returned STREAM_ERROR 1,
       the interface requires 0"
   * - status_bit_four
     - resets, registers
     - "resets: STATUS read at 1022.9 ns returned STREAM_ERROR 1, the
       interface requires 0"
   * - revision_wrong
     - registers
     - "register 001c reads 00000100, expected 00000101"

The cfg_reset_clears_req fault is now first caught by the new case; the
earlier config reset rounds still fail on it further on. The script's own
rule, that the copy with no fault must pass, was seen to fail on a scratch
copy whose REVISION reads 0x100 ("no_fault: FAILS").

Function checks of both configurations
=======================================

``signoff run --only lock,design,bench,gatesim,mutants,coverage`` on both
configurations, with the testbench of 29d1dcb (``-j 4`` each, side by side).
Both passed every check they ran. The bench figures equal those in
runs/signoff.csv, and the mutant and coverage figures are those of the
release runs.

Release 1.0 (signoff/vdcm_edec.toml)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 1068 s
    PASS  coverage     3 of 3 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1234 s
    figures: bench_cycles_per_block=4 bench_dense_cycles_per_block=4 bench_picture_cycles_per_block=4.234 bench_link_words_per_block=3.236

Release 1.1 (signoff/vdcm_edec_eco1.toml)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 3746 s
    PASS  coverage     3 of 3 items passed, 3758 s
    PASS  gatesim      24 of 24 items passed, 4618 s
    PASS  mutants      2 of 2 items passed, 4715 s
    figures: bench_cycles_per_block=4 bench_dense_cycles_per_block=4 bench_picture_cycles_per_block=4.234 bench_link_words_per_block=3.236

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - twelve runs on the RTL
     - 8.3 s
     - 8.0 s
   * - coverage, lines / branches
     - 99.3% / 98.1%
     - 99.3% / 98.2%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The surviving mutants are the two in ssm_demux that both releases list. The
long check times come from building the testbench, which compiles to one
large C++ unit, for each check while other builds ran on the machine.

CI (.ci/run with an empty HOME) passed on a clean clone of fa8e524 in 21.0
minutes, against 7.9 minutes at release 1.1. Most of the growth is the
release 1.1 bench build: the testbench's main C++ unit grew from 9.1 to
10.7 MB with the headers rework, and gcc took 11.5 minutes over it at -O1.
Building it unoptimized takes about a minute, but the sign-off command
chooses its own build options.

Not run or not shown
====================

- No layout was made, so this record has no layout picture; the release
  1.1 record's pictures still describe both layouts.
- The whole release run of either configuration was not repeated; the
  layouts, netlists and their sign-off figures are those of release 1.1's
  run, since no file that makes them changed.
- The FIFO occupancy figures come from a probe in a local copy, run on the
  testbench before these changes; the runs that reach the bound
  (picture_rate, biggroups) kept their stimulus.
- The new config reset case needs a clk_core of at least 241 ns to place its
  two resets, and runs once per run, on one pair of headers of the stream
  error case. With the clk_core at its rating the fault changes nothing at
  the ports, since the register file stays in reset for longer than the two
  cycles by which it delays the acknowledge.
- The stream error model at the end of the resets run treats the second
  header of the new case as one that waits, so only the case's own reads
  catch the fault.
- At 6.666 / 10.416 ns the headers run needed three of its four passes.
  Across all passes it leaves 27 headers unprobed at 6.666 / 8.333 ns and 38
  at 6.666 / 10.416 ns, and each phase step holds the link for about 3 us.
- The new check of the registers run (24 link cycles) was seen to fail on an
  RTL copy that holds link_ready low after 7 words ("link took 7 words before
  any request, the link FIFO holds 8"). The reworked commit sweep was not
  run against an RTL that copies later writes.
