-- sizes are in units: a mux word is 3 units, a group consumes 0 to 2

const
  SUBSTREAMS: 2;
  FILL_TARGET: 3;
  QUEUE_DEPTH: 4;
  WORD_UNITS: 3;
  MAX_GROUP: 2;
  SLICE_GROUPS: 4;
  LINK_DEPTH: 3;
  FIFO_DEPTH: FILL_TARGET + 1;
  LANE_UNITS: 2 * WORD_UNITS;
  STREAM_AHEAD: 3;
  INITIAL_REQUESTS: FILL_TARGET * SUBSTREAMS;
  MAX_INDEX: FILL_TARGET + SLICE_GROUPS;
  MAX_SEQUENCE: INITIAL_REQUESTS + SUBSTREAMS * SLICE_GROUPS;

type
  substream_t: 0..SUBSTREAMS - 1;
  count_t: 0..(FILL_TARGET + 1) * WORD_UNITS;
  units_t: 0..LANE_UNITS;
  size_t: 0..MAX_GROUP;
  index_t: 0..MAX_INDEX;
  sequence_t: 0..MAX_SEQUENCE;
  group_t: 0..SLICE_GROUPS - 1;
  slice_t: 0..1;
  phase_t: enum { filling, running };

  -- what the encoder put on the link, carried with the word for checking
  word_t: record
    substream: substream_t;
    index: index_t;
    sequence: sequence_t;
    slice: slice_t;
  end;

  request_t: record
    substream: substream_t;
    index: index_t;
    sequence: sequence_t;
  end;

  sizes_t: array [substream_t] of size_t;

var
  -- encoder
  encoder_phase: phase_t;
  encoder_initial: 0..INITIAL_REQUESTS;
  encoder_group: group_t;
  encoder_slice: slice_t;
  encoder_count: array [substream_t] of count_t;
  encoder_index: array [substream_t] of index_t;
  encoder_sequence: sequence_t;
  encoder_pending: array [0..SUBSTREAMS - 1] of word_t;
  encoder_pending_count: 0..SUBSTREAMS;

  -- group sizes as coded in the stream
  stream: array [0..STREAM_AHEAD - 1] of sizes_t;
  stream_count: 0..STREAM_AHEAD;

  -- link fifo
  link: array [0..LINK_DEPTH - 1] of word_t;
  link_count: 0..LINK_DEPTH;

  -- demultiplexer
  demux_phase: phase_t;
  demux_initial: 0..INITIAL_REQUESTS;
  demux_slice: slice_t;
  demux_group: group_t;
  count: array [substream_t] of count_t;
  request_index: array [substream_t] of index_t;
  request_sequence: sequence_t;
  queue: array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  discard: 0..QUEUE_DEPTH;
  report_valid: boolean;
  report: sizes_t;

  -- substream fifos and lanes
  fifo: array [substream_t] of array [0..FIFO_DEPTH - 1] of word_t;
  fifo_count: array [substream_t] of 0..FIFO_DEPTH;
  slice_ended: boolean;
  lane_units: array [substream_t] of units_t;
  lane_expect: array [substream_t] of index_t;

procedure link_push(word: word_t);
begin
  assert link_count < LINK_DEPTH "link fifo overflow";
  link[link_count] := word;
  link_count := link_count + 1;
end;

procedure encoder_send(substream: substream_t);
var word: word_t;
begin
  word.substream := substream;
  word.index := encoder_index[substream];
  word.sequence := encoder_sequence;
  word.slice := encoder_slice;
  encoder_index[substream] := encoder_index[substream] + 1;
  encoder_sequence := encoder_sequence + 1;
  link_push(word);
end;

procedure queue_push(substream: substream_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].substream := substream;
  queue[queue_count].index := request_index[substream];
  queue[queue_count].sequence := request_sequence;
  queue_count := queue_count + 1;
  request_index[substream] := request_index[substream] + 1;
  request_sequence := request_sequence + 1;
  count[substream] := count[substream] + WORD_UNITS;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure fifo_write(substream: substream_t; word: word_t);
