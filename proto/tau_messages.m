-- Arrowroot-TAU messages: half-waves, passes, returns, credits and tile beats
--
-- Size: half-waves of 2 lanes on 2 words, word w in bank w, with the opcodes
-- IADD (combining), CMPXCHG and FADD (each lane its own bank operation).
-- Words hold 1 bit and every operand is 1, so IADD and FADD flip the bit and
-- CMPXCHG sets it when it equals the compare value (0 or 1). The return
-- queue has 1 entry, so with the output stage there are 2 return credits.
-- Each tile port queues 1 access, every tile access is to the one beat that
-- holds both words, and the tile read buffer has 1 entry. At most 2 pass and
-- tile read records are between the dispatcher and the return gather, where
-- the hardware has a fixed-latency pipeline of about 6. At most 3 half-waves
-- and tile accesses are accepted and not yet completed, which is enough to
-- run out of credits with one half-wave waiting, or to fill the tile read
-- buffer with a read and a write waiting.
-- Left out: the bank pipeline, which is its own model and shows that a bank
-- applies its operations in issue order, so here a bank applies an operation
-- when it is dispatched and its old value rides on the pass record. The
-- combiner stages and the dispatcher are one stage. Arbitration between
-- atomic passes and tile beats is free (round-robin is one of the orders
-- covered), and so is the order of the internal steps in time. Also left
-- out: two words in one bank, two tile beats, the other opcodes, reserved
-- opcodes, the AHB registers and reset.
--
-- SHARED_ADDER = true stands for FP_ADDERS = 2, where the two banks share one
-- FP adder and a pass carries at most one FADD.

const
  LANES: 2;
  WORDS: 2;
  VALUES: 2;
  OPERAND: 1;
  QUEUE_ENTRIES: 1;
  CREDITS: QUEUE_ENTRIES + 1;
  TILE_READ_ENTRIES: 1;
  PIPE_DEPTH: 2;
  TAGS: 2;
  IN_FLIGHT: 3;
  SHARED_ADDER: false;

type
  lane_t: 0..LANES-1;
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  tag_t: 0..TAGS-1;
  credit_t: 0..CREDITS;
  in_flight_t: 0..CREDITS + 3 + TILE_READ_ENTRIES;
  pipe_count_t: 0..PIPE_DEPTH;
  queue_count_t: 0..QUEUE_ENTRIES;
  buffer_count_t: 0..TILE_READ_ENTRIES;
  opcode_t: enum { IADD, CMPXCHG, FADD };
  record_kind_t: enum { PASS, TILE_READ };
  beat_t: array [word_t] of value_t;

  lane_request_t: record
    active: boolean;
    word: word_t;
    operand: value_t;
    compare: value_t;
  end;

  -- accepted half-wave in the combiner and dispatcher
  halfwave_t: record
    valid: boolean;
    tag: tag_t;
    opcode: opcode_t;
    lane: array [lane_t] of lane_request_t;
    leader: array [lane_t] of lane_t;
    prefix: array [lane_t] of value_t;
    total: array [lane_t] of value_t;
    pending: array [lane_t] of boolean;
    started: boolean;
  end;

  -- pass or tile read on its way from the dispatcher to the return gather
  record_t: record
    kind: record_kind_t;
    tag: tag_t;
    last: boolean;
    bank_valid: array [word_t] of boolean;
    bank_lane: array [word_t] of lane_t;
    data: beat_t;
    mask: array [lane_t] of boolean;
    leader: array [lane_t] of lane_t;
    prefix: array [lane_t] of value_t;
    expect: array [lane_t] of value_t;  -- reference, not hardware
  end;

  -- return entry being gathered over the passes of one half-wave
  assembly_t: record
    busy: boolean;
    tag: tag_t;
    served: array [lane_t] of boolean;
    old: array [lane_t] of value_t;
    expect: array [lane_t] of value_t;  -- reference, not hardware
  end;

  return_t: record
    valid: boolean;
    tag: tag_t;
    mask: array [lane_t] of boolean;
    data: array [lane_t] of value_t;
    expect: array [lane_t] of value_t;  -- reference, not hardware
  end;

  tile_access_t: record
    valid: boolean;
    data: beat_t;
    stamp: tag_t;  -- acceptance order, not hardware
  end;

  tile_buffer_entry_t: record
    filled: boolean;
    data: beat_t;
    expect: beat_t;  -- reference, not hardware
  end;

