=========================
vdcm_edec interface
=========================

This document gives every port and register of vdcm_edec and what is seen at
them, fully enough to verify the block from. The stream syntax, the balance
model and the output word layout are in the vdcm_edec specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 115 MHz
   * - clk_link
     - in
     - 1
     -
     - south
     - link clock, 96 MHz
   * - clk_cfg
     - in
     - 1
     -
     - south
     - register port clock, 25 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - rst_link_n
     - in
     - 1
     - async
     - south
     - link domain reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - south
     - config domain reset, active low
   * - link_data
     - in
     - 64
     - clk_link
     - west
     - mux word
   * - link_valid
     - in
     - 1
     - clk_link
     - west
     - link_data holds a mux word
   * - link_ready
     - out
     - 1
     - clk_link
     - west
     - the block takes the word in this cycle
   * - out_data
     - out
     - 160
     - clk_core
     - east
     - one group of each component with its header fields
   * - out_valid
     - out
     - 1
     - clk_core
     - east
     - out_data holds a word
   * - out_ready
     - in
     - 1
     - clk_core
     - east
     - the reconstruction block takes the word in this cycle
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - south
     - register access request
   * - cfg_write
     - in
     - 1
     - clk_cfg
     - south
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 16
     - clk_cfg
     - south
     - byte address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - south
     - write data
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - south
     - read data, valid while cfg_ack is high
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - south
     - access done
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable; also enables every clock gate
   * - scan_mode
     - in
     - 1
     -
     - south
     - test mode; resets come from the ports
   * - scan_in
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - south
     - scan chain outputs

In functional use scan_en and scan_mode are held at 0. Each clock may run
slower than its rated frequency; timing is closed at the rated ones. A clock
may also stop between edges for any time. From the assertion of rst_cfg_n
until the third clk_cfg edge after its release, clk_core must run, and not
slower than clk_cfg. Within that limit nothing is lost, and what waits on a
stopped clock, such as a picture start on clk_cfg, waits with it.

Link input
==========

A transfer takes place on each rising edge of clk_link at which link_valid and
link_ready are both high. link_ready is low while rst_link_n or rst_core_n is
asserted, and after power-up or either reset until the core has taken a start
command. It is also low while the 8-entry link FIFO is full. link_data must hold its word while link_valid is high and
link_ready is low. link_valid may fall before its word is taken, and only a
word that is taken counts. The words are taken in order and carry no marker: their
meaning follows from the balance model alone.

Output
======

A word is transferred on each rising edge of clk_core at which out_valid and
out_ready are both high. Once out_valid is high it stays high, with out_data
unchanged, until the word is taken. out_valid is low during and after a reset
of the core or link domain until decoding restarts. out_ready may be low for
any number of cycles. The words follow each other in the order of the groups:
block 0 groups 0 to 3, block 1 groups 0 to 3, and so on through every slice of
every picture.

Register port
=============

Handshake
---------

The port uses a four-phase request and acknowledge on clk_cfg. The requester
raises cfg_req with cfg_write, cfg_addr and cfg_wdata, and holds them until it
sees cfg_ack high. The block samples cfg_req high while cfg_ack is low, carries
out the access at that edge and raises cfg_ack at the same edge, with cfg_rdata
valid for a read. Two writes can wait before they are carried out: a START
write until the core has taken the command, and a COMMIT write while the
committed set is held for the core's copy. Until then cfg_ack stays low and the
write has no effect. cfg_ack stays high while cfg_req stays high. After cfg_req
falls, cfg_ack falls at the next edge, and a new request is sampled only when
cfg_ack is low. cfg_rdata is 0 outside a read acknowledge. No cfg_ack is given
while rst_cfg_n is asserted. Every access is acknowledged, at mapped and
unmapped addresses alike.

The end of a config reset reaches the register file through a two-stage
synchronizer, so the first clk_cfg edge that samples cfg_req after rst_cfg_n
rises is the third, or the fourth when rst_cfg_n rises within a flop's recovery
time of an edge. A write whose cfg_req is still high then is carried out as a
new request. STATUS.BUSY is not cleared by a config reset and shows the core's
state from that edge on.

