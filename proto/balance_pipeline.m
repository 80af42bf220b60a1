-- one rule firing is one core clock edge; sizes are in units, a mux word is
-- 3 units and a group consumes 0 to 2

const
  SUBSTREAMS: 2;
  FILL_TARGET: 3;
  QUEUE_DEPTH: 4;
  WORD_UNITS: 3;
  MAX_GROUP: 2;
  SLICE_GROUPS: 4;
  LINK_DEPTH: 2;
  FIFO_DEPTH: FILL_TARGET + 1;
  PREFETCH_WORDS: 1;
  LANE_UNITS: (PREFETCH_WORDS + 1) * WORD_UNITS;
  INITIAL_REQUESTS: FILL_TARGET * SUBSTREAMS;
  MAX_INDEX: FILL_TARGET + SLICE_GROUPS;

type
  substream_t: 0..SUBSTREAMS - 1;
  count_t: 0..(FILL_TARGET + 1) * WORD_UNITS;
  units_t: 0..LANE_UNITS;
  size_t: 0..MAX_GROUP;
  index_t: 0..MAX_INDEX;
  group_t: 0..SLICE_GROUPS - 1;
  phase_t: enum { filling, running, ending };

  request_t: record
    substream: substream_t;
    index: index_t;
  end;

  -- write register, sram read and channel register
  stage_t: record
    valid: boolean;
    substream: substream_t;
    index: index_t;
  end;

  sizes_t: array [substream_t] of size_t;

var
  phase: phase_t;
  initial: 0..INITIAL_REQUESTS;
  group: group_t;
  sizes: sizes_t;

  count: array [substream_t] of count_t;
  request_index: array [substream_t] of index_t;
  report_valid: boolean;
  report: sizes_t;

  queue: array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  discard: 0..QUEUE_DEPTH;
  link_count: 0..LINK_DEPTH;
  write: stage_t;

  fifo: array [substream_t] of array [0..FIFO_DEPTH - 1] of index_t;
  fifo_count: array [substream_t] of 0..FIFO_DEPTH;
  read: array [substream_t] of stage_t;
  channel: array [substream_t] of stage_t;
  lane_units: array [substream_t] of units_t;
  lane_expect: array [substream_t] of index_t;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.substream;
  undefine stage.index;
end;

function requests_due(): 0..SUBSTREAMS;
var due: 0..SUBSTREAMS;
begin
  due := 0;
  if report_valid then
    for s: substream_t do
      if count[s] - report[s] < FILL_TARGET * WORD_UNITS then
        due := due + 1;
      end;
    end;
  end;
  return due;
end;

function queued(s: substream_t): 0..QUEUE_DEPTH;
var entries: 0..QUEUE_DEPTH;
begin
  entries := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].substream = s then
        entries := entries + 1;
      end;
    end;
  end;
  return entries;
end;

function lane_ready(s: substream_t): boolean;
begin
  return lane_units[s] >= sizes[s];
end;

procedure push_request(var next_queue: array [0..QUEUE_DEPTH - 1] of request_t;
                       var next_count: 0..QUEUE_DEPTH;
                       s: substream_t);
begin
  assert next_count < QUEUE_DEPTH "request queue overflow";
  next_queue[next_count].substream := s;
  next_queue[next_count].index := request_index[s];
  next_count := next_count + 1;
  request_index[s] := request_index[s] + 1;
  count[s] := count[s] + WORD_UNITS;
end;

procedure clear_slice();
begin
  undefine queue;
  undefine fifo;
  queue_count := 0;
  clear_stage(write);
  for s: substream_t do
    count[s] := 0;
    request_index[s] := 0;
    fifo_count[s] := 0;
    clear_stage(read[s]);
    clear_stage(channel[s]);
    lane_units[s] := 0;
    lane_expect[s] := 0;
  end;
  report_valid := false;
  undefine report;
  phase := filling;
  initial := 0;
  group := 0;
end;

startstate
begin
  clear_slice();
  discard := 0;
  link_count := 0;
  for s: substream_t do
    sizes[s] := 1;
  end;
end;

-- link word arrival, output ready and the sizes of the next group time are
-- free inputs at every edge
ruleset arrive: boolean; out_ready: boolean; next0: size_t; next1: size_t do
rule "clock edge"
  true
==>
var take: boolean;
    pop: boolean;
    read_now: array [substream_t] of boolean;
    units_after: units_t;
    next_queue: array [0..QUEUE_DEPTH - 1] of request_t;
    next_count: 0..QUEUE_DEPTH;
    next_write: stage_t;
    fifo_before: array [substream_t] of 0..FIFO_DEPTH;
