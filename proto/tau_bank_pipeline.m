-- Bank slice pipeline of Arrowroot-TAU, one bank, cycle by cycle
--
-- Size: one bank with 2 rows of 2 channels and 1-bit channel data. IADD and
-- FADD both add one to their channel, because the model is about forwarding
-- and not arithmetic. In every cycle the dispatcher may issue any operation
-- to either row, or nothing, limited only by the fallback FADD hold.
-- Left out: the broadcast register (E3), which delays every operation alike
-- and is merged into the partition input register here; lane select, the
-- other opcodes and compare values; clock gating, reset and the macro read
-- enable. The return crossbar and the tile read buffer are in the message
-- model.
--
-- FADD_STAGES = 1 is the one-cycle ALU loop of the design. FADD_STAGES = 2 is
-- the fallback adder, whose sum is finished at the write stage (E8) instead of
-- the result register (E7). The dispatcher then holds the next operation to
-- the same row for one cycle if it is an atomic, and also if it is a tile
-- read when HOLD_TILE_READS is true. The makefile builds the three variants.

const
  ROWS: 2;
  CHANNELS: 2;
  FADD_STAGES: 1;
  HOLD_TILE_READS: true;

type
  row_t: scalarset(ROWS);
  chan_t: scalarset(CHANNELS);
  bit_t: 0..1;
  row_data_t: array [chan_t] of bit_t;
  kind_t: enum { IADD, FADD, TILE_WR, TILE_RD };

  -- operation in E4, E5 and E6
  operation_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    chan: chan_t;
    write_data: row_data_t;
    read_data: row_data_t;
    hit1: boolean;
    hit2: boolean;
    hit3: boolean;
    expect: row_data_t;
  end;

  -- result register (E7) and its copies at E8 and E9
  result_t: record
    valid: boolean;
    row: row_t;
    data: row_data_t;
    finished: boolean;
    chan: chan_t;
  end;

var
  stage4: operation_t;
  stage5: operation_t;
  stage6: operation_t;
  result7: result_t;
  result8: result_t;
  result9: result_t;
  macro: array [row_t] of row_data_t;

  -- sequential reference in issue order, not hardware
  reference: array [row_t] of row_data_t;

function reads(op: operation_t): boolean;
begin
  return op.valid & op.kind != TILE_WR;
end;

function writes(op: operation_t): boolean;
begin
  return op.valid & op.kind != TILE_RD;
end;

function is_atomic(kind: kind_t): boolean;
begin
  return kind = IADD | kind = FADD;
end;

function two_stage(kind: kind_t): boolean;
begin
  return FADD_STAGES = 2 & kind = FADD;
end;

function increment(data: row_data_t; chan: chan_t): row_data_t;
var
  sum: row_data_t;
begin
  sum := data;
  sum[chan] := (data[chan] + 1) % 2;
  return sum;
end;

-- The fallback hold compares the candidate with the operation issued in the
-- previous cycle, which is the one in the partition input register now.
function held(kind: kind_t; row: row_t): boolean;
begin
  if !(stage4.valid & two_stage(stage4.kind) & stage4.row = row) then
    return false;
  endif;
  return is_atomic(kind) | (kind = TILE_RD & HOLD_TILE_READS);
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var res: result_t);
begin
  undefine res;
  res.valid := false;
end;

-- One core_clk edge. Every next value is computed from the current registers
-- before any of them changes.
procedure clock(issued: operation_t);
var
  old: row_data_t;
  next5: operation_t;
  next6: operation_t;
  next7: result_t;
  next8: result_t;