Register map
------------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes. An unmapped address reads 0 and ignores writes. An address that
is not a multiple of 4 is unmapped. Release 1.0 has
neither REVISION nor STATUS.STREAM_ERROR: there 0x001C is unmapped and STATUS
bit 5 reads 0, so firmware tells the releases apart by reading REVISION.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x45444543
     - 31:0 block identifier
   * - 0x0004
     - SLICE_BLOCKS
     - RW
     - 0x00000010
     - 15:0 blocks per slice; 0 is taken as 1 when committed
   * - 0x0008
     - PICTURE_SLICES
     - RW
     - 0x00000001
     - 15:0 slices per picture; 0 is taken as 1 when committed
   * - 0x000C
     - FILL_TARGET
     - RW
     - 0x00000010
     - 8:0 fill target in mux words; clamped to 12 to 64 when committed
   * - 0x0010
     - COMMIT
     - WO
     - 0
     - 0 write 1 to commit the parameter set
   * - 0x0014
     - START
     - WO
     - 0
     - 0 write 1 to issue the start command
   * - 0x0018
     - STATUS
     - RO, W1C
     - 0, BUSY aside
     - see below
   * - 0x001C
     - REVISION
     - RO
     - 0x00000101
     - 31:0 design release, 0x00000101 for release 1.1

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - COMMITTED
     - a committed parameter set is valid
   * - 3
     - BUSY
     - the core has taken a start command and is decoding
   * - 4
     - LINK_RESET
     - the link domain has been reset; write 1 to clear
   * - 5
     - STREAM_ERROR
     - the core has parsed a block header with the reserved mode code 3; write
       1 to clear

BUSY is the core's state through a two-stage synchronizer, so it can trail the
core by up to three clk_cfg cycles. A core or link reset clears it at the
first clk_cfg edge after the reset begins, or at the second when the reset
begins within a setup time of the first, and a config reset does not clear
it. A STATUS read returns the value registered before the edge that samples
it. LINK_RESET is set while rst_link_n is asserted and stays set until
software writes 1 to it; a write of 1 while the link is still in reset leaves
it set. LINK_RESET is set at the first clk_cfg edge after rst_link_n falls, or
at the second when the fall comes within a setup time of the first, and a
write of 1 sampled before the third clk_cfg edge after rst_link_n rises leaves
it set. At
power-up LINK_RESET therefore reads 1 only when rst_link_n is released after
the first clk_cfg edge that follows the release of rst_cfg_n, and software
clears it before its first start command.

Commit and picture start
------------------------

A write of 1 to COMMIT copies SLICE_BLOCKS, PICTURE_SLICES and FILL_TARGET into
the committed set, with 0 replaced by 1 and the fill target clamped, and sets
COMMITTED. Writes to the three parameter registers change only the working
registers, at any time, and take effect at the next commit. A write of 0 to
COMMIT has no effect.

At each picture start the core raises a request for the committed set. The
register file answers it only while COMMITTED is 1, and holds the committed set
still from the request to the end of its acknowledge. A COMMIT write that
arrives in that time waits, with cfg_ack low, until the acknowledge has ended.
While COMMITTED is 0 nothing is held: a COMMIT is carried out at once, and the
waiting core takes that set.
The copy is made at the edge at which cfg_ack rises, so it takes the working
registers as they were before the COMMIT write, and no later parameter write
can join it. The core takes the set committed before its request, and the new
set applies from the next picture. A reset of the config domain clears
COMMITTED: the core finishes the picture in progress with its own copy and
waits at the next picture start for a commit. A config reset at the picture
start itself lets the core take the set committed before the reset or wait
for a commit, never the registers' reset values.

Start command
-------------

A write of 1 to START asks the core to start. The core takes the command when
it is idle and the core and link domains are both out of reset, which sets
BUSY, starts the first picture and lets link_ready rise. cfg_ack is raised once
the core has taken the command, so an acknowledged START has always been
taken. While the core or link domain is in reset the write waits, and it is
taken after both resets have ended. A reset of either domain while the write
waits withdraws its request, even one that the core has just taken, and the
write then waits for the end of that reset. A START write while the core is
already decoding (BUSY) is acknowledged at once and has no effect, and so is
a write of 0.