begin
  assert fifo_count[substream] < FIFO_DEPTH "write to a full substream fifo";
  fifo[substream][fifo_count[substream]] := word;
  fifo_count[substream] := fifo_count[substream] + 1;
end;

-- slice end: everything still assigned to the slice is dropped
procedure end_slice();
begin
  assert discard = 0 "discard count still running at a slice end";
  assert !report_valid "report pending at a slice end";
  discard := queue_count;
  undefine queue;
  queue_count := 0;
  undefine fifo;
  for s: substream_t do
    fifo_count[s] := 0;
    lane_units[s] := 0;
    lane_expect[s] := 0;
    count[s] := 0;
    request_index[s] := 0;
  end;
  request_sequence := 0;
  demux_phase := filling;
  demux_initial := 0;
  demux_group := 0;
  demux_slice := 1 - demux_slice;
  slice_ended := true;
end;

startstate
begin
  encoder_phase := filling;
  encoder_initial := 0;
  encoder_group := 0;
  encoder_slice := 0;
  encoder_sequence := 0;
  undefine encoder_pending;
  encoder_pending_count := 0;
  undefine stream;
  stream_count := 0;
  undefine link;
  link_count := 0;
  demux_phase := filling;
  demux_initial := 0;
  demux_slice := 0;
  demux_group := 0;
  request_sequence := 0;
  undefine queue;
  queue_count := 0;
  discard := 0;
  report_valid := false;
  undefine report;
  undefine fifo;
  slice_ended := false;
  for s: substream_t do
    encoder_count[s] := 0;
    encoder_index[s] := 0;
    count[s] := 0;
    request_index[s] := 0;
    fifo_count[s] := 0;
    lane_units[s] := 0;
    lane_expect[s] := 0;
  end;
end;

-- encoder: initial words round robin
rule "encoder sends an initial word"
  encoder_phase = filling & link_count < LINK_DEPTH
==>
var substream: substream_t;
begin
  substream := encoder_initial % SUBSTREAMS;
  encoder_send(substream);
  encoder_count[substream] := encoder_count[substream] + WORD_UNITS;
  encoder_initial := encoder_initial + 1;
  if encoder_initial = INITIAL_REQUESTS then
    encoder_phase := running;
  end;
end;

rule "encoder sends a refill word"
  encoder_pending_count > 0 & link_count < LINK_DEPTH
==>
begin
  link_push(encoder_pending[0]);
  for i: 0..SUBSTREAMS - 2 do
    encoder_pending[i] := encoder_pending[i + 1];
  end;
  undefine encoder_pending[SUBSTREAMS - 1];
  encoder_pending_count := encoder_pending_count - 1;
end;

-- encoder: code one group time and run its own balance model
ruleset size0: size_t; size1: size_t do
rule "encoder codes a group time"
  encoder_phase = running & encoder_pending_count = 0 & stream_count < STREAM_AHEAD
  & (encoder_group != 0 | (size0 > 0 & size1 > 0))
==>
var sizes: sizes_t;
    word: word_t;
begin
  sizes[0] := size0;
  sizes[1] := size1;
  stream[stream_count] := sizes;
  stream_count := stream_count + 1;

  if encoder_group < SLICE_GROUPS - 1 then
    for s: substream_t do
      encoder_count[s] := encoder_count[s] - sizes[s];
      if encoder_count[s] < FILL_TARGET * WORD_UNITS then
        word.substream := s;
        word.index := encoder_index[s];
        word.sequence := encoder_sequence;
        word.slice := encoder_slice;
        encoder_index[s] := encoder_index[s] + 1;
        encoder_sequence := encoder_sequence + 1;
        encoder_count[s] := encoder_count[s] + WORD_UNITS;
        encoder_pending[encoder_pending_count] := word;
        encoder_pending_count := encoder_pending_count + 1;
      end;
    end;
    encoder_group := encoder_group + 1;
  else
    encoder_phase := filling;
    encoder_initial := 0;
    encoder_group := 0;
    encoder_slice := 1 - encoder_slice;
    encoder_sequence := 0;
    for s: substream_t do
      encoder_count[s] := 0;
      encoder_index[s] := 0;
    end;
  end;
