-- One window and its data-out path, one rule per clock edge

const
  RING_SLOTS: 4;
  FIFO_DEPTH: 2;
  INFLIGHT_BEATS: 2;
  REQUEST_DEPTH: 2;
  EPOCHS: 4;
  POSITIONS: 8;
  COUNTS: 8;
  MAX_SKIP: 1;
  MAX_COUNT_LAG: 2;

-- Positions are word positions of the stream modulo POSITIONS, running on
-- across the page end, and the DRAM word at a position holds the position
-- itself. A ring slot is the position modulo RING_SLOTS. The two clocks
-- interleave freely.

type
  position_t: 0..POSITIONS-1;
  distance_t: 0..POSITIONS-1;
  slot_t: 0..RING_SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..COUNTS-1;

  word_t: record
    valid: boolean;
    data: position_t;
    epoch: epoch_t;
  end;

  request_t: record
    column: position_t;
    tag: epoch_t;
    base: count_t;
  end;

var
  -- core side
  ring: array [slot_t] of position_t;
  fill_position: position_t;
  request_position: position_t;
  read_position: position_t;
  stream_start: position_t;
  stream_base: count_t;
  core_epoch: epoch_t;
  count_seen: count_t;
  drop_beats: 0..INFLIGHT_BEATS;
  sram_stage: word_t;
  select_stage: word_t;

  -- AXI read beats in flight, oldest first
  inflight: array [0..INFLIGHT_BEATS-1] of position_t;
  inflight_count: 0..INFLIGHT_BEATS;

  -- crossings
  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of word_t;
  fifo_count: 0..FIFO_DEPTH;

  -- NAND side
  nand_epoch: epoch_t;
  host_position: position_t;
  consumed_count: count_t;
  skip_words: 0..MAX_SKIP;

-- Position arithmetic

function distance(origin: position_t; target: position_t): distance_t;
begin
  return (target + POSITIONS - origin) % POSITIONS;
end;

function advance(p: position_t; n: distance_t): position_t;
begin
  return (p + n) % POSITIONS;
end;

-- The synchronised count can still be behind the base of a restart that
-- the core has just taken, so the difference is read as signed and a
-- negative value counts as nothing consumed yet.
function consumed_since(seen: count_t; base: count_t): distance_t;
var difference: 0..COUNTS-1;
begin
  difference := (seen + COUNTS - base) % COUNTS;
  if difference >= COUNTS / 2 then
    return 0;
  end;
  return difference;
end;

function core_consumed(): position_t;
begin
  return advance(stream_start, consumed_since(count_seen, stream_base));
end;

-- True consumed position of the stream that the core serves. When a
-- restart is still queued, the NAND side stopped that stream at the
-- count carried by the oldest queued request.
function true_consumed(): position_t;
var stop_count: count_t;
begin
  if request_count > 0 then
    stop_count := requests[0].base;
  else
    stop_count := consumed_count;
  end;
  return advance(stream_start, (stop_count + COUNTS - stream_base) % COUNTS);
end;

-- The synchroniser is two core_clk flops, and the bus consumes a 32-bit
-- word at most every second nand_clk cycle, so the core never sees the
-- count more than MAX_COUNT_LAG behind.
function count_lag(): count_t;
begin
  return (consumed_count + COUNTS - count_seen) % COUNTS;
end;

function pipeline_words(): 0..2;
var n: 0..2;
begin
  n := 0;
  if sram_stage.valid then n := n + 1; end;
  if select_stage.valid then n := n + 1; end;
  return n;
end;

-- Queue procedures

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.data;
  undefine w.epoch;
end;

procedure copy_word(var target: word_t; source: word_t);
begin
  if !source.valid then
    clear_word(target);
    return;
  end;
  target.valid := true;
  target.epoch := source.epoch;
  if isundefined(source.data) then
    undefine target.data;
  else
    target.data := source.data;
  end;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      copy_word(fifo[i], fifo[i + 1]);
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH - 2 do
    if i + 1 < request_count then requests[i] := requests[i + 1]; end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_inflight();
begin
  for i := 0 to INFLIGHT_BEATS - 2 do
    if i + 1 < inflight_count then
      if isundefined(inflight[i + 1]) then
        undefine inflight[i];
      else
        inflight[i] := inflight[i + 1];
      end;
    end;
  end;
  inflight_count := inflight_count - 1;
  undefine inflight[inflight_count];
end;

-- Core clock edge, from the register values before the edge

procedure core_edge(beat_arrives: boolean; address_ready: boolean; count_moves: boolean);
var
  consumed: position_t;
  next_fill: position_t;
  next_request: position_t;
  next_read: position_t;
  next_drop: 0..INFLIGHT_BEATS;
  next_sram: word_t;
  beat: position_t;
  write_slot: slot_t;
  writes: boolean;
  hit: boolean;
  taken: request_t;