A config reset withdraws the request as well, and a START write whose cfg_req
stays high is carried out as a new request once the reset has ended. When the
request had passed the first stage of the core's synchronizer as the reset
began, the core takes the command at its next clk_core edge. The write is
then acknowledged as a START to a decoding core, at the first clk_cfg edge
that samples it if BUSY has reached the register file by then, and otherwise
after a start request round trip, which the decoding core answers.

After a reset of the core or link domain, software restarts the receiver at a
picture start and then writes START. link_ready stays low until the core has
taken the command, so the first word taken is the first of the new picture.

A START write that the core takes is acknowledged after a round trip through
two-stage synchronizers in both directions. The register file raises its start
request at the first clk_cfg edge that samples the write, but not before the
third clk_cfg edge after the later of rst_core_n and rst_link_n rises, since
the end of those resets reaches it through a two-stage synchronizer. Counted
from the edge that raises the request (edge 0), the stages are:

.. list-table::
   :header-rows: 1

   * - clk_cfg edge
     - Registered at that edge
   * - 0
     - start request raised
   * - 0 to 1
     - request taken through the core's two-stage synchronizer, and the core's
       acknowledge raised with BUSY, 2 to 3 clk_core cycles after edge 0
   * - 1
     - first synchronizer stage of the acknowledge
   * - 2
     - second synchronizer stage
   * - 3
     - cfg_ack raised and the start request lowered

This gives the following acknowledge times at the rated clocks.

.. list-table::
   :header-rows: 1

   * - START write of 1
     - Counted from
     - cfg_ack rises at
     - Least
     - Most
   * - to an idle core, with the core and link domains out of reset
     - the clk_cfg edge that first samples the write
     - the third clk_cfg edge after it
     - 3 cycles
     - 3 cycles
   * - waiting for a core or link reset, or first sampled at most three
       clk_cfg edges after it ends
     - the later of rst_core_n and rst_link_n rising
     - the sixth clk_cfg edge after it
     - 5 cycles
     - 6 cycles
   * - while the core is decoding (BUSY)
     - the clk_cfg edge that first samples the write
     - that edge
     - 0 cycles
     - 0 cycles
   * - held over a config reset while the core is decoding
     - rst_cfg_n rising
     - the third clk_cfg edge after it
     - 2 cycles
     - 3 cycles
   * - held over a config reset, its request past the first stage of the
       core's synchronizer
     - rst_cfg_n rising
     - the third clk_cfg edge after it if BUSY has reached the register file
       by then, and otherwise the sixth
     - 2 cycles
     - 6 cycles

The phase of the reset end against clk_cfg gives the range of the second row.
A reset end within a flop's recovery time of a clk_cfg edge can be taken one
edge later, which adds at most that recovery time to the most. The phase
between clk_core and clk_cfg changes nothing at the rated clocks, because the
core's part (17.4 to 26.1 ns) ends well inside one clk_cfg cycle of 40 ns, and
the core's own reset synchronizer has ended long before the request arrives.

The counts hold whenever three clk_core cycles, plus a flop's delay and setup
time, are shorter than one clk_cfg cycle, so a slower clk_cfg keeps them. Since
each clock may run slower than its rating, clk_core can break this condition
(below about 75 MHz with clk_cfg at 25 MHz). Every clk_cfg edge that falls
within the core's part then delays cfg_ack by one edge. With clock periods
Tcore and Tcfg, cfg_ack then rises at least 3 + floor(2 Tcore / Tcfg) and at
most 3 + floor(3 Tcore / Tcfg) clk_cfg cycles after the edge that raises the
request, and one cycle later when the core's acknowledge arrives within a setup
time of a clk_cfg edge. This holds while clk_core is not slower than clk_cfg.

Stream error
============

