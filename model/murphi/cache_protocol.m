-- Cache read protocol of one die with two planes, NAND side against core side

const
  PLANES: 2;
  PAGES: 4;
  PAGE_WORDS: 2;
  RING_WORDS: 1;
  TAGS: 4;
  REQUEST_DEPTH: 2;
  EVENT_DEPTH: 2;
  DATA_DEPTH: 2;
  POSITIONS: PAGES * PAGE_WORDS;

-- The host issues only legal sequences and keeps the datasheet view of
-- each plane in spec_data and spec_output. Timers and windows talk only
-- through the request, event and data-out FIFOs.

type
  plane_t: 0..PLANES-1;
  page_t: 0..PAGES-1;
  column_t: 0..PAGE_WORDS;
  position_t: 0..POSITIONS;
  tag_t: 0..TAGS-1;

  request_kind_t: enum { REQ_READ, REQ_COLUMN };
  phase_t: enum { IDLE, CACHING, LAST };

  request_t: record
    kind: request_kind_t;
    plane: plane_t;
    page: page_t;
    column: column_t;
    tag: tag_t;
    stream: boolean;
  end;

  event_t: record
    plane: plane_t;
    tag: tag_t;
  end;

  word_t: record
    plane: plane_t;
    position: position_t;
    epoch: tag_t;
  end;

  -- plane timer, NAND side
  timer_t: record
    data_page: page_t;
    cache_page: page_t;
    output_page: page_t;
    array_busy: boolean;
    move_pending: boolean;
    move_reads: boolean;
    waiting: boolean;
    wait_tag: tag_t;
    busy_time: boolean;
  end;

  -- window, core side
  window_t: record
    page: page_t;
    start: position_t;
    consumed: position_t;
    fill: position_t;
    read: position_t;
    tag: tag_t;
    ready_due: boolean;
  end;

var
  timers: array [plane_t] of timer_t;
  in_group: array [plane_t] of boolean;
  die_busy: boolean;
  tag_counter: tag_t;
  nand_stream: plane_t;
  nand_epoch: tag_t;

  windows: array [plane_t] of window_t;
  core_stream: plane_t;
  core_epoch: tag_t;

  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  events: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;
  words: array [0..DATA_DEPTH-1] of word_t;
  word_count: 0..DATA_DEPTH;

  -- host and its datasheet view
  phase: phase_t;
  spec_data: array [plane_t] of page_t;
  spec_output: array [plane_t] of page_t;
  host_column: array [plane_t] of column_t;
  moves_left: 0..2;

-- Procedures

function position_of(page: page_t; column: column_t): position_t;
begin
  return page * PAGE_WORDS + column;
end;

function smaller(a: position_t; b: position_t): position_t;
begin
  if a < b then return a; end;
  return b;
end;

function plane_ready(p: plane_t): boolean;
begin
  return !timers[p].waiting & !timers[p].busy_time & !timers[p].move_pending;
end;

function die_ready(): boolean;
begin
  return !die_busy & plane_ready(0) & plane_ready(1);
end;

function next_tag(): tag_t;
begin
  return (tag_counter + 1) % TAGS;
end;

-- A restart may not take a tag that is still in flight. The design gets
-- this from timing only, so the model makes it a rule of the environment.
function tag_in_use(t: tag_t): boolean;
begin
  if core_epoch = t then return true; end;
  for i := 0 to DATA_DEPTH - 1 do
    if i < word_count & words[i].epoch = t then return true; end;
  end;
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < request_count & requests[i].tag = t then return true; end;
  end;
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_count & events[i].tag = t then return true; end;
  end;
  for p: plane_t do
    if windows[p].ready_due & windows[p].tag = t then return true; end;
  end;
  return false;
end;

function tags_free(n: 1..2): boolean;
begin
  for k := 1 to n do
    if tag_in_use((tag_counter + k) % TAGS) then return false; end;
  end;
  return true;
end;