var
  -- request side
  halfwave: halfwave_t;
  credits_used: credit_t;
  memory: beat_t;

  -- gather and return
  pipe: array [0..PIPE_DEPTH-1] of record_t;
  pipe_count: pipe_count_t;
  assembly: assembly_t;
  queue: array [0..QUEUE_ENTRIES-1] of return_t;
  queue_count: queue_count_t;
  output: return_t;

  -- tile port
  tile_write: tile_access_t;
  tile_read: tile_access_t;
  read_older: boolean;
  tile_buffer: array [0..TILE_READ_ENTRIES-1] of tile_buffer_entry_t;
  tile_buffer_count: buffer_count_t;

  -- reference and checks, not hardware
  stopped: boolean;
  reference: beat_t;
  next_tag: tag_t;
  next_return_tag: tag_t;
  next_stamp: tag_t;
  next_issue_stamp: tag_t;

function apply(opcode: opcode_t; old: value_t; operand: value_t; lane: lane_request_t): value_t;
begin
  if opcode != CMPXCHG then
    return (old + operand) % VALUES;
  elsif old = lane.compare then
    return operand;
  else
    return old;
  endif;
end;

function uses_adder(opcode: opcode_t): boolean;
begin
  return opcode = FADD;
end;

-- FIFO helpers
procedure pop_pipe();
begin
  for i: 0..PIPE_DEPTH-1 do
    if i + 1 < PIPE_DEPTH then
      pipe[i] := pipe[i+1];
    endif;
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_ENTRIES-1 do
    if i + 1 < QUEUE_ENTRIES then
      queue[i] := queue[i+1];
    endif;
  end;
  undefine queue[QUEUE_ENTRIES-1];
  queue_count := queue_count - 1;
end;

procedure pop_tile_buffer();
begin
  for i: 0..TILE_READ_ENTRIES-1 do
    if i + 1 < TILE_READ_ENTRIES then
      tile_buffer[i] := tile_buffer[i+1];
    endif;
  end;
  undefine tile_buffer[TILE_READ_ENTRIES-1];
  tile_buffer_count := tile_buffer_count - 1;
end;

procedure clear_halfwave();
begin
  undefine halfwave;
  halfwave.valid := false;
end;

procedure clear_assembly();
begin
  undefine assembly;
  assembly.busy := false;
end;

procedure clear_output();
begin
  undefine output;
  output.valid := false;
end;

procedure clear_tile_access(var access: tile_access_t);
begin
  undefine access;
  access.valid := false;
end;

function tile_write_may_issue(): boolean;
begin
  return tile_write.valid & !(tile_read.valid & read_older);
end;

function tile_read_may_issue(): boolean;
begin
  return tile_read.valid & !(tile_write.valid & !read_older)
         & tile_buffer_count < TILE_READ_ENTRIES & pipe_count < PIPE_DEPTH;
end;

function half_waves_holding_credits(): credit_t;
var
  count: 0..CREDITS + PIPE_DEPTH + QUEUE_ENTRIES + 2;
begin
  count := queue_count;
  if halfwave.valid & halfwave.started then
    count := count + 1;
  endif;
  if output.valid then
    count := count + 1;
  endif;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = PASS & pipe[i].last then
      count := count + 1;
    endif;
  end;
  return count;
end;

function in_flight(): in_flight_t;
var
  count: in_flight_t;
begin
  count := credits_used + tile_buffer_count;
  if halfwave.valid & !halfwave.started then
    count := count + 1;
  endif;
  if tile_write.valid then
    count := count + 1;
  endif;
  if tile_read.valid then
    count := count + 1;
  endif;
  return count;