A block header whose mode code is 3, which the stream syntax reserves, is
decoded as transform mode, so the output words are the same as for mode code
0. The core also reports it to software by setting STATUS.STREAM_ERROR, which
stays set until software writes 1 to it. Reserved headers merge: the flag says
that at least one was parsed since it was last cleared, not how many.

The event crosses from clk_core to clk_cfg by a four-phase handshake. The core
raises its request at the clk_core edge after the header is parsed and holds it
until its two-stage synchronized acknowledge is high. The register file takes
the request through a two-stage synchronizer and a third flop. It sets
STREAM_ERROR at the edge at which the second stage is high and the third flop
is still low, and the third flop is the acknowledge. A reserved header parsed
while a handshake is in flight is held in a pending flop, and the request is
raised again for it once the acknowledge has fallen.

Set time
--------

The parse edge of a block is the clk_core edge at which the header lane takes
its header. Its group 0 word is put on out_data at the second clk_core edge
after the parse edge when no earlier word waits at the output, and later
otherwise. Each synchronizer takes a new level at the first edge of its clock
after the level changes, or at the second when the change falls within a setup
time of the first. With clock periods Tcore and Tcfg, the handshake runs as
follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Registered at
   * - request raised
     - the clk_core edge after the parse edge, or, for a header that waits,
       the third or fourth clk_core edge after the acknowledge falls
   * - STREAM_ERROR set and acknowledge raised
     - the third or fourth clk_cfg edge after the request rises
   * - request lowered
     - the third or fourth clk_core edge after the acknowledge rises
   * - acknowledge lowered
     - the third or fourth clk_cfg edge after the request falls

A STATUS read sampled at a clk_cfg edge returns the flag as registered before
that edge, so a read sampled at the edge that sets STREAM_ERROR still returns
0. This gives the following set times, counted from the parse edge.

.. list-table::
   :header-rows: 1

   * - Reserved header
     - STREAM_ERROR set after more than
     - and at most
     - At the rated clocks
   * - with no handshake in flight
     - Tcore + 2 Tcfg
     - Tcore + 4 Tcfg
     - 88.7 to 168.7 ns
   * - parsed while a handshake is in flight
     - Tcore + 2 Tcfg
     - 8 Tcore + 12 Tcfg
     - 88.7 to 549.6 ns

The register file's side of the handshake leaves a config reset at the second
edge of clk_cfg after rst_cfg_n rises, or at the third when rst_cfg_n rises
within a recovery time of an edge, as the register port does. For a header
parsed before that edge, during the reset or just after it, the flag is set at
most 6 Tcfg after rst_cfg_n rises when that is later than the bound from its
parse edge.

The second row is reached when the header is parsed just after the request of
an earlier header rose: the rest of that handshake takes at most 8 Tcore +
8 Tcfg, and the new request then sets the flag within 4 Tcfg. The formulas hold
for every pair of clock periods, so at a 1 MHz clk_core and the rated clk_cfg a
lone header sets the flag within 1.16 us and a waiting one within 8.48 us. In
every case, a core or link reset included, the flag is set only once for each
handshake, so a write of 1 that clears it while a handshake is in flight does
not bring it back unless a further reserved header is parsed. Releases 1.1 to
1.4 can set it again at a core or link reset (Release 1.5).

Clear and resets
----------------

A write of 1 to STREAM_ERROR clears it at the edge that samples the write. A
write sampled at the edge that sets the flag leaves it set, and a write
sampled at any later edge clears it. Bits 4 and 5 of one STATUS write are
taken together, so a write of 0x30 clears LINK_RESET and STREAM_ERROR at one
edge, and a write of 0x10 or 0x20 clears only the one flag.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - STREAM_ERROR
     - Reserved header whose flag was not yet set when the reset began
   * - rst_cfg_n
     - cleared while the reset is asserted
     - kept, and delivered after the reset: the flag is set at most 6 Tcfg
       after rst_cfg_n rises, provided the reset lasted one clk_core period, or
       within the set time from its parse edge if that ends later
   * - rst_core_n or rst_link_n
     - keeps its value
     - lost, since the reset clears the request, the pending flop and both
       synchronizers; a reserved header parsed after the reset sets the flag
       as usual

