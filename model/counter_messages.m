-- Counter line messages

-- One cache set with one way and two counter lines that both map to it, so
-- every switch between the lines is a miss with an eviction. Line 0 holds
-- the counter of a metadata block and line 1 the counter of a data block.
-- Each rule is one step of one agent: the counter cache, the write-out,
-- memory or control. A message is consumed by one rule that checks that
-- its receiver expects it.

const
  USES_PER_KEY: 3;
  KEY_EPOCHS: 3;
  CTR_MAX: 7;
  RES_DEPTH: 2;
  CWB_DEPTH: 2;
  WRITE_DEPTH: 3;
  ERROR_LIMIT: 1;
  FENCE_LIMIT: 1;
  META_LINE: 0;

  -- Ordering rules; a run with one set to 0 must fail
  FILL_HOLD: 1;
  MERGE_WAIT: 1;
  HALT_ABANDONS_FILL: 1;
  HALT_KEEPS_FILL_BEATS: 1;
  ZERO_ON_ID_REUSE: 1;

type
  line_t: 0..1;
  ctr_t: 0..CTR_MAX;
  id_t: 0..2;
  epoch_t: 0..KEY_EPOCHS-1;
  use_count_t: 0..USES_PER_KEY;
  kind_t: enum { K_DATA, K_META, K_COUNTER };

  slot_t: record
    valid: boolean;
    line: line_t;
    ctr: ctr_t;
    dirty: boolean;
  end;

  use_t: record
    line: line_t;
    ctr: ctr_t;
    merge: boolean;
    epoch: epoch_t;
  end;

  cwb_t: record
    line: line_t;
    id: id_t;
    ctr: ctr_t;
    epoch: epoch_t;
  end;

  write_t: record
    kind: kind_t;
    line: line_t;
    id: id_t;
    ctr: ctr_t;
    epoch: epoch_t;
  end;

  word_t: record
    id: id_t;
    ctr: ctr_t;
  end;

  data_t: record
    epoch: epoch_t;
    ctr: ctr_t;
  end;

  fill_beat_t: record
    valid: boolean;
    id: id_t;
    ctr: ctr_t;
    failed: boolean;
  end;

  cc_state_t: enum { CC_IDLE, CC_EVICT, CC_FILL_REQ, CC_FILL_WAIT, CC_FLUSH, CC_FLUSH_DONE };
  merge_state_t: enum { MG_IDLE, MG_READ, MG_DONE, MG_FAILED };
  control_t: enum { C_RUN, C_FENCE_DRAIN, C_FENCE_FLUSH, C_FENCE_QUIET,
                    C_COMMIT_DRAIN, C_COMMIT_FLUSH, C_COMMIT_QUIET };

var
  -- Control
  control: control_t;
  epoch: epoch_t;
  halted: boolean;
  uses_left: use_count_t;
  fences_left: 0..FENCE_LIMIT;
  errors_left: 0..ERROR_LIMIT;
  flush_req: boolean;
  flush_invalidate: boolean;

  -- Counter cache
  cc: cc_state_t;
  slot: slot_t;
  miss_line: line_t;

  -- Counter cache to write-out
  fill_req: boolean;
  fill_line: line_t;

  -- Write-out
  wo_error: boolean;
  res: array [0..RES_DEPTH-1] of use_t;
  res_count: 0..RES_DEPTH;
  cwb: array [0..CWB_DEPTH-1] of cwb_t;
  cwb_count: 0..CWB_DEPTH;
  merge_state: merge_state_t;
  merge_word: data_t;

  -- Write-out to memory, in AW order, each until its response
  writes: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  fill_read: boolean;
  fill_read_line: line_t;

  -- Memory to counter cache
  fill_beat: fill_beat_t;

  -- Memory
  counter_mem: array [line_t] of word_t;
  data_mem: array [line_t] of data_t;

  -- Counters used per key, the reference for every check
  used: array [epoch_t] of array [line_t] of ctr_t;

function key_id(e: epoch_t): id_t;
begin
  return (e % 2) + 1;
end;

