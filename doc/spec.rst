=========================================
vdcm_edec specification
=========================================

vdcm_edec is the substream demultiplexer and entropy decoder of a VESA VDC-M
display stream decoder in a panel timing controller. It takes the compressed
stream from the eDP receiver as 64-bit mux words, hands each mux word to one of
four substreams, and decodes the substreams into groups of four samples for the
reconstruction block. It is one flat block on IHP SG13G2 with eight
RM_IHPSG13_2P_512x32_c2_bm_bist SRAM macros, closed at 115 MHz on the core
clock.

Ports, registers and the behaviour seen at them are specified in the interface
document (vdcm_edec interface). This document gives the stream syntax, the
balance model, the decoding order, the pipeline and the reset behaviour.

Data flow
=========

Mux words enter on the link clock and cross into the core clock through an
8-entry flop FIFO. The demultiplexer writes each word into the SRAM FIFO of the
substream that its balance model names. Four lanes read their FIFOs. The header
lane parses substream 0 into block headers, and three component lanes decode
substreams 1, 2 and 3 into groups. The output stage joins one group from each
component lane with the header fields of its block into one 160-bit word.

All four lanes advance together by one group time per core cycle. A group time
is taken when every lane can take its next step, the request queue has room for
the requests that the step can cause, the output stage can take a word, and the
initial requests of the slice are all queued. An 8x2 block is four group times,
so the peak rate is one block every four core cycles (16 pixels x 115 MHz / 4 =
460 Mpixel/s).

Substream syntax
================

Bit order
---------

Each substream is a string of bits carried in 64-bit mux words. Bit 63 of a mux
word is the first bit of the word in its substream, and bit 0 is the last. A
field of n bits is sent most significant bit first. The words of one substream
follow each other without gaps, so a field can straddle two mux words.

Component groups
----------------

Substreams 1, 2 and 3 carry one component group per group time. A group is

1. a group-skip flag of one bit. A value of 1 marks a skipped group, which ends
   here and whose four samples are 0.
2. For a group that is not skipped, a unary prefix that gives the sample width
   k from 0 to 12: k bits of value 1 followed by one bit of value 0. At k = 12
   the terminating 0 is omitted.
3. Four fields of k bits each, sample 0 first.

The size of a group in bits is therefore

.. list-table::
   :header-rows: 1

   * - Group
     - Size (bits)
   * - skipped
     - 1
   * - k = 0 to 11
     - 2 + 5k (2, 7, 12, ..., 57)
   * - k = 12
     - 61

which gives fourteen sizes. The largest group is 61 bits.

The four fields are read by the block's mode:

.. list-table::
   :header-rows: 1

   * - Block mode
     - Field meaning
     - 12-bit sample value
   * - transform
     - two's complement coefficient
     - sign-extended from k bits
   * - block prediction
     - two's complement residual
     - sign-extended from k bits
   * - palette
     - unsigned palette index
     - zero-extended from k bits

A field of width 0 gives the sample value 0.

Block header
------------

Substream 0 carries one block header per block. The header lane parses it in
four steps, one in each of the block's four group times. Step j is parsed in
group time j and holds what the output needs for group j.

.. list-table::
   :header-rows: 1

   * - Step
     - Fields, in stream order
   * - 0
     - mode (2 bits), flat flag (1 bit), flatness type (2 bits, only when the
       flat flag is 1), then the mode fields for group 0
   * - 1, 2, 3
     - the mode fields for group j

.. list-table::
   :header-rows: 1

   * - Mode code
     - Block mode
     - Mode fields for group j
   * - 0
     - transform
     - none
   * - 1
     - block prediction
     - prediction vector j, 9 bits, two's complement
   * - 2
     - palette
     - palette entry j, 24 bits: component 1, component 2, component 3, 8
       bits each
   * - 3
     - reserved
     - none; the block is decoded as in transform mode

The header step sizes are therefore

.. list-table::
   :header-rows: 1

   * - Mode
     - Step 0 (flat flag 0 / 1)
     - Steps 1 to 3
   * - transform or reserved
     - 3 / 5
     - 0
   * - block prediction
     - 12 / 14
     - 9
   * - palette
     - 27 / 29
     - 24

The header lane's shift set is {0, 3, 5, 9, 12, 14, 24, 27, 29}, and its
largest step is 29 bits.

Output word
===========

Each output word carries group j (0 to 3) of one block: one group of each
component and the header fields for that group.

.. list-table::
   :header-rows: 1

   * - Bits of out_data
     - Field
   * - 47:0
     - component 1 (substream 1)
   * - 95:48
     - component 2 (substream 2)
   * - 143:96
     - component 3 (substream 3)
   * - 145:144
     - group index j
   * - 147:146
     - mode code as received (0 to 3)
   * - 148
     - flat flag
   * - 150:149
     - flatness type (0 when the flat flag is 0)
   * - 159:151
     - prediction vector j in block prediction mode, else 0

Within a component field, sample i (0 to 3) occupies bits 12i+11 to 12i. In
palette mode, bits 47 to 40 of component field c then carry component c of
palette entry j, replacing the upper 8 bits of sample 3, whose lower 4 bits
keep bits 3 to 0 of its index.

Balance model
=============

The demultiplexer models the encoder's balance FIFOs. The order of mux words on
the link follows from it alone, so it never depends on link or output timing.

Counts and requests
-------------------

For each substream s the demultiplexer keeps a count c[s] in bits: the bits of
the mux words requested for s minus the bits its lane has consumed. A word
counts when it is requested, not when it arrives. The fill target T is a
committed parameter in mux words.

At a slice start every count is 0, and the demultiplexer makes the initial
requests: T rounds of one request for each substream in the order 0, 1, 2, 3.
Each request adds 64 to its count.

After each group time g of the slice except the last, each lane reports the
bits b[s] that the group time consumed (the group size, or the header step
size for substream 0). For s = 0, 1, 2, 3 in turn, c[s] is reduced by b[s], and
if c[s] is then below 64 T, one word is requested for s and c[s] grows by 64.
A group time can so request up to four words, substream 0 first. The reports
reach the model one core cycle after the group time, through a register.