procedure send_request(kind: request_kind_t; p: plane_t; page: page_t;
                       column: column_t; tag: tag_t; stream: boolean);
begin
  assert request_count < REQUEST_DEPTH "request FIFO overflow";
  requests[request_count].kind := kind;
  requests[request_count].plane := p;
  requests[request_count].page := page;
  requests[request_count].column := column;
  requests[request_count].tag := tag;
  requests[request_count].stream := stream;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH - 2 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_event();
begin
  for i := 0 to EVENT_DEPTH - 2 do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure pop_word();
begin
  for i := 0 to DATA_DEPTH - 2 do
    if i + 1 < word_count then
      words[i] := words[i + 1];
    end;
  end;
  word_count := word_count - 1;
  undefine words[word_count];
end;

-- Plane timer actions

-- A restart takes a new tag. The stream follows it when stream is set.
procedure restart_window(kind: request_kind_t; p: plane_t; column: column_t; stream: boolean);
begin
  tag_counter := next_tag();
  if kind = REQ_READ then
    timers[p].waiting := true;
    timers[p].wait_tag := tag_counter;
  end;
  if stream then
    nand_stream := p;
    nand_epoch := tag_counter;
  end;
  send_request(kind, p, timers[p].output_page, column, tag_counter, stream);
end;

procedure page_read(p: plane_t; page: page_t; stream: boolean);
begin
  timers[p].data_page := page;
  timers[p].cache_page := page;
  timers[p].output_page := page;
  timers[p].array_busy := true;
  restart_window(REQ_READ, p, 0, stream);
end;

-- 31h and 3Fh: the data register moves to the cache register once the
-- array is idle, and the window restarts on the cache page at column 0.
procedure cache_move(p: plane_t);
begin
  timers[p].move_pending := false;
  timers[p].cache_page := timers[p].data_page;
  timers[p].output_page := timers[p].cache_page;
  if timers[p].move_reads then
    timers[p].data_page := timers[p].data_page + 1;
    timers[p].array_busy := true;
  end;
  undefine timers[p].move_reads;
  timers[p].busy_time := true;
  restart_window(REQ_READ, p, 0, p = nand_stream);
end;

procedure start_move(p: plane_t; reads: boolean);
begin
  timers[p].move_pending := true;
  timers[p].move_reads := reads;
  if !timers[p].array_busy then
    cache_move(p);
  end;
end;

-- Canonical form
--
-- Tags are moved so that the tag counter is zero, and fields that no
-- longer matter are undefined.

procedure rotate_tag(var t: tag_t);
begin
  if !isundefined(t) then
    t := (t + TAGS - tag_counter) % TAGS;
  end;
end;

procedure normalize();
begin
  for p: plane_t do
    rotate_tag(timers[p].wait_tag);
    if windows[p].ready_due then
      rotate_tag(windows[p].tag);
    else
      undefine windows[p].tag;
    end;
    if p != core_stream then
      undefine windows[p].read;
    end;
  end;
  rotate_tag(nand_epoch);
  rotate_tag(core_epoch);
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < request_count then rotate_tag(requests[i].tag); end;
  end;
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_count then rotate_tag(events[i].tag); end;
  end;
  for i := 0 to DATA_DEPTH - 1 do
    if i < word_count then rotate_tag(words[i].epoch); end;
  end;
  tag_counter := 0;
end;

-- Host commands, each allowed only when the die is ready

procedure host_move(reads: boolean);
begin
  for p: plane_t do
    if in_group[p] then
      spec_output[p] := spec_data[p];
      if reads then
        spec_data[p] := spec_data[p] + 1;
      end;
      host_column[p] := 0;
    end;
  end;
  for p: plane_t do
    if in_group[p] then
      start_move(p, reads);
    end;
  end;
end;