function counter_write_pending(l: line_t): boolean;
begin
  for i := 0 to CWB_DEPTH-1 do
    if i < cwb_count & cwb[i].line = l then
      return true;
    end;
  end;
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count & writes[i].kind = K_COUNTER & writes[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function write_out_quiet(): boolean;
begin
  return res_count = 0 & cwb_count = 0 & write_count = 0 & !fill_read
         & !fill_req & !fill_beat.valid & merge_state = MG_IDLE;
end;

-- Take a counter for a writeback and hand it to the write-out
procedure use_counter(l: line_t);
var c: ctr_t;
begin
  assert slot.ctr < CTR_MAX "counter range of the model exceeded";
  c := slot.ctr + 1;
  assert c > used[epoch][l] "counter reused under one key";
  assert used[epoch][l] = 0 | c = used[epoch][l] + 1 "counter skipped";
  used[epoch][l] := c;
  slot.ctr := c;
  slot.dirty := true;
  res[res_count].line := l;
  res[res_count].ctr := c;
  res[res_count].merge := (l = META_LINE) & (c != 1);
  res[res_count].epoch := epoch;
  res_count := res_count + 1;
end;

procedure pop_res();
begin
  for i := 0 to RES_DEPTH-2 do
    res[i] := res[i+1];
  end;
  undefine res[RES_DEPTH-1];
  res_count := res_count - 1;
end;

procedure pop_cwb();
begin
  for i := 0 to CWB_DEPTH-2 do
    cwb[i] := cwb[i+1];
  end;
  undefine cwb[CWB_DEPTH-1];
  cwb_count := cwb_count - 1;
end;

procedure push_cwb();
begin
  cwb[cwb_count].line := slot.line;
  cwb[cwb_count].id := key_id(epoch);
  cwb[cwb_count].ctr := slot.ctr;
  cwb[cwb_count].epoch := epoch;
  cwb_count := cwb_count + 1;
end;

procedure push_write(kind: kind_t; l: line_t; id: id_t; c: ctr_t; e: epoch_t);
begin
  writes[write_count].kind := kind;
  writes[write_count].line := l;
  if kind = K_COUNTER then
    writes[write_count].id := id;
  else
    undefine writes[write_count].id;
  end;
  writes[write_count].ctr := c;
  writes[write_count].epoch := e;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for i := 0 to WRITE_DEPTH-2 do
    writes[i] := writes[i+1];
  end;
  undefine writes[WRITE_DEPTH-1];
  write_count := write_count - 1;
end;

-- Check that every counter and sector of this key has reached memory
procedure check_durable();
begin
  assert !(slot.valid & slot.dirty) "dirty counter line left after the drain";
  for l: line_t do
    if used[epoch][l] != 0 then
      assert counter_mem[l].id = key_id(epoch) & counter_mem[l].ctr = used[epoch][l]
        "counter line in memory is not the last counter used";
      assert !isundefined(data_mem[l].epoch) & data_mem[l].epoch = epoch & data_mem[l].ctr = used[epoch][l]
        "last write of the block has not reached memory";
    end;
  end;
end;

procedure clear_cc();
begin
  undefine slot;
  slot.valid := false;
end;

startstate "reset"
begin
  control := C_RUN;
  epoch := 0;
  halted := false;
  uses_left := USES_PER_KEY;
  fences_left := FENCE_LIMIT;
  errors_left := ERROR_LIMIT;
  flush_req := false;
  flush_invalidate := false;
  cc := CC_IDLE;
  clear_cc();
  undefine miss_line;
  fill_req := false;
  undefine fill_line;
  wo_error := false;
  undefine res;
  res_count := 0;
  undefine cwb;
  cwb_count := 0;
  merge_state := MG_IDLE;
  undefine merge_word;
  undefine writes;
  write_count := 0;
  fill_read := false;
  undefine fill_read_line;
  undefine fill_beat;
  fill_beat.valid := false;
  for l: line_t do
    counter_mem[l].id := 0;
    counter_mem[l].ctr := 0;
    undefine data_mem[l];
  end;
  for e: epoch_t do
    for l: line_t do
      used[e][l] := 0;
    end;
  end;
end;

-- Counter cache

ruleset l: line_t do
  rule "cache takes a writeback"
    control = C_RUN & !halted & !flush_req & cc = CC_IDLE & uses_left > 0 & res_count < RES_DEPTH
  ==>
  begin
    uses_left := uses_left - 1;
    if slot.valid & slot.line = l then
      use_counter(l);
    else
      miss_line := l;
      if slot.valid & slot.dirty then
        cc := CC_EVICT;
      else
        clear_cc();
        cc := CC_FILL_REQ;
        fill_req := true;
        fill_line := l;
      end;
    end;
  end;
end;

rule "cache pushes the dirty victim"
  cc = CC_EVICT & !halted & cwb_count < CWB_DEPTH
==>
begin
  push_cwb();
  clear_cc();
  cc := CC_FILL_REQ;
  fill_req := true;
  fill_line := miss_line;
end;

rule "cache abandons the eviction on a halt"
  cc = CC_EVICT & halted
==>
begin
  cc := CC_IDLE;
  undefine miss_line;
end;

rule "cache withdraws the fill request on a halt"
  cc = CC_FILL_REQ & halted & HALT_ABANDONS_FILL = 1
==>
begin
  fill_req := false;
  undefine fill_line;
  cc := CC_IDLE;
  undefine miss_line;
end;

rule "cache drops an accepted fill on a halt"
  cc = CC_FILL_WAIT & halted & HALT_KEEPS_FILL_BEATS = 0
==>
begin
  cc := CC_IDLE;
  undefine miss_line;
end;

rule "cache receives the fill"
  fill_beat.valid
==>
var c: ctr_t;
begin
  switch cc
  case CC_FILL_WAIT:
    if fill_beat.failed then
      clear_cc();
    else
      if fill_beat.id = key_id(epoch) then
        c := fill_beat.ctr;
      else
        c := 0;
      end;
      if used[epoch][miss_line] != 0 then
        assert c = used[epoch][miss_line] "stale counter line filled";
      end;
      slot.valid := true;
      slot.line := miss_line;
      slot.ctr := c;
      slot.dirty := false;
      if !halted then
        use_counter(miss_line);
      end;
    end;
    cc := CC_IDLE;
    undefine miss_line;
  else
    error "fill beat that the cache does not expect";
  end;
  undefine fill_beat;
  fill_beat.valid := false;
end;

rule "cache starts the flush"
  flush_req & cc = CC_IDLE
==>
begin
  cc := CC_FLUSH;
end;

rule "cache writes back a dirty line"
  cc = CC_FLUSH & !halted & slot.valid & slot.dirty & cwb_count < CWB_DEPTH
==>
begin
  push_cwb();
  slot.dirty := false;
end;

rule "cache ends the flush"
  cc = CC_FLUSH & (halted | !(slot.valid & slot.dirty))
==>
begin
  if flush_invalidate then
    clear_cc();
  end;
  cc := CC_FLUSH_DONE;
end;

rule "cache leaves the flush"
  cc = CC_FLUSH_DONE & !flush_req
==>
begin
  cc := CC_IDLE;
end;

-- Write-out

rule "write-out accepts the fill"
  fill_req & !wo_error & !fill_read & (FILL_HOLD = 0 | !counter_write_pending(fill_line))
==>
begin
  switch cc
  case CC_FILL_REQ:
    fill_read := true;
    fill_read_line := fill_line;
    fill_req := false;
    undefine fill_line;
    cc := CC_FILL_WAIT;
  else
    error "fill request that the write-out does not expect";
  end;
end;

rule "write-out issues a counter line"
  cwb_count > 0 & !wo_error & write_count < WRITE_DEPTH
==>
begin
  push_write(K_COUNTER, cwb[0].line, cwb[0].id, cwb[0].ctr, cwb[0].epoch);
  pop_cwb();
end;

rule "write-out issues a sector write"
  res_count > 0 & !wo_error & write_count < WRITE_DEPTH
  & (!res[0].merge | merge_state = MG_DONE)
==>
begin
  if res[0].line = META_LINE then
    push_write(K_META, res[0].line, 0, res[0].ctr, res[0].epoch);
  else
    push_write(K_DATA, res[0].line, 0, res[0].ctr, res[0].epoch);
  end;
  pop_res();
  merge_state := MG_IDLE;
  undefine merge_word;
end;

rule "write-out reads back a metadata line"
  res_count > 0 & res[0].merge & merge_state = MG_IDLE & !wo_error
  & (MERGE_WAIT = 0 | write_count = 0)
==>
begin
  merge_state := MG_READ;
end;

rule "write-out drops work after an error"
  wo_error & (res_count > 0 | cwb_count > 0) & merge_state != MG_READ
==>
begin
  if res_count > 0 then
    pop_res();
  end;
  if cwb_count > 0 then
    pop_cwb();
  end;
  merge_state := MG_IDLE;
  undefine merge_word;
end;

-- Memory

ruleset failed: boolean do
  rule "memory completes the oldest write"
    write_count > 0 & (!failed | errors_left > 0)
  ==>
  begin
    if failed then
      errors_left := errors_left - 1;
      wo_error := true;
    else
      switch writes[0].kind
      case K_COUNTER:
        counter_mem[writes[0].line].id := writes[0].id;
        counter_mem[writes[0].line].ctr := writes[0].ctr;
      else
        if !isundefined(data_mem[writes[0].line].epoch) then
          if data_mem[writes[0].line].epoch = writes[0].epoch then
            assert writes[0].ctr > data_mem[writes[0].line].ctr "older write of a block landed last";
          end;
        end;
        data_mem[writes[0].line].epoch := writes[0].epoch;
        data_mem[writes[0].line].ctr := writes[0].ctr;
      end;
    end;
    pop_write();
  end;

  rule "memory returns the fill"
    fill_read & !fill_beat.valid & (!failed | errors_left > 0)
  ==>
  begin
    fill_beat.valid := true;
    fill_beat.id := counter_mem[fill_read_line].id;
    fill_beat.ctr := counter_mem[fill_read_line].ctr;
    fill_beat.failed := failed;
    if failed then
      errors_left := errors_left - 1;
      wo_error := true;
    end;
    fill_read := false;
    undefine fill_read_line;
  end;

  rule "memory returns the metadata line"
    merge_state = MG_READ & (!failed | errors_left > 0)
  ==>
  begin
    if failed then
      errors_left := errors_left - 1;
      wo_error := true;
      merge_state := MG_FAILED;
    else
      merge_word := data_mem[META_LINE];
      assert !isundefined(merge_word.epoch) & merge_word.epoch = res[0].epoch & merge_word.ctr + 1 = res[0].ctr
        "merge read returned an older copy of the metadata line";
      merge_state := MG_DONE;
    end;
  end;
end;

-- Control

rule "control raises the halt"
  wo_error & !halted
==>
begin
  halted := true;
end;

rule "control starts a fence"
  control = C_RUN & fences_left > 0
==>
begin
  fences_left := fences_left - 1;
  control := C_FENCE_DRAIN;
end;

rule "control starts a key commit"
  control = C_RUN & epoch < KEY_EPOCHS-1
==>
begin
  control := C_COMMIT_DRAIN;
end;

rule "fence drained"
  control = C_FENCE_DRAIN & cc = CC_IDLE & res_count = 0
==>
begin
  if halted then
    control := C_FENCE_QUIET;
  else
    flush_req := true;
    flush_invalidate := false;
    control := C_FENCE_FLUSH;
  end;
end;

rule "fence flushed"
  control = C_FENCE_FLUSH & cc = CC_FLUSH_DONE
==>
begin
  flush_req := false;
  control := C_FENCE_QUIET;
end;

rule "fence acknowledged"
  control = C_FENCE_QUIET & cc = CC_IDLE & write_out_quiet()
==>
begin
  if !wo_error then
    check_durable();
  end;
  control := C_RUN;
end;

rule "commit drained"
  control = C_COMMIT_DRAIN & cc = CC_IDLE & res_count = 0
==>
begin
  if halted then
    clear_cc();
    control := C_COMMIT_QUIET;
  else
    flush_req := true;
    flush_invalidate := true;
    control := C_COMMIT_FLUSH;
  end;
end;

rule "commit flushed"
  control = C_COMMIT_FLUSH & cc = CC_FLUSH_DONE
==>
begin
  flush_req := false;
  control := C_COMMIT_QUIET;
end;

rule "commit loads the new key"
  control = C_COMMIT_QUIET & cc = CC_IDLE & write_out_quiet() & (!wo_error | halted)
==>
begin
  if halted then
    clear_cc();
  else
    check_durable();
  end;
  assert !slot.valid "counter line kept across a key change";
  epoch := epoch + 1;

  -- Software zeroes both regions before it reuses a key ID with a new key
  if ZERO_ON_ID_REUSE = 1 & epoch >= 2 then
    for m: line_t do
      counter_mem[m].id := 0;
      counter_mem[m].ctr := 0;
      undefine data_mem[m];
    end;
  end;
  halted := false;
  wo_error := false;
  uses_left := USES_PER_KEY;
  control := C_RUN;
end;

rule "nothing left to do"
  control = C_RUN & cc = CC_IDLE & write_out_quiet() & (halted | uses_left = 0)
  & fences_left = 0 & epoch = KEY_EPOCHS-1
==>
begin
end;

-- Progress
liveness "every agent can reach quiet" control = C_RUN & cc = CC_IDLE & write_out_quiet();

-- Reachability of the cases that the checks above rely on
cover "fill held behind a counter line write" fill_req & counter_write_pending(fill_line);
cover "merge read waiting for a write response" res_count > 0 & res[0].merge & merge_state = MG_IDLE & write_count > 0;
cover "two counter lines queued" cwb_count = CWB_DEPTH;
cover "halt with a fill requested" halted & cc = CC_FILL_REQ;
cover "error during a fence" control = C_FENCE_QUIET & wo_error;
cover "key ID reused by the third key" epoch = 2 & uses_left = 0;