The last group time of a slice makes no requests, whatever its counts, because
its report would reach the model after the slice has ended. The encoder's model
does the same, so the link never carries a word for it, and the words dropped
at the slice end are those of requests made before it.

In Python terms, for one slice of n blocks::

    count = [0, 0, 0, 0]
    for _ in range(T):
        for s in range(4):
            request(s)
            count[s] += 64
    for g in range(4 * n):
        bits = step_bits(g)
        if g == 4 * n - 1:
            break
        for s in range(4):
            count[s] -= bits[s]
            if count[s] < 64 * T:
                request(s)
                count[s] += 64

Request queue and link words
----------------------------

Requests wait in order in a request queue of 256 entries, two bits each. Each
mux word from the link goes to the substream at the head of the queue. The
words on the link are therefore, in order, the next 64 bits of the substream
that each request names. A substream's bits beyond the end of its slice data
are padding, and their value is free.

The first group time of a slice waits until the last initial request is queued.
A group time waits while the queue has fewer than four free entries after the
requests still to be made for the previous group time.

Slice end
---------

A slice ends after its last group time. Every word still assigned to the slice
is then dropped: words in the SRAM FIFOs, in the lanes' windows and
prefetch, in flight between the link FIFO and a lane, and the words of requests
still queued, which the demultiplexer discards as they arrive from the link.
The FIFOs and windows are flushed once the demultiplexer has written its last
word of the slice, and the next slice then starts from zero counts, a few
cycles after the last group time.

Rules from the model check
--------------------------

The balance model was model-checked at two substreams, a fill target of three
words and a queue of four entries (the Balance model check document). The
rules that the check needed are part of this specification: the
demultiplexer pushes the initial requests of a slice as one round of four
requests (substreams 0, 1, 2, 3) in each cycle in which the queue has four
free entries; the report
register is loaded only by a group time and never by the last of a slice; the
link FIFO is popped while a discard is pending or the queue is not empty, with
discards first; the discard count is loaded at a slice end, never added to; and
a word in the write register is written at the next edge whatever the read
port of its FIFO does.

Fill target
-----------

The fill target is clamped to the range 12 to 64 words when it is committed.

The upper limit follows from the request queue. The 4 T initial requests of a
slice are queued before its first group time, and at T = 64 they fill the 256
entries exactly, so a slice start never waits for link words to make room for
its own requests. A larger target would make every slice wait for 4 T - 256
words after its start, about 2,000 core cycles at T = 480, and the lanes
together can draw down only 252 words ahead of the link in any case, which 64
words in each of the four substreams already hold. A substream then never holds
more than 64 words plus those of one group time's request in flight, well
inside its 512 words.

The lower limit follows from the refill loop. Bits consumed in group time g are
reported at cycle g + 1, where the request is made; the word is popped from the
link FIFO at g + 2, written to the SRAM at g + 3, read at g + 4, captured in the
channel register at g + 5 and merged at g + 6. A request can also wait one
cycle behind the request of another substream from the same group time. A lane
that takes the largest group in every group time uses up to 61 bits a cycle,
so up to 7 words of its count are in the queue or in flight. Of the bits held
in the window, prefetch and SRAM FIFO, the window must have 61 at every step
and a word read from the FIFO needs two cycles to arrive, so 3 x 61 = 183 bits
(3 words) must be held. With one word for the request granularity and one for
a link FIFO read that waits a cycle, that is 7 + 3 + 1 + 1 = 12 words. The
derivation assumes that the link keeps the link FIFO from running empty, which
holds for any stream whose rate is within the link's 64 bits per link cycle.

Pictures and slices
===================

A picture is a number of slices, and a slice is a number of blocks, both
committed parameters. The core starts decoding on the start command, and from
then decodes pictures back to back. At each picture start it takes a copy of
the committed parameter set through a request and acknowledge with the register
file, so parameters never change inside a picture and are never taken half
written. If no parameter set has been committed, the core waits at the picture
start until one is.

Groups within a slice leave in order: block 0 groups 0 to 3, then block 1, and
so on. Slices and pictures follow each other with no marker in the output; the
receiver counts groups.

Picture rate
------------

The rate of one block every four cycles holds inside a slice, from the time
the link has carried the slice's 4 T initial words. Between slices the block
loses cycles: the slice end waits for the demultiplexer to write its
last word and flushes the FIFOs and windows, and the next slice pushes its
initial requests, four a cycle, and waits for the first word of every
substream. The link also carries, besides the data of each slice, the words
that its last requests asked for, about 4 T, which are dropped at the slice
end.

Over a whole picture the block must average at most 4.4 core cycles per block,
or 418 Mpixel/s. A 2560 x 1600 picture at 90 Hz has 369 Mpixel/s of active
pixels, so this leaves 11% of the frame time for blanking. The target is for
slices of at least 320 blocks (640 x 8 pixels, for example) at every fill
target in the range, with streams of up to 10 bits per pixel.

The block meets it for streams whose bits are spread over the substreams, and
misses it at high fill targets for streams whose bits sit mostly in one
substream, which the substream syntax allows and a luma-heavy stream gives.
The balance model orders a slice's initial requests in T rounds of substreams
0, 1, 2 and 3, and the demultiplexer takes at most one link word a core
cycle, so until the link has carried those 4 T words the heavy lane receives
one word in four, and its own requests wait behind the other substreams'
initial words. The miss is open. The table gives the highest fill target at
which each measured stream meets 4.4 and its figure at fill target 64, for
two pictures of three 320-block slices, each block with a transform header
without the flat flag, with link_valid and out_ready held high.

.. list-table::
   :header-rows: 1

   * - Stream
     - Bits per pixel
     - Releases 1.0 and 1.1 (8.695 / 10.416 ns)
     - Releases 1.2 to 1.4 (6.666 / 8.333 ns)
   * - spread over the substreams (testbench run picture_rate)
     - 9.76
     - 64, 4.234
     - 64, 4.234
   * - component 1 at k 6 or 7, components 2 and 3 skipped (testbench run
       picture_rate_heavy)
     - 9.31
     - 36, 4.648
     - 33, 4.695
   * - component 1 at k 4 or 5, components 2 and 3 at k 1
     - 9.82
     - 49, 4.499
     - 44, 4.545
   * - component 1 at k 4 or 5, components 2 and 3 skipped
     - 6.81
     - not measured, 4.495
     - not measured, 4.539

