=====================================================
Whole-picture rate of streams held in one substream
=====================================================

The specification's Picture rate section claimed at most 4.4 core cycles per
block over a whole picture for every stream of up to 10 bits per pixel at
every fill target, and its only check, the testbench run picture_rate,
measures one stream spread over the substreams (4.234 at fill target 64).
This run measured streams whose bits sit mostly in substream 1, which the
substream syntax allows.

Set-up
======

model/heavy_streams.py writes each case with the stream generator's encoder
and the model's check: two pictures of three 320-block slices, every block a
transform header without the flat flag. tb/picture_rate_heavy.patch adds the
run picture_rate_heavy to a copy of the testbench, measured as picture_rate
is, from the first output word of one picture to the first of the next, with
link_valid and out_ready held high. ``make picture-rate-heavy`` builds it with
Verilator on a release's RTL and runs it; ``RATE_STREAM``,
``RATE_FILL_TARGET``, ``RATE_DESIGN``, ``RATE_SRAM``, ``RATE_CORE_PERIOD``
and ``RATE_LINK_PERIOD`` choose the stream, fill target, RTL and clocks. A
build and run take about 35 s.

.. list-table::
   :header-rows: 1

   * - Stream
     - Groups
     - Bits per pixel, headers included
   * - single_6_7
     - component 1 at k 6 or 7, components 2 and 3 skipped
     - 9.31
   * - luma_4_5
     - component 1 at k 4 or 5, components 2 and 3 at k 1
     - 9.82
   * - single_4_5
     - component 1 at k 4 or 5, components 2 and 3 skipped
     - 6.81

Figures
=======

Cycles per block. The grade's clocks are 6.666 / 8.333 / 40 ns, on release
1.3's RTL (R1.3) or release 1.4's (R1.4); 115 MHz is 8.695 / 10.416 / 40 ns on
release 1.1's RTL. Rows marked with the target were measured by ``make
picture-rate-heavy`` at commit 1ef91a4 or later; the other figures by the
same testbench and case generator before they were moved into those files,
with the same cases (the generated link words of the fill target 64 case are
byte for byte the same).

.. list-table::
   :header-rows: 1

   * - Stream
     - Fill target
     - Grade's clocks
     - 115 MHz
   * - single_6_7
     - 12
     - 4.182
     - 4.169
   * - single_6_7
     - 30 / 32 / 33
     - 4.357 / 4.376 / 4.389 (33: target, R1.4)
     - 4.336 / 4.355 / 4.366
   * - single_6_7
     - 34 / 35 / 36 / 37
     - 4.401 (target, R1.3) / 4.407 / 4.420 / 4.426
     - 4.370 / 4.384 / 4.390 / 4.399 (37: target)
   * - single_6_7
     - 38 / 39 / 40 / 41
     - 4.439 / 4.445 / 4.457 / 4.464
     - 4.408 (38: target) / 4.418 / 4.427 / 4.438
   * - single_6_7
     - 64
     - 4.695 (target, R1.3 and R1.4)
     - 4.648 (target)
   * - luma_4_5
     - 12
     - 4.151
     - 4.140
   * - luma_4_5
     - 42 / 44 / 45 / 46 / 47
     - 4.376 / 4.395 (target, R1.4) / 4.401 (target, R1.4) / 4.407 / 4.414
     - 4.346 / 4.360 / 4.370 / 4.375 / 4.379
   * - luma_4_5
     - 48 / 49 / 50 / 51 / 52 / 54
     - 4.420 / 4.426 / 4.439 / 4.445 / 4.451 / 4.470
     - 4.390 / 4.394 / 4.399 (50: target) / 4.408 (51: target) / 4.414 / 4.427
   * - luma_4_5
     - 64
     - 4.545 (target, R1.4)
     - 4.499
   * - single_4_5
     - 64 / 12
     - 4.539 (64: target, R1.4) / 4.151
     - 4.495 / 4.145
   * - picture_rate's spread stream (9.76 bits per pixel)
     - 64
     - 4.234
     - 4.234

The highest fill target at which each stream meets 4.4 is 33 (single_6_7)
and 44 (luma_4_5) at the grade's clocks, and 37 and 50 at 115 MHz. On
release 1.0's RTL with its own testbench, single_6_7 at fill target 64 gave
4.648, and picture_rate 4.234. With clk_link at 4 ns and the grade's
clk_core, single_6_7 at 64 gave 4.495; with clk_core at 20 ns and clk_link
at 8.333 ns, 4.485.

Cause and outcome
=================

The balance model orders a slice's initial requests in T rounds of
substreams 0 to 3, and the demultiplexer takes one link word a core cycle.
Until the 4 T initial words have passed, the heavy lane receives one word in
four, and its own requests wait behind the other substreams' initial words,
so each slice starts slowly. A faster link alone does not restore the rate,
as the 4 ns run shows. The RTL was not changed. The miss is
listed in signoff/pending (picture-rate-heavy), the specification's Picture
rate section gives the measured limits, and the grade's 120 Hz derivation
and the design review's DR-16 name it.

Checks of the target
====================

``make picture-rate-heavy-listed`` passes only while the run fails on the
rate alone and signoff/pending lists it. It was seen to fail when the run
passed (fill target 12: "remove the picture-rate-heavy row"), when the run
failed for another reason (an RTL copy with out_data bit 0 inverted, a
missing design file, a missing case), and when the row was missing.