A config reset clears the register file's side of the handshake and the
first stage of the core's acknowledge synchronizer but not the request, so a
header parsed before or during the reset sets the flag after it. A header
whose flag was set less than 2 Tcore before rst_cfg_n falls can still hold
its request then, and sets the flag once more after the reset. Releases 1.1
to 1.3 clear both stages of that synchronizer, and there the bound is
4 Tcore. A core or link reset clears the request, the pending flop and both
synchronizers, but not the register file's acknowledge, which follows the
synchronized request one clk_cfg edge later. STREAM_ERROR is set only while
the synchronized request is high and the acknowledge low, so such a reset
never sets it again for a handshake whose flag was already set. The core
raises a request only while its synchronized acknowledge is low, and after
its reset that synchronizer shows the acknowledge within two clk_core edges,
in which the idle core parses no header, so no handshake restarts against a
stale acknowledge. A header whose set edge falls within a flop's recovery
time of the start of a core or link reset may set the flag or be lost. STATUS
accesses in the first cycles after a reset follow the register port's rules:
after a config reset the third clk_cfg edge after rst_cfg_n rises is the first
that samples cfg_req, and after a core or link reset accesses continue
unchanged.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - COMMIT write while the core's copy is in progress
     - cfg_ack is held back until the copy has ended; the core takes the
       earlier set and the new one applies from the next picture
   * - parameter write and the core's copy
     - the working register changes; the committed set does not
   * - STATUS write of 1 to LINK_RESET while rst_link_n is asserted
     - the flag stays set
   * - STATUS write of 1 to STREAM_ERROR at the edge that sets it
     - the flag stays set
   * - STATUS write of 1 to STREAM_ERROR while a handshake is in flight
     - the flag is cleared and stays clear until a further reserved header is
       parsed, which sets it again at the time given under Set time
   * - reserved header parsed before a clear whose handshake is still waiting
     - the flag is set again after the clear, within the set time of a header
       that waits
   * - reserved header and a config reset
     - the flag is cleared by the reset and set after it
   * - reserved header and a core or link reset before its flag is set
     - the event is lost and the flag keeps its value
   * - START write while the core is decoding
     - acknowledged at once, no effect
   * - START write during a core or link reset, or in the first cycles after
       it
     - cfg_ack is held back until both domains are out of reset and the core
       has taken the command, at the time given under Start command
   * - core or link reset while a START write waits for its cfg_ack, even
       one that the core has just taken
     - the request is withdrawn and raised again after the reset; the core
       takes the command then, and the write is acknowledged
   * - core or link reset after a START write was acknowledged
     - the command is not taken again; software writes START after its
       restart
   * - START or COMMIT write that is waiting, and a config reset
     - the write has no effect and no cfg_ack is given during the reset;
       with cfg_req still high it is carried out once the reset has ended.
       From release 1.4 a START whose request had passed the first stage of
       the core's synchronizer is taken, and its write is acknowledged after
       the reset as a START to a decoding core, at the time given under Start
       command; release 1.4 can instead leave the write waiting
       (Release 1.5)
   * - link words sent before the receiver's restart, after a core or link
       reset
     - not taken, since link_ready is low until the core has taken the next
       start command
   * - link word and a slice end
     - the words of queued requests are discarded as they arrive; the
       order is fixed by the balance model, not by the timing

Release 1.2
===========

The 150 MHz grade, release 1.2, has release 1.1's ports, pins, registers,
REVISION value and behaviour at every port. Only the rated clocks change.

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.1
     - Release 1.2
   * - clk_core
     - 115 MHz
     - 150 MHz
   * - clk_link
     - 96 MHz
     - 120 MHz
   * - clk_cfg
     - 25 MHz
     - 25 MHz

The set times of STREAM_ERROR follow from the same formulas. At the grade's
clocks a lone reserved header sets the flag 86.7 to 166.7 ns after its parse
edge, and one parsed while a handshake is in flight within 533.3 ns.

Release 1.3
===========