Every stream measured meets 4.4 at fill targets up to 33 at the grade's
clocks and up to 36 at those of releases 1.0 and 1.1, and the worst figure
measured above them is 4.695 and 4.648 cycles per block at fill target 64.
These are measurements of the streams above, not a bound for every stream.
A faster link alone does not restore the target: the stream at k 6 or 7
reads 4.495 with clk_link at 4 ns and the grade's clk_core.

Bit window
==========

Each lane keeps a window of WINDOW_BITS bits (a parameter of 96 to 160, set to
160 in the block) and a fill count, and a prefetch queue of up to seven 32-bit halves (three
and a half mux words) beyond the window. A read is issued when the halves held
after this cycle's merge, plus two for each read in flight, come to at most
five. Each cycle the window takes the next one or two halves that fit above its
fill, whatever word they came from. The decoder reads the window and the halves
being merged as one view, so a group can use bits merged in the same cycle.
With this rule the window holds at least WINDOW_BITS - 31 bits at every step
while its FIFO has data.

A component lane can take a group time when its window view holds at least 61
bits, and the header lane when it holds at least 29, whatever the next group's
size. The words of requests made after a slice's data pad every substream, so
this never waits at a slice end.

Pipeline and latency
====================

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at that edge
   * - 0
     - read issued to the SRAM (port B)
   * - 1
     - read data captured in the channel register
   * - 2
     - word merged into the window
   * - 3
     - group decoded into the group register
   * - 4
     - fields formatted and joined with the header
   * - 5
     - output register (out_valid)

When a lane is waiting for a word and out_ready is high, the first group that
uses the word leaves at edge 5, inside the bound of 7 cycles after its SRAM
read. The bound is stated for a word that its lane was waiting for. A word that
is prefetched while the window still holds older bits waits behind them, in a
run of skipped groups for hundreds of cycles, and this is correct operation.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - clk_core
     - 8.695 ns (115 MHz)
     - demultiplexer, SRAM FIFOs, lanes, output
   * - link
     - clk_link
     - 10.416 ns (96 MHz)
     - link FIFO write side
   * - config
     - clk_cfg
     - 40 ns (25 MHz)
     - register file

The three clocks are asynchronous to each other, and each may run slower than
its rated frequency. Each domain has its own
active-low reset, asserted asynchronously and released through a two-stage
synchronizer in its domain. A core or link reset also holds both sides of the
link FIFO and the core's side of every handshake with the register file, and
no port accepts a transfer while the logic behind it is in reset.

A config reset clears the register file, and the core sees it as the fall of
the start request, the picture acknowledge and the stream error acknowledge.
It also empties the first stage of the core's synchronizer of each of these
levels, so that a level that has not passed the first stage when the reset
begins is not passed on. The second stages, which the core's logic reads,
take the core reset alone, so each level falls for every reader at the same
clk_core edge. The committed set has no reset, because the core may be
copying it when a config reset begins; the reset clears COMMITTED, so the set
is not taken again before a commit has written it. No level or datum that the
running core samples therefore changes at an instant unrelated to clk_core,
whatever order the edges of one reset reach the flops in. The BUSY level of
the core is kept over a config reset too, since its synchronizer in the config
domain takes no config reset, so that after a config reset the register file
still sees a decoding core as busy. The core's stream error request is not
cleared by a config reset, so an event raised before it is delivered after
it. Releases 1.0 to 1.3 clear both stages of the core-side synchronizers and
the committed set with the config reset, which is a fault of theirs (Release
1.4).

A core or link reset reaches the register file through three synchronizers.
It empties the first stage of the BUSY synchronizer, whose second stage takes
no reset, so BUSY falls for every reader at one clk_cfg edge, the first after
the reset begins or the second when it begins within a setup time of the
first. It clears both stages of the core-up synchronizer (both domains out of
reset, which a start request needs) at once, so that no START is
acknowledged after the reset has begun. Its two readers, cfg_ack and the
start request, may see the fall at different edges, and either order gives
an outcome of the interface: the write is acknowledged as taken before the
reset or waits for its end, and the request is withdrawn by the next edge.
It clears both stages of the stream error request synchronizer with the
request, which ends a handshake whose flag is not yet set. err_ack takes the
config reset alone and follows the second stage one edge later, so
STREAM_ERROR, which is set while the second stage is high and err_ack low, is
never set again for a handshake whose flag was already set, whichever of the
two sees the fall first. The link reset clears both stages of its own
synchronizer in the config domain asynchronously. Its one reader is the
LINK_RESET flag, which takes the fall at the first clk_cfg edge after it or
at the second. Releases 1.1 to 1.4 clear err_ack with the core and link
resets too, so that it can fall before the request's second stage and set
the flag again (Release 1.5). Each reset alone has this effect:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_link_n
     - the link FIFO is emptied and link_ready is low. The core decoder is
       held in reset with it: SRAM FIFOs, request queue, counts and windows
       are flushed and out_valid is low. After the reset the core stays idle,
       and link_ready low, until the core has taken a start command. A start
       write that is still waiting for its acknowledge has its request
       withdrawn, and raised again after the reset. The status flag
       LINK_RESET is set. From release 1.1 a stream error event not yet
       delivered is lost, and STREAM_ERROR keeps its value.
   * - rst_core_n
     - decoder, request queue, SRAM FIFO pointers and output are cleared,
       out_valid is low, and the link FIFO is emptied. After the reset the
       core stays idle, and link_ready low, until the core has taken a start
       command. A start write that is still waiting for its acknowledge has
       its request withdrawn, and raised again after the reset. Registers
       keep their values. From release 1.1 a stream error event not yet
       delivered is lost, and STREAM_ERROR keeps its value.
   * - rst_cfg_n
     - registers return to their reset values, COMMITTED is cleared and no
       cfg_ack is given during the reset. The committed set keeps its
       contents, which are not taken again before a commit. The core finishes
       the picture in progress with its own copy of the parameters and waits
       for a commit before the next picture. While clk_core runs as the
       interface requires around a config reset (Ports), at a picture start
       it takes the set committed before the reset if the acknowledge had
       passed the first stage of the core's synchronizer when the reset
       began, and otherwise waits for a commit. A start request that had
       passed that stage is taken, and a START write held over the reset is
       acknowledged after it as a START to a decoding core. From release 1.1
       STREAM_ERROR is cleared, and a stream error event raised before or
       during the reset sets it after the reset.