ruleset p: plane_t do
  rule "30h page read"
    phase != CACHING & die_ready() & request_count = 0 & tags_free(1)
  ==>
  begin
    phase := CACHING;
    in_group[p] := true;
    in_group[1 - p] := false;
    undefine spec_data[1 - p];
    undefine spec_output[1 - p];
    undefine host_column[1 - p];
    spec_data[p] := 0;
    spec_output[p] := 0;
    host_column[p] := 0;
    moves_left := 2;
    page_read(p, 0, true);
    normalize();
  end;

  rule "32h then 30h, two-plane read"
    phase != CACHING & die_ready() & request_count = 0 & tags_free(2)
  ==>
  begin
    phase := CACHING;
    for q: plane_t do
      in_group[q] := true;
      spec_data[q] := 0;
      spec_output[q] := 0;
      host_column[q] := 0;
    end;
    moves_left := 2;
    die_busy := true;
    page_read(1 - p, 0, false);
    page_read(p, 0, true);
    normalize();
  end;

  rule "06h/E0h to a plane of the group"
    phase != IDLE & die_ready() & in_group[p] & request_count < REQUEST_DEPTH
    & tags_free(1)
  ==>
  begin
    restart_window(REQ_COLUMN, p, host_column[p], true);
    normalize();
  end;
end;

rule "31h sequential cache read"
  phase = CACHING & die_ready() & moves_left > 0 & request_count = 0 & tags_free(2)
==>
begin
  moves_left := moves_left - 1;
  host_move(true);
  normalize();
end;

rule "3Fh last cache read"
  phase = CACHING & die_ready() & request_count = 0 & tags_free(2)
==>
begin
  host_move(false);
  moves_left := 0;
  phase := LAST;
  normalize();
end;

ruleset rewind: boolean do
  rule "05h/E0h on the stream plane"
    phase != IDLE & die_ready() & request_count < REQUEST_DEPTH & tags_free(1)
    & (rewind -> host_column[nand_stream] > 0)
  ==>
  begin
    if rewind then
      host_column[nand_stream] := host_column[nand_stream] - 1;
    end;
    restart_window(REQ_COLUMN, nand_stream, host_column[nand_stream], true);
    normalize();
  end;
end;

-- Data read in DATA mode. A word of another epoch is dropped. Past the
-- page end the bus returns FFFFh and takes no word.
rule "read one word"
  phase != IDLE & die_ready() & host_column[nand_stream] < PAGE_WORDS
  & word_count > 0 & words[0].epoch = nand_epoch
==>
begin
  assert words[0].plane = nand_stream "word from the wrong plane";
  assert words[0].position
       = position_of(spec_output[nand_stream], host_column[nand_stream])
    "word from the wrong page or column";
  host_column[nand_stream] := host_column[nand_stream] + 1;
  windows[nand_stream].consumed := words[0].position + 1;
  pop_word();
  normalize();
end;

rule "drop a word of another epoch"
  word_count > 0 & words[0].epoch != nand_epoch
==>
begin
  pop_word();
  normalize();
end;

-- Array and busy timers

ruleset p: plane_t do
  rule "tR elapses"
    timers[p].array_busy & (timers[p].move_pending -> tags_free(1))
  ==>
  begin
    timers[p].array_busy := false;
    if timers[p].move_pending then
      cache_move(p);
    end;
    normalize();
  end;

  rule "tRCBSY elapses"
    timers[p].busy_time
  ==>
  begin
    timers[p].busy_time := false;
    normalize();
  end;
end;

rule "tDBSY elapses"
  die_busy
==>
begin
  die_busy := false;
  normalize();
end;

-- Event FIFO into the plane timers

rule "plane timer takes an event"
  event_count > 0
==>
var e: event_t;
begin
  e := events[0];
  pop_event();
  assert timers[e.plane].waiting "FILL_READY for a plane that waits for none";
  assert timers[e.plane].wait_tag = e.tag "FILL_READY with a stale tag";
  timers[e.plane].waiting := false;
  undefine timers[e.plane].wait_tag;
  normalize();
end;

-- Core side

rule "window takes a request"
  request_count > 0