begin
  consumed := core_consumed();
  next_fill := fill_position;
  next_request := request_position;
  next_read := read_position;
  next_drop := drop_beats;
  writes := false;

  -- fill write through port 0
  if beat_arrives & inflight_count > 0 then
    if drop_beats > 0 then
      pop_inflight();
      next_drop := drop_beats - 1;
    else
      beat := inflight[0];
      pop_inflight();
      assert beat = fill_position "stale fill beat written";
      assert distance(true_consumed(), fill_position) < RING_SLOTS "word freed before consumed";
      write_slot := fill_position % RING_SLOTS;
      ring[write_slot] := beat;
      writes := true;
      next_fill := advance(fill_position, 1);
    end;
  end;

  -- read request for one beat when the ring has room for it
  if address_ready & inflight_count < INFLIGHT_BEATS
     & distance(consumed, request_position) < RING_SLOTS then
    inflight[inflight_count] := request_position;
    inflight_count := inflight_count + 1;
    next_request := advance(request_position, 1);
  end;

  -- select register into the data-out FIFO
  if select_stage.valid then
    assert fifo_count < FIFO_DEPTH "data-out FIFO overflow";
    copy_word(fifo[fifo_count], select_stage);
    fifo_count := fifo_count + 1;
  end;
  copy_word(select_stage, sram_stage);

  -- port 1 read, with credit for the FIFO and both stages
  clear_word(next_sram);
  if read_position != fill_position
     & fifo_count + pipeline_words() < FIFO_DEPTH then
    if writes then
      assert write_slot != read_position % RING_SLOTS "read and write of one slot";
    end;
    next_sram.valid := true;
    next_sram.data := ring[read_position % RING_SLOTS];
    next_sram.epoch := core_epoch;
    next_read := advance(read_position, 1);
  end;
  copy_word(sram_stage, next_sram);

  fill_position := next_fill;
  request_position := next_request;
  read_position := next_read;
  drop_beats := next_drop;

  -- restart taken from the request FIFO, else the consumed position
  -- follows the synchronised count
  if request_count = 0 then
    stream_start := consumed;
    if consumed_since(count_seen, stream_base) > 0 then
      stream_base := count_seen;
    end;
  else
    taken := requests[0];
    pop_request();
    hit := distance(consumed, taken.column) <= distance(consumed, fill_position);
    if !hit then
      drop_beats := inflight_count;
      fill_position := taken.column;
      request_position := taken.column;
    end;
    read_position := taken.column;
    stream_start := taken.column;
    stream_base := taken.base;
    core_epoch := taken.tag;
  end;

  -- consumed count, Gray coded, so either the old or the new value is seen
  if count_moves then
    count_seen := consumed_count;
  end;
end;

-- Canonical form
--
-- Every state is moved so that the host position, the consumed count and
-- the NAND epoch are zero, and values that can no longer matter are
-- undefined: ring slots outside the held words, the data of words that
-- will be dropped, and beats that will be dropped.

function rotate_position(p: position_t; shift: position_t): position_t;
begin
  return (p + POSITIONS - shift) % POSITIONS;
end;

procedure rotate_word(var w: word_t; shift: position_t; epoch_shift: epoch_t);
begin
  if w.valid then
    w.epoch := (w.epoch + EPOCHS - epoch_shift) % EPOCHS;
    if w.epoch != 0 then
      undefine w.data;
    else
      w.data := rotate_position(w.data, shift);
    end;
  end;
end;

procedure normalize();
var
  shift: position_t;
  count_shift: count_t;
  epoch_shift: epoch_t;
  old_ring: array [slot_t] of position_t;
  source: slot_t;
begin
  shift := host_position;
  count_shift := consumed_count;
  epoch_shift := nand_epoch;

  for s: slot_t do
    if isundefined(ring[s]) then
      undefine old_ring[s];
    else
      old_ring[s] := ring[s];
    end;
  end;
  for s: slot_t do
    source := (s + shift) % RING_SLOTS;
    if isundefined(old_ring[source]) then
      undefine ring[s];
    else
      ring[s] := rotate_position(old_ring[source], shift);
    end;
  end;

  fill_position := rotate_position(fill_position, shift);
  request_position := rotate_position(request_position, shift);
  read_position := rotate_position(read_position, shift);
  stream_start := rotate_position(stream_start, shift);
  host_position := 0;
  for i := 0 to INFLIGHT_BEATS - 1 do
    if i < drop_beats then
      undefine inflight[i];
    elsif i < inflight_count then
      inflight[i] := rotate_position(inflight[i], shift);
    end;
  end;
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < request_count then
      requests[i].column := rotate_position(requests[i].column, shift);
      requests[i].base := (requests[i].base + COUNTS - count_shift) % COUNTS;
      requests[i].tag := (requests[i].tag + EPOCHS - epoch_shift) % EPOCHS;
    end;
  end;

  count_seen := (count_seen + COUNTS - count_shift) % COUNTS;
  stream_base := (stream_base + COUNTS - count_shift) % COUNTS;
  consumed_count := 0;

  core_epoch := (core_epoch + EPOCHS - epoch_shift) % EPOCHS;
  nand_epoch := 0;
  rotate_word(sram_stage, shift, epoch_shift);
  rotate_word(select_stage, shift, epoch_shift);
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      rotate_word(fifo[i], shift, epoch_shift);
    end;
  end;

  for s: slot_t do
    if !isundefined(ring[s]) then
      if distance(core_consumed(), ring[s]) >= distance(core_consumed(), fill_position) then
        undefine ring[s];
      end;
    end;
  end;