A reset of the link or core domain alone loses mux words, and the link carries
no slice or picture marker, so the decoder never resumes mid-stream. Software
first restarts the receiver at a picture start and then writes the start
command. Because link_ready stays low from the reset until the core has taken
that command, no word that the receiver sent before its restart can wait in the
link FIFO, and the first word taken is the first word of the new picture. The
same holds after power-up.

Floorplan
=========

The block is one flat level. Its outline is a 3:2 rectangle with a keep-out of
a fifth of the die's width by a quarter of its height at the northeast corner,
where the chip's trim fuse bank sits. The keep-out is free of cells, wires and
grid on every layer.

Outline
-------

The outline follows from a starting utilization of 52%: standard cells and
macros over the core less the keep-out, with the padding of the manufacturability
rule left out. The core is set in from the die by 21 sites (10.08 um) on the
east and west and 3 rows (11.34 um) on the north and south, so that it starts
on the site and Metal5 track grids.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - standard-cell area after synthesis
     - 458,738 um2
     - measured, WINDOW_BITS = 160
   * - macro area
     - 1,205,201 um2
     - 8 x 685.49 x 219.77 um
   * - core less keep-out at 52%
     - 3,199,883 um2
     - (458,738 + 1,205,201) / 0.52
   * - core
     - 2,253.12 x 1,493.10 um
     - 3:2 die, keep-out share taken off
   * - die
     - 2,273.28 x 1,515.78 um
     - core plus margins
   * - keep-out inside the core
     - 445.0 x 370.4 um
     - a fifth of the width by a quarter of the height, on the site and row
       grids

The padding of one site on each side of every cell with five or more signal
pins adds about one point of utilization (53.05% at the start). The RTL change
after the freeze (RTL freeze, below) added 1,744 um2 of cells in the same
outline, for a starting utilization of 52.06%.

Macros and regions
------------------

The eight SRAMs stand as strips in two columns, bits 31:0 west and bits 63:32
east, and four rows, one per substream, from substream 0 at the north edge.
Rows 0 and 1 face each other across channel A and rows 2 and 3 across channel
B, so every row's pin edge meets a channel; rows 0 and 2 are placed R0 and rows
1 and 3 MX. Rows 1 and 2 stand back to back about 20 um apart, with no cell
rows between them. Each channel is about 120 um high and holds the read data
registers at the macro pins, the write data and address registers and the
tie-offs. The macro block starts about 160 um from the west edge of the core,
and the columns stand about 30 um apart.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west column, beside the link pins
     - link FIFO, demultiplexer, write bus to both channels
   * - macro block
     - eight SRAMs, channels A and B
   * - east region, below the keep-out
     - header lane and lane 1 beside channel A, lanes 2 and 3 beside
       channel B, output stage at the east edge
   * - south band
     - register file beside the register port pins, reset synchronizers, clock
       entry; as placed also the demultiplexer's balance queue, and bit window
       3 with lane 3

The regions are not fenced, and the placer follows the nets. The balance
queue (512 flip-flops) takes the reports of all four lanes and has no pin or
macro to stay near, so it settles in the south band between the west column
and the lanes. Bit window 3 and lane 3 form one loop and stay together there,
below row 3, whose pins face channel B. In the release 1.0 layout no path
gives a reason to move them (the whole sign-off run signoff-2026-12-20f): the
worst setup path that ends in the band has 1.561 ns of slack at the slow
corner (the 268th worst), against 1.192 ns for the block, and the worst hold
path there 0.192 ns at the fast corner, against 0.120 ns.

Every route over a macro runs on Metal5, since the macros block Metal1 to
Metal4, so vertical connections pass through the west column, the gap between
the columns or the east region. Soft placement blockages keep cells out of the
gap between the columns beside the macros.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - link_data, link_valid, link_ready
   * - east, below the keep-out
     - out_data, out_valid, out_ready
   * - south
     - cfg_*, clk_core, clk_link, clk_cfg, rst_core_n, rst_link_n, rst_cfg_n,
       scan_en, scan_mode, scan_in, scan_out

Signals route on Metal1 to Metal5. Metal5 and TopMetal1 carry the grid, and
TopMetal2 belongs to the chip.

Clock trees
===========

Each clock enters on the south edge. The core tree runs north between the macro
block and the east region and west along both channels to the SRAM clock pins
and the channel registers. Trunks above the leaf level route on Metal4 and
Metal5 only.

The SRAM read path is the tightest fixed path: 6.61 ns from clock to output at
the slow corner, 6.94 ns with the 5% late derate, into a channel register with
no logic before it. With 0.26 ns of uncertainty and about 0.35 ns of setup that
leaves about 1.1 ns at zero skew, so the SRAM clock pins are balanced with the
channel registers and not clocked early. The SRAM data and mask inputs need
about 1.0 ns of hold at the slow corner and 0.4 ns at the fast one, which delay
cells on those inputs provide inside more than 4 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - skew, per domain
     - 0.6 ns
   * - insertion delay
     - 2.7 ns
   * - clock pin slew at the typical corner
     - 150 ps

Power grid
==========

The grid is on Metal5 (east-west straps) and TopMetal1 (north-south straps),
with the block's supply pins on TopMetal1 for the chip's TopMetal2. Metal5
straps cross each macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!).

One Metal5 track in five is reserved across the whole block, counted from the
block's first Metal5 track, so every Metal5 strap, via landing and pin stays off
those tracks. A row is nine Metal5 tracks high (3.78 um at a 0.42 um pitch), so
the reserved pattern repeats every five rows. A rail on a reserved track or
beside one cannot take a via stack with a Metal5 landing. Only the rails that
are clear of reserved tracks stack to the grid, and every other rail is tied to
a clear rail of the same net two rows away by short Metal2 stitches beside each
TopMetal1 strap. The static IR drop limit is 3% per rail, shared with the chip
level.

Manufacturability rules
=======================