end;

function accepting(): boolean;
begin
  return !stopped & in_flight() < IN_FLIGHT;
end;

function quiet(): boolean;
begin
  return !halfwave.valid & pipe_count = 0 & !assembly.busy & queue_count = 0
         & !output.valid & !tile_write.valid & !tile_read.valid
         & tile_buffer_count = 0;
end;

startstate "idle, memory zero"
begin
  clear_halfwave();
  credits_used := 0;
  undefine pipe;
  pipe_count := 0;
  clear_assembly();
  undefine queue;
  queue_count := 0;
  clear_output();
  clear_tile_access(tile_write);
  clear_tile_access(tile_read);
  undefine read_older;
  undefine tile_buffer;
  tile_buffer_count := 0;
  for w: word_t do
    memory[w] := 0;
    reference[w] := 0;
  end;
  stopped := false;
  next_tag := 0;
  next_return_tag := 0;
  next_stamp := 0;
  next_issue_stamp := 0;
end;

-- Request handshake and combining. An inactive lane takes its parameters at
-- their lowest values, so each distinct half-wave is accepted by one rule.
ruleset opcode: opcode_t;
        active0: boolean; word0: word_t; compare0: value_t;
        active1: boolean; word1: word_t; compare1: value_t do
  rule "accept half-wave"
    accepting() & !halfwave.valid
    & (active0 | (word0 = 0 & compare0 = 0))
    & (active1 | (word1 = 0 & compare1 = 0))
    & (opcode = CMPXCHG | (compare0 = 0 & compare1 = 0))
  ==>
  begin
    clear_halfwave();
    halfwave.valid := true;
    halfwave.tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    halfwave.opcode := opcode;
    halfwave.started := false;
    halfwave.lane[0].active := active0;
    halfwave.lane[1].active := active1;
    if active0 then
      halfwave.lane[0].word := word0;
      halfwave.lane[0].operand := OPERAND;
      if opcode = CMPXCHG then
        halfwave.lane[0].compare := compare0;
      endif;
    endif;
    if active1 then
      halfwave.lane[1].word := word1;
      halfwave.lane[1].operand := OPERAND;
      if opcode = CMPXCHG then
        halfwave.lane[1].compare := compare1;
      endif;
    endif;

    -- groups
    for l: lane_t do
      if halfwave.lane[l].active then
        halfwave.leader[l] := l;
        halfwave.total[l] := halfwave.lane[l].operand;
        halfwave.pending[l] := true;
      else
        halfwave.pending[l] := false;
      endif;
    end;
    if opcode = IADD & active0 & active1 & word0 = word1 then
      halfwave.leader[1] := 0;
      halfwave.prefix[1] := halfwave.lane[0].operand;
      halfwave.total[0] := (halfwave.lane[0].operand + halfwave.lane[1].operand) % VALUES;
      undefine halfwave.total[1];
      halfwave.pending[1] := false;
    endif;
  end;
end;

-- One pass: each bank takes the lowest pending leader that targets it. The
-- first pass takes a return credit.
rule "dispatch pass"
  halfwave.valid & (halfwave.started | credits_used < CREDITS) & pipe_count < PIPE_DEPTH
==>
var
  pass: record_t;
  issued: array [lane_t] of boolean;
  adder_busy: boolean;
  served_now: array [lane_t] of boolean;
  any_pending: boolean;