end;

-- NAND clock edge
--
-- The stream pops at most one FIFO word per edge. A word of another epoch
-- is dropped in every edge, whether or not the host reads.

procedure drop_stale();
begin
  if fifo_count > 0 & fifo[0].epoch != nand_epoch then
    pop_fifo();
  elsif fifo_count > 0 & skip_words > 0 & count_lag() < MAX_COUNT_LAG then
    assert fifo[0].data = advance(host_position, POSITIONS - skip_words) "late word out of order";
    pop_fifo();
    skip_words := skip_words - 1;
    consumed_count := (consumed_count + 1) % COUNTS;
  end;
end;

ruleset beat_arrives: boolean; address_ready: boolean; count_moves: boolean do
  rule "core edge"
  begin
    core_edge(beat_arrives, address_ready, count_moves);
    normalize();
  end;
end;

rule "nand edge, no read"
begin
  drop_stale();
  normalize();
end;

rule "nand edge, read"
  count_lag() < MAX_COUNT_LAG
==>
begin
  if fifo_count > 0 & fifo[0].epoch = nand_epoch & skip_words = 0 then
    assert fifo[0].data = host_position "wrong word delivered";
    pop_fifo();
    host_position := advance(host_position, 1);
    consumed_count := (consumed_count + 1) % COUNTS;
  elsif skip_words < MAX_SKIP then
    -- underrun: pattern on the bus, position moves on
    drop_stale();
    host_position := advance(host_position, 1);
    skip_words := skip_words + 1;
  end;
  normalize();
end;

-- A restart may not take an epoch that still has words or requests in
-- flight. In the design this holds only by timing, so the model takes it
-- as a rule of the environment.
function epoch_in_flight(e: epoch_t): boolean;
begin
  if core_epoch = e then return true; end;
  if sram_stage.valid & sram_stage.epoch = e then return true; end;
  if select_stage.valid & select_stage.epoch = e then return true; end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i].epoch = e then return true; end;
  end;
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < request_count & requests[i].tag = e then return true; end;
  end;
  return false;
end;

ruleset step: distance_t do
  rule "nand edge, restart"
    request_count < REQUEST_DEPTH & !epoch_in_flight((nand_epoch + 1) % EPOCHS)
  ==>
  begin
    drop_stale();
    nand_epoch := (nand_epoch + 1) % EPOCHS;
    host_position := advance(host_position, step);
    skip_words := 0;
    requests[request_count].column := host_position;
    requests[request_count].tag := nand_epoch;
    requests[request_count].base := consumed_count;
    request_count := request_count + 1;
    normalize();
  end;
end;

startstate
begin
  undefine ring;
  fill_position := 0;
  request_position := 0;
  read_position := 0;
  stream_start := 0;
  stream_base := 0;
  core_epoch := 0;
  count_seen := 0;
  drop_beats := 0;
  clear_word(sram_stage);
  clear_word(select_stage);
  undefine inflight;
  inflight_count := 0;
  undefine requests;
  request_count := 0;
  undefine fifo;
  fifo_count := 0;
  nand_epoch := 0;
  host_position := 0;
  consumed_count := 0;
  skip_words := 0;
end;

-- Properties

invariant "read pointer within the held words"
  distance(core_consumed(), read_position) <= distance(core_consumed(), fill_position);

invariant "fill within one ring of the consumed position"
  distance(true_consumed(), fill_position) <= RING_SLOTS;

liveness "next word can still be delivered"
  request_count = 0 & fifo_count > 0 & fifo[0].epoch = nand_epoch
  & skip_words = 0 & fifo[0].data = host_position;

cover "held range of a full ring"
  distance(core_consumed(), fill_position) = RING_SLOTS;

cover "restart queued behind another"
  request_count = REQUEST_DEPTH;

cover "beats to drop after a miss"
  drop_beats = INFLIGHT_BEATS;

cover "stale word at the FIFO head"
  fifo_count > 0 & fifo[0].epoch != nand_epoch;

cover "late word after an underrun"
  fifo_count > 0 & skip_words > 0 & fifo[0].epoch = nand_epoch;