.. list-table::
   :header-rows: 1

   * - Rule
     - Design
     - Check
   * - clock trunks above the leaf level on Metal4 and Metal5 only
     - layer range Metal4 to Metal5 set on every clock net above the leaf
       level before routing; each Metal1 trunk pin given a via stack to
       Metal4 on the track grid, with Metal4 kept clear beside it while the
       detailed router runs, up to four more rounds of new stacks for nets
       that the router still took below Metal4, and a drawn Metal4 path
       between the two stacks of a two-pin net left after them; sg13g2_buf_1 and
       sg13g2_buf_2, whose input and output stacks stand too close, left out
       of the tree
     - count of trunk wires below Metal4
   * - cells with five or more signal pins padded by one site each side
     - placement padding on every such master, found from the LEF by pin
       count, before every legalization
     - count of padding violations
   * - one Metal5 track in five empty
     - routing obstructions on every reserved track; grid and pins drawn off
       them
     - count of block shapes on or beside reserved tracks

Scan and clock gating
=====================

Every flip-flop is a scan flip-flop. The eight chains are stitched by location
after a first placement: chains 0 to 5 in the core domain, chain 6 in the link
domain and chain 7 in the config domain, so no chain crosses a clock domain and
none needs a lockup latch. No chain ends on a synchronizer's first stage.
Clock gates are sg13g2_slgcp_1 behind the clock_gate wrapper, with their test
enable on scan_en. scan_mode bypasses the reset synchronizers, so that resets
come from the ports in test.

In scan shift (mode shift) all three clocks run at 40 ns from their own ports,
with scan_en and scan_mode at 1. The tester drives scan_in and strobes scan_out
beside the register port at the same 25 MHz, so the scan ports take the
register port's budget of 18 ns in and out. The other ports keep their
functional budgets in shift.

RTL freeze
==========

The RTL was frozen at commit 41ae962, with WINDOW_BITS = 160. The outline is
fixed from the cell area measured after that synthesis, as the Floorplan
section derives it. Later RTL changes need a reason from a report, a review or
a failing test, and the same review as the plan.

The RTL changed after the freeze, at commits 12a8f60 and f790620, after a second review
of the plan showed cases that lost a start command, mixed two parameter sets or
took old link words after a reset (the Design review document, rows DR-13 to
DR-18). The change keeps link_ready low until the core has taken a start
command, acknowledges START and COMMIT writes only once they have taken effect,
and lowers the fill target limit to 64. Synthesis then gave 31,532 cells
against 31,366 before. The outline was kept: the floorplan sizes it from the
cell area measured at the freeze.

At commit e7e45bf, before release 1.0, the BUSY synchronizer of the register
file stopped being cleared by a config reset, so that a START write held over
that reset while the core decodes is acknowledged (the Design review
document, row DR-19). Synthesis then gave 31,422 cells, in the same outline.

Release 1.1
===========

Release 1.0 decodes a block header with the reserved mode code 3 as transform
mode and reports nothing, though only a corrupted stream or a parameter set
that does not match the stream gives such a header. Release 1.1 reports it to
firmware in STATUS.STREAM_ERROR and adds a REVISION register, with the output
words unchanged. The interface gives the registers, the set time and the
outcome of each reset.

The request came after hand-off, so release 1.1 is a functional ECO on the
routed database of release 1.0. The frozen design stays as it is: rtl/, tb/,
constraints/, flow/ and the release 1.0 sign-off configuration are unchanged,
and make still builds release 1.0 from them. The change is a set of patches in
eco/stream_error/, which make applies to a copy of the sources, and a layout
stage that edits the release 1.0 database.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
   * - RTL
     - error_request in the core domain (a header step flop, err_req, the
       pending flop and the acknowledge synchronizer); in reg_port the request
       synchronizer, err_ack as its third flop, the STREAM_ERROR flag and the
       REVISION read
   * - constraints
     - err_req and err_ack bounded by one core period like the other handshake
       levels, with no hold check
   * - layout
     - 9 scan flops and 30 gates placed in free sites, one clock leaf buffer,
       and the repair's buffers; no start cell moved or resized
   * - sign-off
     - its own configuration, with the release 1.0 layout as frozen start

Detection
---------

group_index leaves 0 only at the advance that parses a block header, so the
core marks the cycle after group 0 was taken with the header_step flop. In that
cycle hdr_mode holds the header's mode code, and a code of 3 raises the event.
The event costs one clk_core cycle against a decode of the mode field itself,
and it reads only registers, so the ECO attaches it to register outputs that
the layout names.

Crossing and resets
-------------------

The event crosses to the config domain by a four-phase handshake built like
the start and picture handshakes. The core holds err_req until its two-stage
synchronized acknowledge is high. An event that arrives while a handshake is
in flight sets the pending flop, which raises err_req again once the
acknowledge has fallen, so events merge, as a sticky flag allows. In the
config domain err_req passes a two-stage synchronizer and a third flop, err_ack.
STREAM_ERROR is set from the second stage while err_ack is still low, so no
logic reads a first stage.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - rst_core_n or rst_link_n
     - err_req, the pending flop and the core's acknowledge synchronizer with
       the core, and the config side's request synchronizer and err_ack
       asynchronously, so that no handshake restarts against a stale
       acknowledge
   * - rst_cfg_n
     - STREAM_ERROR, the config side's request synchronizer and err_ack, and
       in releases 1.1 to 1.3 the core's acknowledge synchronizer; err_req and
       the pending flop are left alone, so that an event raised before the
       reset is delivered after it

The config side's flops leave the core reset with err_req low, because the
core's reset synchronizer releases err_req at least two clk_core cycles later,
so their release needs no synchronizer of its own.

Placement and clocking
----------------------

The core side stands beside the header lane's mode register in the east
region, and the config side beside the register file's read data in the south
band, which holds the status read mux. err_req and err_ack therefore run about
1.7 mm between them, and the header step logic takes group_index from the
sequencer and the config reset's copy for the core from the start handshake's
synchronizer, about 1.3 and 1.5 mm away. Repair buffers these nets.

Every new flop is clocked from a leaf net that no clock gate drives, because
the gated register clocks beside the read mux open only on parameter writes.
The clk_cfg leaves there have room under the fanout limit of 8. Every clk_core
leaf beside the header lane already drives 8 flops, so the core side gets a
leaf buffer of its own, on a branch net of the same depth as the mode
register's branch, and its flops see the clock when their neighbours do.