end;
end;

-- demultiplexer: initial requests, as room allows
rule "initial request"
  demux_phase = filling & queue_count < QUEUE_DEPTH
==>
begin
  slice_ended := false;
  queue_push(demux_initial % SUBSTREAMS);
  demux_initial := demux_initial + 1;
  if demux_initial = INITIAL_REQUESTS then
    demux_phase := running;
  end;
end;

-- consumption report from the lanes
rule "report"
  report_valid
==>
begin
  assert demux_phase = running "report while the initial requests are still queued";
  for s: substream_t do
    count[s] := count[s] - report[s];
    if count[s] < FILL_TARGET * WORD_UNITS then
      queue_push(s);
    end;
  end;
  report_valid := false;
  undefine report;
end;

-- link word to the substream at the head of the queue
rule "link word"
  link_count > 0 & (discard > 0 | queue_count > 0)
==>
var word: word_t;
begin
  word := link[0];
  for i: 0..LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;

  if discard > 0 then
    assert word.slice != demux_slice "discarded a word of the running slice";
    discard := discard - 1;
  else
    assert word.slice = demux_slice "word of another slice taken";
    assert word.substream = queue[0].substream "word given to the wrong substream";
    assert word.sequence = queue[0].sequence "link order differs from the encoder's order";
    assert word.index = queue[0].index "word index differs from the request";
    fifo_write(queue[0].substream, word);
    queue_pop();
  end;
end;

-- substream fifo to lane
ruleset s: substream_t do
rule "lane read"
  fifo_count[s] > 0 & lane_units[s] + WORD_UNITS <= LANE_UNITS
==>
var word: word_t;
begin
  word := fifo[s][0];
  for i: 0..FIFO_DEPTH - 2 do
    fifo[s][i] := fifo[s][i + 1];
  end;
  undefine fifo[s][FIFO_DEPTH - 1];
  fifo_count[s] := fifo_count[s] - 1;

  assert word.substream = s "lane received another substream's word";
  assert word.index = lane_expect[s] "lane received a word out of order";
  lane_expect[s] := lane_expect[s] + 1;
  lane_units[s] := lane_units[s] + WORD_UNITS;
end;
end;

-- group time: every lane takes its step
-- the report register is read in the cycle after a group time, so a second
-- group time never finds it full; the pipeline model checks that cycle
rule "group time"
  demux_phase = running & stream_count > 0 & !report_valid
  & lane_units[0] >= stream[0][0] & lane_units[1] >= stream[0][1]
  & QUEUE_DEPTH - queue_count >= SUBSTREAMS
==>
var sizes: sizes_t;
begin
  sizes := stream[0];
  for i: 0..STREAM_AHEAD - 2 do
    stream[i] := stream[i + 1];
  end;
  undefine stream[STREAM_AHEAD - 1];
  stream_count := stream_count - 1;

  for s: substream_t do
    lane_units[s] := lane_units[s] - sizes[s];
  end;

  if demux_group < SLICE_GROUPS - 1 then
    report := sizes;
    report_valid := true;
    demux_group := demux_group + 1;
  else
    end_slice();
  end;
end;

liveness "slices keep ending"
  slice_ended;

-- the cases the sizes were chosen for
cover "initial requests wait for queue room"
  demux_phase = filling & queue_count = QUEUE_DEPTH;
cover "queued requests discarded at a slice end"
  discard > 0;
cover "next slice words on the link during a discard"
  discard > 0 & link_count = LINK_DEPTH & link[LINK_DEPTH - 1].slice = demux_slice;
cover "link word waits for its request"
  link_count = LINK_DEPTH & queue_count = 0 & discard = 0;
cover "substream fifo holds three words"
  fifo_count[0] = FIFO_DEPTH - 1 | fifo_count[1] = FIFO_DEPTH - 1;