begin
  undefine pass;
  pass.kind := PASS;
  pass.tag := halfwave.tag;
  for l: lane_t do
    issued[l] := false;
  end;

  -- lane select per bank
  adder_busy := false;
  for w: word_t do
    pass.bank_valid[w] := false;
    for l: lane_t do
      if !pass.bank_valid[w] & halfwave.pending[l] & halfwave.lane[l].word = w
         & !(SHARED_ADDER & uses_adder(halfwave.opcode) & adder_busy) then
        pass.bank_valid[w] := true;
        pass.bank_lane[w] := l;
        issued[l] := true;
        if uses_adder(halfwave.opcode) then
          adder_busy := true;
        endif;
      endif;
    end;
  end;

  -- bank operations, applied at once
  for w: word_t do
    if pass.bank_valid[w] then
      alias l: pass.bank_lane[w] do
        pass.data[w] := memory[w];
        memory[w] := apply(halfwave.opcode, memory[w], halfwave.total[l], halfwave.lane[l]);
      end;
    endif;
  end;

  -- reference, one lane at a time in lane order
  for l: lane_t do
    served_now[l] := false;
    if halfwave.lane[l].active then
      served_now[l] := issued[halfwave.leader[l]];
    endif;
  end;
  for l: lane_t do
    if served_now[l] then
      alias w: halfwave.lane[l].word do
        for k: lane_t do
          if k < l & halfwave.lane[k].active & halfwave.lane[k].word = w then
            assert served_now[k] | !halfwave.pending[halfwave.leader[k]]
              "a lane is served before a lower lane on the same word";
          endif;
        end;
        pass.expect[l] := reference[w];
        reference[w] := apply(halfwave.opcode, reference[w], halfwave.lane[l].operand, halfwave.lane[l]);
      end;
    endif;
  end;

  for l: lane_t do
    if issued[l] then
      halfwave.pending[l] := false;
    endif;
  end;
  any_pending := exists l: lane_t do halfwave.pending[l] end;
  pass.last := !any_pending;
  if pass.last then
    for l: lane_t do
      pass.mask[l] := halfwave.lane[l].active;
      if halfwave.lane[l].active then
        pass.leader[l] := halfwave.leader[l];
        if halfwave.leader[l] != l then
          pass.prefix[l] := halfwave.prefix[l];
        endif;
      endif;
    end;
  endif;

  if !halfwave.started then
    credits_used := credits_used + 1;
    halfwave.started := true;
  endif;
  pipe[pipe_count] := pass;
  pipe_count := pipe_count + 1;
  if pass.last then
    clear_halfwave();
  endif;
end;

ruleset data0: value_t; data1: value_t do
  rule "accept tile write"
    accepting() & !tile_write.valid
  ==>
  begin
    tile_write.valid := true;
    tile_write.data[0] := data0;
    tile_write.data[1] := data1;
    tile_write.stamp := next_stamp;
    next_stamp := (next_stamp + 1) % TAGS;
    if tile_read.valid then
      read_older := true;
    endif;
  end;
end;

rule "accept tile read"
  accepting() & !tile_read.valid
==>
begin
  tile_read.valid := true;
  tile_read.stamp := next_stamp;
  next_stamp := (next_stamp + 1) % TAGS;
  if tile_write.valid then
    read_older := false;
  endif;
end;

-- A tile write beat needs no response, so it leaves nothing in the pipe.
rule "dispatch tile write"
  tile_write_may_issue()
==>
begin
  assert tile_write.stamp = next_issue_stamp "tile beats issue out of acceptance order";
  next_issue_stamp := (next_issue_stamp + 1) % TAGS;
  memory := tile_write.data;
  reference := tile_write.data;
  clear_tile_access(tile_write);
  undefine read_older;
end;

rule "dispatch tile read"
  tile_read_may_issue()
==>
var
  beat: record_t;
begin
  assert tile_read.stamp = next_issue_stamp "tile beats issue out of acceptance order";
  next_issue_stamp := (next_issue_stamp + 1) % TAGS;
  undefine beat;
  beat.kind := TILE_READ;
  beat.data := memory;
  pipe[pipe_count] := beat;
  pipe_count := pipe_count + 1;

  -- reserve the buffer entry
  undefine tile_buffer[tile_buffer_count];
  tile_buffer[tile_buffer_count].filled := false;
  tile_buffer[tile_buffer_count].expect := reference;
  tile_buffer_count := tile_buffer_count + 1;

  clear_tile_access(tile_read);
  undefine read_older;