Release 1.2, the 150 MHz grade
==============================

The timing controller is to drive a 2560 x 1600 panel at 120 Hz. With reduced
blanking (CVT-RB2, 2,640 x 1,694 total) that is 536.7 Mpixel/s, or 33.5 million
blocks a second. At the whole-picture bound of 4.4 core cycles per block the
core clock must run at 147.6 MHz or more, so the grade runs it at 150 MHz.
That holds for the streams that meet the bound (Picture rate). A stream with
its bits mostly in one substream at fill target 64 takes up to 4.695 cycles
per block, or 511 Mpixel/s at 150 MHz, short of the panel's 536.7; the
measured streams give the panel's rate at fill targets up to 33.
The grade is a new implementation of release 1.1 from its RTL, signed off as
vdcm_edec_150. Its function, register map, REVISION value, port budgets,
uncertainties, manufacturability rules, outline, keep-out, pins and pin order
are release 1.1's, so the chip takes it in the same place.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
   * - core
     - clk_core
     - 6.666 ns (150 MHz)
     - 40 ns
   * - link
     - clk_link
     - 8.333 ns (120 MHz)
     - 40 ns
   * - config
     - clk_cfg
     - 40 ns (25 MHz)
     - 40 ns

The link clock rises with the core clock. The testbench's whole-picture case
(fill target 64, 9.76 bits per pixel) carries 3.236 link words per block, so
33.5 million blocks a second need 108.5 million link words a second, more than
a 96 MHz link gives. At 120 MHz the link leaves 4.05 core cycles of link time
per block. The link clock comes from the receiver, so the chip must raise the
receiver's output clock with it.

Every max-delay bound of the crossing constraints is one period of its capture
clock, taken from the clock's period in the constraints.

Memories
--------

Each substream keeps its FIFO in two RM_IHPSG13_2P_256x32_c2_bm_bist macros
(256 words of 64 bits), in place of the two 512x32 macros of release 1.1. The
512x32 macro's read path does not fit the grade's period: its clock to output
is 6.56 ns at the slow corner, 6.89 ns with the late derate, and closing it by
an earlier SRAM clock would break the 0.6 ns skew limit over register and SRAM
clock pins. The 256x32 macro's clock to output is 5.25 ns, which leaves about
0.5 ns of slack at zero skew into the channel register.

256 words hold every substream, because the balance model bounds what a
substream can hold. The count c[s] of the Counts and requests section is at
most 64 T + 63 bits after each group time's requests, and the bits of a
substream's words in the request queue, the link FIFO, the write register, the
SRAM FIFO, the reads in flight, the prefetch queue and the window never exceed
it, because a consumed bit leaves the window before its report lowers the
count. The count takes a group time's bits one cycle after the window shifts,
so it still covers the window view of the cycle before (the window and the
halves merged in that cycle). While the SRAM FIFO holds two words or more,
that view holds at least WINDOW_BITS - 31 = 129 bits (the Bit window section),
and the prefetch queue and the reads in flight hold at least six halves, 192
bits, so the FIFO holds at most

   (64 T + 63 - 129 - 192) / 64, rounded down, = T - 5 words,

59 words at the highest fill target of 64. A simulation-only assertion in the
RTL checks this bound for the fill target that the core is using. The
testbench's picture_rate and biggroups runs at fill target 64 reach it in
every substream, and an RTL copy whose assertion allows one word fewer fails
both runs.

Read issue
----------

The read port's enable comes from a register that is high whenever a read may
be wanted in the next cycle, and the read address from the read address
register, so no decision logic reaches the macro pins. The window's read
decision, which release 1.1 took to the macro's enable, now only advances the
read address and marks the read data valid, at the same edge as before. The
refill loop therefore keeps its cycles, and the fill target range of 12 to 64
words stands. A read that the window does not take reads a word that stays in
the FIFO and is read again, so it costs only the read's power.

Cycle relations
---------------

Every cycle relation that the interface states at the ports is release 1.1's.
A block's group 0 word is put on out_data at the second clk_core edge after its
parse edge, and the stream error request rises at the clk_core edge after the
parse edge, so the set times of the interface hold with the grade's periods.

Lane loop
---------

The lane loop keeps release 1.1's structure and one group per lane per cycle.
Synthesis at the grade's period sizes it for 6.666 ns, and at placement
(slow corner, 5% OCV, ideal clocks, wires estimated on Metal3) the header loop
takes 5.430 ns and the component loops at most 5.256 ns, against 6.455 and
6.602 ns in release 1.1.

Floorplan
---------

The outline, keep-out, reserved Metal5 tracks, power grid, pins and pin order
are release 1.1's, supply pins included. The 256x32 strips keep the four rows
by substream and their orientations, and the height that they free goes to
the channels, 355 um for channel A and 390 um for channel B, which hold the
windows beside their read data registers. The south band is 170 um high. The
gap between the two SRAM columns is about 57 um and holds no rows, and the
columns stand at least 8 um clear of the TopMetal1 straps. The starting
utilization in the frozen outline is 38.4%, padding excluded.

Release 1.3, port B reads on demand
===================================

Release 1.2 reads port B of both macros of a substream in every cycle in
which the FIFO holds a word, because its read enable is registered a cycle
ahead of the window's decision. In the workload run the window takes a word in
about one cycle in seven, so most reads return a word that was read before,
and the macros take 20.65 mW of the grade's 64.0 mW at the sign-off power
check's corner. Release 1.3 reads each waiting word once. Its ports, register
map, REVISION value (0x00000101), cycle relations, outline and pins are
release 1.2's, and it is an ECO on the routed release 1.2 database, signed off
as vdcm_edec_150_eco1.

Why B_DOUT holds
----------------

In the operation table of the macro's datasheet (RM_IHPSG13_2P_256x32_c2_bm_bist
datasheet, section "Operation Tables"), B_MEN low is a no-operation whatever
B_REN and B_WEN are, and its timing diagrams (section "Timing Diagrams") show
B_DOUT keeping the last word through a no-operation cycle. The kit's
behavioural model drives B_DOUT only on a read. Port A never writes the word at
the read pointer while it waits, since the write pointer stays word_count
words ahead of it and the count stays below 256. A word that B_DOUT holds
therefore stays valid until port B reads again.