begin
  -- forward and ALU (E7), youngest first
  clear_result(next7);
  if reads(stage6) then
    if stage6.hit1 then
      old := result7.data;
    elsif stage6.hit2 then
      old := result8.data;
    elsif stage6.hit3 then
      old := result9.data;
    else
      old := stage6.read_data;
    endif;
    assert old = stage6.expect "old row differs from the sequential reference";
  endif;
  if writes(stage6) then
    next7.valid := true;
    next7.row := stage6.row;
    if stage6.kind = TILE_WR then
      next7.data := stage6.write_data;
      next7.finished := true;
    elsif two_stage(stage6.kind) then
      next7.data := old;
      next7.finished := false;
      next7.chan := stage6.chan;
    else
      next7.data := increment(old, stage6.chan);
      next7.finished := true;
    endif;
  endif;

  -- write stage (E8), where the fallback FADD finishes its sum
  next8 := result7;
  if result7.valid & !result7.finished then
    next8.data := increment(result7.data, result7.chan);
    next8.finished := true;
    undefine next8.chan;
  endif;

  -- Row compares one cycle early, against the operations that will be 1, 2
  -- and 3 ahead in the ALU cycle. A fallback FADD in the result register has
  -- no sum yet and is no forwarding source, so a follower that was not held
  -- takes an older row.
  next6 := stage5;
  if reads(stage5) then
    next6.hit1 := writes(stage6) & stage6.row = stage5.row & !two_stage(stage6.kind);
    next6.hit2 := result7.valid & result7.row = stage5.row;
    next6.hit3 := result8.valid & result8.row = stage5.row;
  endif;

  -- macro read address (E5) sees the row as it was before this edge's write
  next5 := stage4;
  if reads(stage4) then
    next5.read_data := macro[stage4.row];
  endif;

  -- macro write (E8)
  if next8.valid then
    macro[next8.row] := next8.data;
  endif;

  result9 := result8;
  result8 := next8;
  result7 := next7;
  stage6 := next6;
  stage5 := next5;
  stage4 := issued;
end;

-- Issue into the partition input register and apply the operation to the
-- reference at once.
procedure issue(op: operation_t);
var
  entry: operation_t;
begin
  entry := op;
  if reads(op) then
    entry.expect := reference[op.row];
  endif;
  if op.kind = TILE_WR then
    reference[op.row] := op.write_data;
  elsif is_atomic(op.kind) then
    reference[op.row] := increment(reference[op.row], op.chan);
  endif;
  clock(entry);
end;

function new_operation(kind: kind_t; row: row_t): operation_t;
var
  op: operation_t;
begin
  clear_operation(op);
  op.valid := true;
  op.kind := kind;
  op.row := row;
  return op;
end;

startstate "empty pipeline, rows zero"
begin
  clear_operation(stage4);
  clear_operation(stage5);
  clear_operation(stage6);
  clear_result(result7);
  clear_result(result8);
  clear_result(result9);
  for r: row_t do
    for c: chan_t do
      macro[r][c] := 0;
      reference[r][c] := 0;
    end;
  end;
end;

rule "no issue"
  true
==>
var
  none: operation_t;
begin
  clear_operation(none);
  clock(none);
end;

ruleset kind: kind_t; row: row_t; chan: chan_t do
  rule "issue atomic"
    is_atomic(kind) & !held(kind, row)
  ==>
  var
    op: operation_t;
  begin
    op := new_operation(kind, row);
    op.chan := chan;
    issue(op);
  end;
end;

-- A tile write puts the same bit in both channels, which keeps the channels
-- symmetric for the checker.
ruleset row: row_t; data: bit_t do
  rule "issue tile write"
    true
  ==>
  var
    op: operation_t;
  begin
    op := new_operation(TILE_WR, row);
    for c: chan_t do
      op.write_data[c] := data;
    end;
    issue(op);
  end;
end;

ruleset row: row_t do
  rule "issue tile read"
    !held(TILE_RD, row)
  ==>
  begin
    issue(new_operation(TILE_RD, row));
  end;
end;

invariant "an empty pipeline leaves the macro equal to the reference"
  (stage4.valid | stage5.valid | stage6.valid | result7.valid | result8.valid | result9.valid)
  | macro = reference;