Release 1.3 reads the SRAM FIFOs' words on demand to save power. In
functional mode (scan_en and scan_mode at 0) it has release 1.2's ports, pins,
registers and rated clocks, and every port sees the same values in every
cycle as in release 1.2. REVISION still reads 0x00000101, since firmware can
tell no difference.

In shift mode the scan chains differ: four core chains are one flop longer.

.. list-table::
   :header-rows: 1

   * - Chain (scan_in and scan_out bit)
     - Release 1.2
     - Release 1.3
   * - 0, 3, 4, 5
     - 626
     - 627
   * - 1, 2
     - 626
     - 626
   * - 6
     - 533
     - 533
   * - 7
     - 135
     - 135

Scan patterns for release 1.3 come from its own netlist; release 1.2's do not
fit it.

Release 1.4
===========

Release 1.4 is release 1.3 with the config reset kept from the core's logic. Its
ports, pins, registers, REVISION value (0x00000101), rated clocks, scan chains
and the values at every port in every cycle of functional mode are release
1.3's, except around a config reset. There releases 1.0 to 1.3 have a fault
that release 1.4 does not have.

.. list-table::
   :header-rows: 1

   * - Config reset
     - Releases 1.0 to 1.3
     - Release 1.4
   * - at the edge at which the core copies the committed set
     - the core can take the reset values (16, 1, 16) and decode every later
       word wrongly until a core reset
     - the core takes the set committed before the reset, or waits for a
       commit
   * - at the edge at which the core takes a START or copies a set
     - the core can hang with BUSY at 1 until a core reset, and every later
       START is acknowledged with no effect
     - the START is taken, or its write waits and is carried out after the
       reset; with a slow clk_core the write of a taken START can wait until
       a core or link reset (Release 1.5)
   * - while a stream error request waits for its acknowledge
     - the event can be lost
     - the event is delivered, or delivered once more, after the reset

These faults depend on the order in which the edges of one config reset reach
the flops of the layout, so they cannot be shown at the ports of every part.
On releases 1.0 to 1.3 firmware avoids them by asserting rst_cfg_n only
while BUSY reads 0 and no START write is waiting, or together with rst_core_n.

Release 1.5
===========

Release 1.5 is release 1.4 with two faults at resets mended. Its ports, pins,
registers, REVISION value (0x00000101), rated clocks and scan chains are
release 1.4's. The values at the ports differ from release 1.4's only around a
reset, in these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4 and earlier
     - Release 1.5
   * - config reset while a START write waits, its request past the first
       stage of the core's synchronizer
     - release 1.4 takes the START. With clk_core slower than about 75 MHz,
       or stopped before the take, and a clk_cfg edge between the end of the
       reset and the take, the write waits until a core or link reset, and
       every later register access waits behind it. Releases 1.0 to 1.3 do
       not take the request and take the command anew after the reset
     - the START is taken, and its write is acknowledged as a START to a
       decoding core at the time given under Start command
   * - STREAM_ERROR cleared while a handshake is in flight, and a core or
       link reset
     - in releases 1.1 to 1.4 the flag can be set again, depending on the
       order in which the reset reaches the flops of the layout
     - the flag stays clear
   * - BUSY at a core or link reset
     - cleared as the reset begins
     - cleared at the first clk_cfg edge after the reset begins, or the
       second

The START fault can be shown at the ports. It needs the take more than one
clk_cfg period after the edge that raised the request, which three clk_core
periods reach only below about 75 MHz. The vdcm_edec specification (Release
1.5) gives a case at clk_core 25.759 ns with a config reset of 3.8 ns. The
stream error fault depends on the order in which the edges of one reset reach
the flops of the layout, so it cannot be shown at the ports of every part.

Firmware avoids both faults on earlier releases. On release 1.4 it keeps
clk_core at or above about 75 MHz, or asserts rst_cfg_n only while no START
write waits. On releases 1.1 to 1.4 it clears STREAM_ERROR only when no core
or link reset can begin within two clk_cfg cycles after the clear at the
rated clocks (4 Tcore + 2 Tcfg with a slower clk_core), or reads the flag
again after such a reset, where a 1 can be the cleared event set once more.