Read rule
---------

readable is release 1.2's: the FIFO holds a word after this cycle. It sees
this cycle's write, take (rd_req) and flush, so rd_ready, its register, is
high exactly while the word count is nonzero.

.. list-table::
   :header-rows: 1

   * - Signal
     - Release 1.2
     - Release 1.3
   * - rd_ready (to the window)
     - register of readable
     - unchanged
   * - held
     - none
     - register: set when port B read (read_enable) with rd_ready high and
       the window did not take the word; kept while neither a take nor a
       flush comes; cleared by a take, a flush and reset
   * - read_enable (B_MEN and B_REN of both macros)
     - register of readable
     - register of readable and (rd_req or not (read_enable or held))
   * - rd_addr, word_count, rd_valid, rd_data
     - as now
     - unchanged

held means that B_DOUT holds the word at the read pointer. Its set is
qualified by rd_ready, the registered nonzero word count, so a read of an
empty FIFO can never mark a word as held. After a take the read pointer has
moved and the next word is read at once, as in release 1.2. A word that
arrives in an empty FIFO is read in the cycle after its write, the first in
which the window may take it. Either way a word taken at edge t is on B_DOUT
after edge t and in rd_data with rd_valid after edge t + 2, as in release 1.2,
so every port sees release 1.2's values in every cycle in functional mode.

Simulation-only assertions in the RTL state the rule apart from its
equations: held only over a waiting word, rd_ready only with a read under way
or a held word, read_enable only with a nonzero word count, and at most one
port B read of an address between two takes, counted by a register of its own.

Reads per word taken
--------------------

Each word is read once between reaching the read pointer and its take. The
only other reads are of words that a flush or a reset drops before their take.
Port B therefore reads about once per word taken, against about six per word
in release 1.2's workload run. The run record of the ECO gives the measured
figures.

Scan chains
-----------

Each held register joins the core chain of its FIFO's read_enable register,
just ahead of it, so four core chains grow by one flop and no chain end moves.
The claim that every port sees release 1.2's values holds in functional mode
only: release 1.2's scan patterns do not fit release 1.3, whose patterns come
from its own netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Release 1.2
     - Release 1.3
   * - 0, 3, 4, 5
     - core
     - 626
     - 627
   * - 1, 2
     - core
     - 626
     - 626
   * - 6
     - link
     - 533
     - 533
   * - 7
     - config
     - 135
     - 135

The ECO
-------

The grade's sources, constraints, flow and sign-off configuration stay as they
are, so make still builds release 1.2. The RTL change is a patch in
eco/read_on_demand/, which make applies to a copy of the grade's sources. The
ECO stage on the routed release 1.2 database first follows each macro's B_MEN
and B_REN back through buffers to their register and stops unless it is
read_enable, drives only the four read pins and the scan input of the next
flop in its chain, and is a register apart from rd_ready. It then places each
FIFO's held register and its five gates in free sites beside read_enable,
changes read_enable's input, and stitches held into the chain. The window's
take reaches the new gates as read_issued's input, rd_req and not flush,
which equals rd_req wherever readable is high. read_enable's leaf net already
drives the fanout limit of 8 flops, so held takes a leaf buffer of its own on
the branch net that drives read_enable's leaf buffer, at the same depth and
with no clock gate. Repair may add cells but moves none; the touched nets are
routed again and the layout is filled.

Release 1.4, config reset kept from running core logic
======================================================

In releases 1.0 to 1.3 the synchronized config reset clears both stages of
the core's synchronizers of the start and picture handshakes and, from
release 1.1, of the stream error acknowledge, through an AND with the core
reset, and it clears the committed set in the register file. The paths are
bounded by the crossing constraints but not ordered, and the sequencer and
the error request keep running through a config reset. When the clear of the
committed set comes first at the edge at which the sequencer copies it, the
core takes the reset values (16 blocks a slice, one slice, fill target 16)
and decodes the rest of the stream wrongly until a core reset. When the clear
of a second stage comes at an edge, flops that read it can disagree: the
sequencer can drop its picture request and stay in its copy state, or mark
itself busy and stay idle, and either hangs the core with BUSY at 1; the
error request can drop both its request and the pending event. Release 1.4
mends this with an ECO on the routed release 1.3 database. Its ports, pins,
register map, REVISION value (0x00000101), rated clocks and scan chains are
release 1.3's.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4
   * - RTL
     - the start and picture synchronizers and the error request's
       acknowledge synchronizer are sync_2ff_clear: the config reset empties
       the first stage, and the second stage takes the core reset alone; the
       committed set has no reset, and its clock gate opens on a commit write
       alone
   * - constraints
     - unchanged but for comments; the bound from the config reset
       synchronizer to clk_core now ends at the three first stages
   * - layout
     - a buffer from the core reset driving the three second stages' reset
       pins, six tie cells holding the committed set's 41 reset pins high,
       the clock gate's enable taken from a copy of the commit write; the
       gate enable's NAND and two reset buffers that fed only the committed
       set are removed
   * - sign-off
     - its own configuration, vdcm_edec_150_eco2, with the release 1.3 layout
       as frozen start

A first stage changes at the reset's own instant, but only the second stage
reads it, as it reads the first stage's possibly metastable output in normal
operation. The second stage changes at clk_core edges only, so the sequencer
and the error request see each level fall at one edge. While clk_core runs,
and not slower than clk_cfg, from the start of a config reset to the third
clk_cfg edge after its release (interface, Ports), the committed set cannot
change under a copy: only a COMMIT writes it, and the register file holds a
COMMIT back while the set is held for the core. A copy that is still pending
when the reset drops that hold then comes at least one clk_cfg period before
the first COMMIT that can follow the reset. A config reset at a picture start
lets the core copy the set committed before the reset, when the acknowledge
had passed the first stage, or wait for the commit after the reset, when it
had not.

A stream error request whose acknowledge has passed the first stage of its
synchronizer when the reset begins is taken as delivered. A header whose flag
was set less than two clk_core periods before rst_cfg_n falls can still hold
its request, and sets the flag once more after the reset; one whose flag was
set earlier is cleared by the reset and not set again. In releases 1.1 to
1.3 the interface gives four clk_core periods.

