==========================
Balance model check
==========================

The balance model of the demultiplexer (the vdcm_edec specification, Balance
model) is checked with two Murphi models in proto/. They are run by
``make model`` with the Rumur model checker (Debian package rumur), outside CI,
and each must report no error within five minutes.

Sizes
=====

Both models use the smallest size at which requests collide: two substreams, a
fill target of three words and a request queue of four entries, so that the six
initial requests outnumber the queue entries. The design's fill target limit of
64 makes its initial requests at most as many as its 256 queue entries, so the
design reaches the filled queue but not the excess. The models keep the excess,
since it is the harder case and the rules below cover both. Bit counts are scaled down to
units. A mux word is 3 units and a group time consumes 0, 1 or 2 units per
substream, so one word covers one to three group times, as a 64-bit word does
for groups of 22 to 61 bits. The first group time of a slice consumes at least
1 unit per substream, as the stream syntax requires (header step 0 has at least
3 bits and a component group at least 1). A slice is four group times, and
slices follow each other without end.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Messages model
     - Pipeline model
     - Design
   * - substreams
     - 2
     - 2
     - 4
   * - fill target (words)
     - 3
     - 3
     - 12 to 64
   * - request queue (entries)
     - 4
     - 4
     - 256
   * - link FIFO (words)
     - 3
     - 2
     - 8
   * - substream FIFO (words)
     - 4
     - 4
     - 512
   * - lane window and prefetch (words)
     - 2
     - 2
     - window plus seven 32-bit halves
   * - encoder lead over the decoder (group times)
     - 3
     - not modelled
     -
   * - group times per slice
     - 4
     - 4
     - 4 per block

Messages model
==============

balance_messages.m models the encoder, the link FIFO, the request queue, the
substream FIFOs and the lanes as processes that exchange messages in any
interleaving, so every link timing is covered. The encoder runs its own copy of
the balance rule on the group sizes it codes and sends its words in that order.
Every word carries the substream, index and slice that the encoder meant, and
these are compared at the demultiplexer and at the lane. A message that the
receiving state does not expect is an error: a consumption report while the
initial requests are still being queued, a write to a full substream FIFO, a
request to a full queue, and a link word of the running slice while words are
being discarded.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - every link word goes to the substream at the head of the queue, and
       that is the encoder's substream
   * - order
     - the sequence number of every request equals that of the encoder's word
   * - data
     - each lane receives its own words of the running slice, with indices
       0, 1, 2 and so on
   * - slice end
     - discarded words belong to the ended slice, and the next slice starts
       from zero counts and index 0
   * - first group time
     - no report reaches the demultiplexer before the last initial request is
       queued
   * - deadlock
     - Rumur's deadlock detection (a state with no transition to another), and
       the liveness property that a slice end is reachable from every state

The report register is modelled as one message that is consumed before the
next group time, because in the hardware it is read in the following cycle.
The overlap of that cycle with the next group time is checked in the pipeline
model.

Pipeline model
==============

balance_pipeline.m models the demultiplexer and the lanes cycle by cycle. One
rule firing is one core clock edge, and every register is updated from the
values before the edge. The link word arrival, out_ready and the sizes of the
next group time are free inputs at every edge, and the sizes stay fixed until
their group time is taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at that edge
   * - g
     - group time g taken, lane windows shifted, report register loaded
   * - g + 1
     - request decision from the report register, request pushed
   * - g + 2
     - link FIFO popped into the write register
   * - g + 3
     - word written to the substream FIFO
   * - g + 4
     - read issued
   * - g + 5
     - read data in the channel register
   * - g + 6
     - word merged into the window, usable by group time g + 7

The only stalls are those of the specification: a group time waits for every
lane, for out_ready, for the last initial request and for queue room. The
model has no bypass. A word written to a substream FIFO can be read one edge
later at the earliest, and a group time uses the window as it was before the
edge. The model checks that the request queue, the substream FIFOs and the
lane prefetch never overflow, that the count of each substream always equals
the bits in its lane plus a word for every request queued or in flight (no word
lost or duplicated), that every word reaches its lane in index order, and the
same deadlock and liveness properties as the messages model.

The link carries only words of requests already made. An encoder that runs
ahead fills the link FIFO earlier but changes nothing that the pipeline model
checks, and the messages model covers it.

What the models leave out
=========================

The models leave out the clock domain crossing of the link FIFO, the bit
contents of the words, the window and half-word merge inside a lane (a lane is
a count of units), the header and component syntax, the output stage beyond
out_ready, resets and the register port. The sizes are far below the design's,
so the models check the ordering rule and the pipeline's registers, not the
throughput or the fill target's lower limit.

Results
=======