==>
var
  r: request_t;
  target: position_t;
  hit: boolean;
begin
  r := requests[0];
  pop_request();
  assert !windows[r.plane].ready_due "restart while FILL_READY is still due";
  target := position_of(r.page, r.column);
  hit := windows[r.plane].consumed <= target & target <= windows[r.plane].fill;
  if !hit then
    windows[r.plane].fill := target;
  end;
  windows[r.plane].page := r.page;
  windows[r.plane].start := target;
  windows[r.plane].consumed := target;
  windows[r.plane].read := target;
  windows[r.plane].tag := r.tag;
  windows[r.plane].ready_due := r.kind = REQ_READ;
  if r.stream then
    core_stream := r.plane;
    core_epoch := r.tag;
  end;
  normalize();
end;

ruleset p: plane_t do
  -- one word from DRAM, across the page end into the next page
  rule "window fills a word"
    windows[p].fill < POSITIONS
    & windows[p].fill - windows[p].consumed < RING_WORDS
  ==>
  begin
    windows[p].fill := windows[p].fill + 1;
    normalize();
  end;

  rule "window reports FILL_READY"
    windows[p].ready_due & event_count < EVENT_DEPTH
    & windows[p].fill - windows[p].start
      >= smaller(RING_WORDS, PAGE_WORDS - windows[p].start % PAGE_WORDS)
  ==>
  begin
    events[event_count].plane := p;
    events[event_count].tag := windows[p].tag;
    event_count := event_count + 1;
    windows[p].ready_due := false;
    normalize();
  end;
end;

rule "data-out engine pushes a word"
  word_count < DATA_DEPTH & windows[core_stream].read < windows[core_stream].fill
==>
begin
  words[word_count].plane := core_stream;
  words[word_count].position := windows[core_stream].read;
  words[word_count].epoch := core_epoch;
  word_count := word_count + 1;
  windows[core_stream].read := windows[core_stream].read + 1;
  normalize();
end;

startstate
begin
  for p: plane_t do
    undefine timers[p];
    timers[p].array_busy := false;
    timers[p].move_pending := false;
    timers[p].waiting := false;
    timers[p].busy_time := false;
    timers[p].output_page := 0;
    in_group[p] := false;
    windows[p].page := 0;
    windows[p].start := 0;
    windows[p].consumed := 0;
    windows[p].fill := 0;
    windows[p].read := 0;
    windows[p].tag := 0;
    windows[p].ready_due := false;
    undefine spec_data[p];
    undefine spec_output[p];
    undefine host_column[p];
  end;
  die_busy := false;
  tag_counter := 0;
  nand_stream := 0;
  nand_epoch := 0;
  core_stream := 0;
  core_epoch := 0;
  undefine requests;
  request_count := 0;
  undefine events;
  event_count := 0;
  undefine words;
  word_count := 0;
  phase := IDLE;
  moves_left := 0;
end;

-- Properties

-- Ownership: once the die is ready and the requests have been taken, each
-- window of the group serves the output page that the datasheet gives.
invariant "window serves the datasheet page"
  (phase != IDLE & die_ready() & request_count = 0)
  -> forall p: plane_t do
       in_group[p] -> (timers[p].output_page = spec_output[p]
                       & windows[p].page = spec_output[p])
     end;

invariant "cache register holds the output page"
  forall p: plane_t do
    (in_group[p] & plane_ready(p)) -> timers[p].cache_page = timers[p].output_page
  end;

liveness "die becomes ready again"
  die_ready() & request_count = 0 & event_count = 0;

cover "31h served from the prefetched next page"
  phase != IDLE & windows[0].fill > PAGE_WORDS & windows[0].start = PAGE_WORDS
  & timers[0].output_page = 1;

cover "second plane filled while the first is read"
  phase != IDLE & in_group[0] & in_group[1] & nand_stream = 0 & host_column[0] > 0
  & windows[1].fill - windows[1].start = RING_WORDS;