begin
  -- slice end, one edge after the last group time
  if phase = ending then
    assert discard = 0 "discard count still running at a slice end";
    assert !report_valid "report pending at a slice end";
    discard := queue_count;
    clear_slice();
    if arrive & link_count < LINK_DEPTH & link_count < discard then
      link_count := link_count + 1;
    end;
    for s: substream_t do
      sizes[s] := 1;
    end;
    if next0 > 0 then sizes[0] := next0; end;
    if next1 > 0 then sizes[1] := next1; end;
    return;
  end;

  -- group time decision, with room for this edge's requests and its own
  take := phase = running & out_ready
          & lane_ready(0) & lane_ready(1)
          & QUEUE_DEPTH - queue_count - requests_due() >= SUBSTREAMS;

  -- link fifo pop to the write register
  next_queue := queue;
  next_count := queue_count;
  clear_stage(next_write);
  pop := link_count > 0 & (discard > 0 | queue_count > 0);
  if pop then
    link_count := link_count - 1;
    if discard > 0 then
      discard := discard - 1;
    else
      next_write.valid := true;
      next_write.substream := queue[0].substream;
      next_write.index := queue[0].index;
      for i: 0..QUEUE_DEPTH - 2 do
        next_queue[i] := queue[i + 1];
      end;
      undefine next_queue[QUEUE_DEPTH - 1];
      next_count := next_count - 1;
    end;
  end;

  -- read issue, merge and consumption per lane
  for s: substream_t do
    fifo_before[s] := fifo_count[s];
    units_after := lane_units[s];
    if channel[s].valid then
      assert channel[s].index = lane_expect[s] "lane word lost or duplicated";
      assert units_after + WORD_UNITS <= LANE_UNITS "lane prefetch overflow";
      units_after := units_after + WORD_UNITS;
      lane_expect[s] := lane_expect[s] + 1;
    end;
    if take then
      units_after := units_after - sizes[s];
    end;
    lane_units[s] := units_after;

    channel[s] := read[s];
    read_now[s] := fifo_before[s] > 0
                   & (read[s].valid ? WORD_UNITS : 0) + units_after
                     <= PREFETCH_WORDS * WORD_UNITS;
    if read_now[s] then
      read[s].valid := true;
      read[s].substream := s;
      read[s].index := fifo[s][0];
      for i: 0..FIFO_DEPTH - 1 do
        if i + 1 < fifo_count[s] then
          fifo[s][i] := fifo[s][i + 1];
        else
          undefine fifo[s][i];
        end;
      end;
      fifo_count[s] := fifo_count[s] - 1;
    else
      clear_stage(read[s]);
    end;
  end;

  -- sram write from the write register
  if write.valid then
    assert fifo_count[write.substream] < FIFO_DEPTH "substream fifo overflow";
    fifo[write.substream][fifo_count[write.substream]] := write.index;
    fifo_count[write.substream] := fifo_count[write.substream] + 1;
  end;
  write := next_write;

  -- request decision from the report register
  if report_valid then
    for s: substream_t do
      count[s] := count[s] - report[s];
      if count[s] < FILL_TARGET * WORD_UNITS then
        push_request(next_queue, next_count, s);
      end;
    end;
  end;

  -- initial requests, one an edge while the queue has room
  if phase = filling & queue_count < QUEUE_DEPTH then
    push_request(next_queue, next_count, initial % SUBSTREAMS);
    initial := initial + 1;
    if initial = INITIAL_REQUESTS then
      phase := running;
    end;
  end;
  queue := next_queue;
  queue_count := next_count;

  -- report register and group count
  if take & group < SLICE_GROUPS - 1 then
    report_valid := true;
    report := sizes;
    group := group + 1;
    sizes[0] := next0;
    sizes[1] := next1;
  else
    report_valid := false;
    undefine report;
    if take then
      phase := ending;
    end;
  end;

  -- the link only carries words of requests already made
  if arrive & link_count < LINK_DEPTH & link_count < queue_count + discard then
    link_count := link_count + 1;
  end;
end;
end;

-- every word of a substream is either counted in its lane or on its way there
invariant "no lost or duplicated word"
  phase = ending |
  forall s: substream_t do
    count[s] - (report_valid ? report[s] : 0)
    = lane_units[s]
      + WORD_UNITS * (fifo_count[s]
                      + (write.valid & write.substream = s ? 1 : 0)
                      + (read[s].valid ? 1 : 0)
                      + (channel[s].valid ? 1 : 0)
                      + queued(s))
  end;

liveness "slices keep ending"
  phase = ending;

-- the cases the sizes were chosen for
cover "initial requests wait for queue room"
  phase = filling & queue_count = QUEUE_DEPTH;
cover "group time held for the previous group time's requests"
  phase = running & lane_ready(0) & lane_ready(1)
  & QUEUE_DEPTH - queue_count >= SUBSTREAMS
  & QUEUE_DEPTH - queue_count - requests_due() < SUBSTREAMS;
cover "request queue full while running"
  phase = running & queue_count = QUEUE_DEPTH;
cover "queued requests discarded at a slice end"
  discard > 0;
cover "lane prefetch full"
  lane_units[0] = LANE_UNITS | lane_units[1] = LANE_UNITS;
cover "lane waits with its word in the sram pipeline"
  phase = running & !lane_ready(0) & fifo_count[0] = 0 & read[0].valid;
cover "substream fifo holds two words"
  fifo_count[0] >= 2 | fifo_count[1] >= 2;