Each model was run with four threads on the verifier compiled with
``cc -O2 -mcx16``. The cover statements in the models confirm that the
colliding cases are reached: initial requests waiting for queue room, a group
time held for the previous group time's requests, a full request queue while
running, and discarded words with words of the next slice behind them.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - balance_messages
     - 684,704
     - 2,392,235
     - 7 s
     - no error
   * - balance_pipeline
     - 53,233
     - 1,916,388
     - 11 s
     - no error

A messages model with six group times per slice reached 11.5 million states in
181 s, and one with eight ran past five minutes, so four were kept. A pipeline
model with eight group times per slice ran past five minutes.

Every property was seen to fail once on a broken copy of a model, made outside
the repository:

.. list-table::
   :header-rows: 1

   * - Change
     - Reported
   * - first group time not held for the initial requests
     - report while the initial requests are still queued
   * - the same, with reports accepted during the initial requests
     - word given to the wrong substream
   * - encoder requests at a count equal to the target
     - word given to the wrong substream
   * - no discard at the slice end
     - word of another slice taken
   * - lane reads the youngest word of its FIFO
     - lane received a word out of order
   * - substream FIFO of fill target minus one (messages) or minus two
       (pipeline)
     - write to a full substream FIFO
   * - initial requests pushed only when all of them fit
     - deadlock, and with deadlock detection off, liveness violated
   * - queue room without the previous group time's requests
     - request queue overflow
   * - read issued with three words held or in flight
     - lane prefetch overflow
   * - write skipped when its lane reads in the same edge
     - no lost or duplicated word
   * - write register kept through the slice end flush
     - no lost or duplicated word

Rules for the RTL
=================

The checks hold with the following rules, which the demultiplexer follows.

1. The initial requests are pushed round robin, one per cycle, whenever the
   queue has a free entry. Waiting until all of them fit never ends once the
   initial requests outnumber the entries. This differs from the RTL, which
   pushes a round of four requests (substreams 0, 1, 2, 3) in each cycle in
   which the queue has four free entries. The check still covers the RTL:
   the requests enter the queue in the same order, the models' link delivers
   a word in any cycle, so they reach every order of pushes and pops that the
   rounds give, and a round never overflows the queue, since it waits for
   four free entries. At the design's fill targets the 4 T initial requests
   fit in the queue that the slice end has emptied, so a round never waits.
2. The first group time of a slice waits until the last initial request is
   queued. Without this rule the first report lowers a count before the
   initial requests for that substream are made, the demultiplexer requests an
   extra word, and every later word goes to the wrong substream.
3. The report register is loaded only by a group time, and never by the last
   group time of a slice.
4. A group time is taken only if the queue has a free entry for every
   substream after the requests that the report register makes in the same
   cycle. Entries freed by a pop in the same cycle are not counted.
5. The link FIFO is popped while a discard is pending or the queue is not
   empty. Discards are served first.
6. The slice end flush takes place at the edge after the last group time. It
   loads the discard count with the queue occupancy and clears the queue, the
   counts, the write register, the substream FIFO pointers, the read and
   channel registers and the lane windows.
7. The discard count is loaded, not added to. It is zero at every slice end,
   because the first group time of a slice needs a word of every substream,
   and those words arrive after every discarded word.
8. A word in the write register is written to its substream FIFO at the next
   edge, whatever the read port of that FIFO does.
9. A lane issues a read only while the words it holds and has in flight, after
   this cycle's merge and shift, are at most its prefetch depth.
10. A substream holds at most T + 1 words, in its FIFO, lane or flight, since
    a request is made only while its count is below 64 T. At T = 64 that is
    65 words, inside the 512 of a substream FIFO.

Tests
=====

Each property failure seen above corresponds to a testbench case that compares
the output with the reference model:

.. list-table::
   :header-rows: 1

   * - Case
     - Setting
     - Expected
   * - initial requests that fill the queue under a late link
     - fill target 64 (256 initial requests, as many as the queue holds),
       link idle for the first 5,000 core cycles after the start command,
       and the same stream with a prompt link
     - no out_valid before the last initial request is queued, and both runs
       give the reference output
   * - queue room with the link stalled mid-slice
     - fill target 64, dense groups, link idle for 2,000 core cycles in the
       middle of a slice
     - group times stop with at most 256 queued requests and resume when the
       link restarts, reference output
   * - discards at a slice end
     - one block per slice, fill target 12, link prompt and link late by 1 to
       20 cycles
     - each slice decodes as the reference, including slices whose first
       words follow discarded ones
   * - link word popped at the last group time
     - one block per slice, link prompt, out_ready always high
     - the word is dropped and the next slice decodes as the reference