The testbench checks the change on a copy of the top level in which the
config reset reaches everything but the register file 3 ns late, standing in
for a layout, with rst_cfg_n asserted from 0.1 to 4.0 ns before the copy edge
of the first picture and before the take of START: every output word must
equal the model's and the run must end.

Release 1.5, reset crossings mended
===================================

Release 1.4 has two faults at resets. The first is at a config reset that
meets a START write. When the reset begins after the start request has
passed the first stage of the core's synchronizer, the second stage holds it,
and the sequencer takes the command at its next clk_core edge, while the
register file has dropped the request. With cfg_req still high the
register file samples the write again at the third clk_cfg edge after
rst_cfg_n rises. If BUSY has reached it by then, the write is acknowledged as
a START to a decoding core. Otherwise it raises a new start request, which
the sequencer, answering only in IDLE, never acknowledges. cfg_ack then stays
low until a core or link reset, and every later register access waits behind
the write. BUSY comes late only when a clk_cfg edge falls between the end of
the reset and the take. The take comes at most three clk_core periods after
the clk_cfg edge that raised the request, so this needs three clk_core
periods longer than one clk_cfg period (clk_core below about 75 MHz), or a
clk_core stopped before the take. In the case seen, with clk_core at
25.759 ns, clk_link at 8.333 ns and clk_cfg at 40 ns, the request was raised
at a clk_cfg edge at 27,091.839 ns. It passed the core's first stage at
27,094.043 ns and its second at 27,119.802 ns. rst_cfg_n was low from
27,125.423 to 27,129.201 ns, the next clk_cfg edge came at 27,131.839 ns, and
the core took the command at 27,145.561 ns and decoded, with cfg_ack never
rising. Releases 1.0 to 1.3 pass this case, because their config reset clears
both stages and the core does not take the request.

The second is at a core or link reset. In releases 1.1 to 1.4 such a reset
clears the register file's stream error request synchronizer and err_ack
asynchronously, while STREAM_ERROR, which only the config reset clears, keeps
running and is set on the synchronized request high and err_ack low. Nothing
orders the two clears. A copy of release 1.4's top level in which the core
reset's clear reaches the request synchronizer 3 ns after err_ack shows the
fault at the grade's clocks. STREAM_ERROR is set at clk_cfg edge A, where
err_ack rises, and the core lowers its request three clk_core edges later. A
STATUS write of 0x20 sampled at A+1 clears the flag while the synchronized
request is still 1, and rst_core_n is asserted 1 ns before A+2. At A+2 the
synchronized request is still 1 and err_ack already 0, so the flag is set
again, and a STATUS read after the reset returns 0x00000020. With both clears
at one instant it returns 0. The same resets clear the BUSY synchronizer,
whose output several flops of the register file read, at an instant unrelated
to clk_cfg.

Release 1.5 mends both with an ECO on the routed release 1.4 database. Its
ports, pins, register map, REVISION value (0x00000101), rated clocks and scan
chains are release 1.4's.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.5
   * - RTL
     - the sequencer's start acknowledge follows the start request one
       clk_core edge later in every state, and the core still takes a START
       only in IDLE; the register file's BUSY synchronizer is
       sync_2ff_clear, whose first stage a core or link reset empties and
       whose second stage has no reset; err_ack takes the config reset alone
   * - constraints
     - release 1.4's
   * - layout
     - an ECO on the routed release 1.4 layout: one tie cell added, the two
       gates of the old acknowledge logic removed, no cell moved
   * - sign-off
     - its own configuration, vdcm_edec_150_eco3

A start request that meets a decoding core is now answered and has no effect,
since the core takes a START only in IDLE, which sets BUSY. Such a request
arises only when a config reset made the register file drop a request that
the core then took, so the write of that START is acknowledged after the
reset, at the first clk_cfg edge that samples it or after one more request
round trip. In IDLE the acknowledge rises and falls at the same edges as in
release 1.4, so the START acknowledge times of the interface stand.

A core or link reset now changes three levels that the register file reads,
and each change reaches its readers in a way that no order breaks.

.. list-table::
   :header-rows: 1

   * - Level
     - Clear at a core or link reset
     - Readers and outcome
   * - BUSY
     - first stage only
     - the second stage alone reads the cleared stage, so BUSY falls for
       cfg_ack, the start request and the STATUS read at one clk_cfg edge,
       the first after the reset begins or the second
   * - core-up
     - both stages, at once
     - cfg_ack and the start request. If cfg_ack sees the fall first, the
       write waits for the end of the reset; if it sees it an edge later,
       the write is acknowledged as taken before the reset. The request is
       withdrawn at that edge or the next, while the core is in reset, and
       raised again only after both resets have ended
   * - synchronized stream error request
     - both stages, at once, with the request
     - STREAM_ERROR and err_ack. The flag is set only while the second stage
       is high and err_ack low, and err_ack, which only the config reset
       clears, follows the second stage one edge later. A flag already set
       for the handshake is never set again, whichever of the two sees the
       fall first, and a handshake whose flag is not yet set ends with the
       event lost, as the interface gives it
   * - LINK_RESET level
     - both stages of the link reset synchronizer, at once
     - the LINK_RESET flag alone, which is set at the edge at which it sees
       the fall or at the next

core-up must fall at once because no START may be acknowledged once a core
or link reset has begun. The register file still raises its start request at
the first clk_cfg edge that samples the write, but not before the third
clk_cfg edge after the later of rst_core_n and rst_link_n rises. The core
raises a stream error request only while its synchronized acknowledge is
low. After a core reset that synchronizer shows err_ack within two clk_core
edges, in which the idle core parses no header, so no handshake restarts
against a stale acknowledge. The port traces of the twelve runs of the
locked testbench equal release 1.4's at every clock edge.

Two testbench cases check the change. make rcx-start-test writes START to an
idle core at clk_core 25.759 ns with a config reset pulse of a few ns between
the second and third clk_core edges after the request, and release 1.4 fails
it (make rcx-start-before). make rcx-error-test runs the stream error case
above on a copy of the top level whose request synchronizer clear comes 3 ns
late, and release 1.4 fails it (make rcx-error-before).