end;

-- Return gather and prefix apply
rule "gather pass"
  pipe_count > 0 & pipe[0].kind = PASS
==>
var
  entry: return_t;
begin
  alias pass: pipe[0] do
    if assembly.busy then
      assert assembly.tag = pass.tag "pass of another half-wave during assembly";
    else
      assembly.busy := true;
      assembly.tag := pass.tag;
      for l: lane_t do
        assembly.served[l] := false;
      end;
    endif;

    for w: word_t do
      if pass.bank_valid[w] then
        alias l: pass.bank_lane[w] do
          assert !assembly.served[l] "second old value for one lane";
          assembly.served[l] := true;
          assembly.old[l] := pass.data[w];
        end;
      endif;
    end;
    for l: lane_t do
      if !isundefined(pass.expect[l]) then
        assembly.expect[l] := pass.expect[l];
      endif;
    end;

    if pass.last then
      undefine entry;
      entry.valid := true;
      entry.tag := assembly.tag;
      for l: lane_t do
        entry.mask[l] := pass.mask[l];
        if pass.mask[l] then
          alias leader: pass.leader[l] do
            assert assembly.served[leader] "active lane without a bank operation";
            if leader = l then
              entry.data[l] := assembly.old[l];
            else
              entry.data[l] := (assembly.old[leader] + pass.prefix[l]) % VALUES;
            endif;
          end;
          entry.expect[l] := assembly.expect[l];
        else
          entry.data[l] := 0;
        endif;
      end;
      -- A full queue with an empty output stage takes the entry while its
      -- head moves out in the same cycle, because the credits count both.
      if queue_count = QUEUE_ENTRIES & !output.valid then
        output := queue[0];
        pop_queue();
      endif;
      assert queue_count < QUEUE_ENTRIES "return entry with the queue full";
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
      clear_assembly();
    endif;
  end;
  pop_pipe();
end;

rule "gather tile read"
  pipe_count > 0 & pipe[0].kind = TILE_READ
==>
var
  slot: 0..TILE_READ_ENTRIES;
begin
  slot := TILE_READ_ENTRIES;
  for i: 0..TILE_READ_ENTRIES-1 do
    if slot = TILE_READ_ENTRIES & i < tile_buffer_count & !tile_buffer[i].filled then
      slot := i;
    endif;
  end;
  assert slot < TILE_READ_ENTRIES "tile read data without a buffer entry";
  tile_buffer[slot].filled := true;
  tile_buffer[slot].data := pipe[0].data;
  pop_pipe();
end;

rule "queue to output stage"
  !output.valid & queue_count > 0
==>
begin
  output := queue[0];
  pop_queue();
end;

-- Consumers, ready whenever they like
rule "return handshake"
  output.valid
==>
begin
  assert output.tag = next_return_tag "return out of acceptance order";
  next_return_tag := (next_return_tag + 1) % TAGS;
  for l: lane_t do
    if output.mask[l] then
      assert output.data[l] = output.expect[l] "lane old value differs from the reference";
    else
      assert output.data[l] = 0 "inactive lane returns data";
    endif;
  end;
  assert credits_used > 0 "credit returned that was never taken";
  credits_used := credits_used - 1;
  clear_output();
end;

rule "tile response handshake"
  tile_buffer_count > 0 & tile_buffer[0].filled
==>
begin
  assert tile_buffer[0].data = tile_buffer[0].expect "tile read data differs from the reference";
  pop_tile_buffer();
end;

-- Requesters stop for good, so that a state in which nothing can move but
-- something accepted is still in flight shows up as a deadlock.
rule "requesters stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "requesters start again"
  stopped & quiet()
==>
begin
  stopped := false;
end;

invariant "credits match the half-waves between first pass and return"
  credits_used = half_waves_holding_credits();

invariant "an idle unit leaves the memory equal to the reference"
  !quiet() | memory = reference;
