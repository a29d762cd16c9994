-- Counter line messages

const
  USES_FIRST_KEY: 3;
  USES_LATER_KEY: 2;
  KEY_EPOCHS: 3;
  CTR_MAX: 7;
  LINE_COUNT: 3;
  QUEUE_DEPTH: 2;
  FILL_COUNT: 2;
  READ_DEPTH: 3;
  RES_DEPTH: 2;
  WRITE_DEPTH: 3;
  ERROR_LIMIT: 1;
  FENCE_LIMIT: 1;
  META_LINE: 0;

  -- Ordering rules; a run with one set to 0 must fail
  FILL_HOLD: 1;
  TRACK_FROM_BANKS: 1;
  VICTIM_BEFORE_INSTALL: 1;
  MERGE_WAIT: 1;
  HALT_ABANDONS_FILL: 1;
  HALT_KEEPS_FILL_BEATS: 1;
  ZERO_ON_ID_REUSE: 1;

type
  line_t: 0..LINE_COUNT-1;
  fill_t: 0..FILL_COUNT-1;
  ctr_t: 0..CTR_MAX;
  id_t: 0..2;
  epoch_t: 0..KEY_EPOCHS-1;
  use_count_t: 0..USES_FIRST_KEY;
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
  end;

  write_t: record
    kind: kind_t;
    line: line_t;
    id: id_t;
    ctr: ctr_t;
    epoch: epoch_t;
    sent: boolean;
  end;

  word_t: record
    id: id_t;
    ctr: ctr_t;
  end;

  data_t: record
    epoch: epoch_t;
    ctr: ctr_t;
  end;

  fill_state_t: enum { FR_FREE, FR_WAITING, FR_READING, FR_FULL };

  fill_reg_t: record
    state: fill_state_t;
    line: line_t;
    word: word_t;
    failed: boolean;
  end;

  read_t: record
    fill: fill_t;
    discard: boolean;
  end;

  cc_state_t: enum { CC_IDLE, CC_WAIT_FILL, CC_FLUSH, CC_FLUSH_DONE };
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

  -- Requests in the order the pipeline takes them, metadata included
  queue: array [0..QUEUE_DEPTH-1] of line_t;
  queue_count: 0..QUEUE_DEPTH;

  -- Counter cache
  cc: cc_state_t;
  slot: slot_t;
  miss_fill: fill_t;
  fills: array [fill_t] of fill_reg_t;

  -- Write-out
  wo_error: boolean;
  res: array [0..RES_DEPTH-1] of use_t;
  res_count: 0..RES_DEPTH;
  cwb_valid: boolean;
  cwb: cwb_t;
  merge_state: merge_state_t;
  merge_word: data_t;
  reads: array [0..READ_DEPTH-1] of read_t;
  read_count: 0..READ_DEPTH;

  -- Writes in AW order, each until its response
  writes: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;

  -- Memory
  counter_mem: array [line_t] of word_t;
  data_mem: array [line_t] of data_t;

  -- Counters used per key, the reference for every check
  used: array [epoch_t] of array [line_t] of ctr_t;

function key_id(e: epoch_t): id_t;
begin
  return (e % 2) + 1;
end;

function under_key(w: word_t): ctr_t;
begin
  if w.id = key_id(epoch) then
    return w.ctr;
  end;
  return 0;
end;

-- Outstanding counter-writeback table
function in_table(l: line_t): boolean;
begin
  if TRACK_FROM_BANKS = 1 & cwb_valid & cwb.line = l then
    return true;
  end;
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count & writes[i].kind = K_COUNTER & writes[i].line = l then
      return true;
    end;
  end;
  return false;
end;

-- The counter-line buffer is full until its W beats are taken
function buffer_busy(): boolean;
begin
  if cwb_valid then
    return true;
  end;
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count & writes[i].kind = K_COUNTER & !writes[i].sent then
      return true;
    end;
  end;
  return false;
end;

function present(l: line_t): boolean;
begin
  return slot.valid & slot.line = l;
end;

function holder(l: line_t): 0..FILL_COUNT;
begin
  for f: fill_t do
    if (fills[f].state = FR_WAITING | fills[f].state = FR_READING | fills[f].state = FR_FULL)
       & fills[f].line = l then
      return f;
    end;
  end;
  return FILL_COUNT;
end;

function free_fill(): 0..FILL_COUNT;
begin
  for f: fill_t do
    if fills[f].state = FR_FREE then
      return f;
    end;
  end;
  return FILL_COUNT;
end;

function fills_free(): boolean;
begin
  return forall f: fill_t do fills[f].state = FR_FREE endforall;
end;

function write_out_quiet(): boolean;
begin
  return res_count = 0 & !cwb_valid & write_count = 0 & read_count = 0
         & merge_state = MG_IDLE & fills_free();
end;

function all_quiet(): boolean;
begin
  return control = C_RUN & cc = CC_IDLE & queue_count = 0 & write_out_quiet();
end;

-- Newest copy of a counter line: the slot, then the table, then memory
function newest(l: line_t): ctr_t;
begin
  if present(l) then
    return slot.ctr;
  end;
  if cwb_valid & cwb.line = l then
    return cwb.ctr;
  end;
  for i := WRITE_DEPTH-1 to 0 by -1 do
    if i < write_count & writes[i].kind = K_COUNTER & writes[i].line = l then
      return writes[i].ctr;
    end;
  end;
  return under_key(counter_mem[l]);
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

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure push_victim();
begin
  cwb_valid := true;
  cwb.line := slot.line;
  cwb.id := key_id(epoch);
  cwb.ctr := slot.ctr;
end;

procedure clear_fill(f: fill_t);
begin
  undefine fills[f];
  fills[f].state := FR_FREE;
end;

procedure push_write(kind: kind_t; l: line_t; id: id_t; c: ctr_t; e: epoch_t);
begin
  writes[write_count].kind := kind;
  writes[write_count].line := l;
  if kind = K_COUNTER then
    writes[write_count].id := id;
    undefine writes[write_count].epoch;
  else
    undefine writes[write_count].id;
    writes[write_count].epoch := e;
  end;
  writes[write_count].ctr := c;
  writes[write_count].sent := false;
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

-- Cancel every fill register at once; the write-out discards the beats of a read on the bus
procedure cancel_fills();
begin
  for f: fill_t do
    if fills[f].state = FR_READING & HALT_KEEPS_FILL_BEATS = 1 then
      for i := 0 to READ_DEPTH-1 do
        if i < read_count & !reads[i].discard & reads[i].fill = f then
          reads[i].discard := true;
        end;
      end;
    end;
    clear_fill(f);
  end;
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
  uses_left := USES_FIRST_KEY;
  fences_left := FENCE_LIMIT;
  errors_left := ERROR_LIMIT;
  flush_req := false;
  flush_invalidate := false;
  undefine queue;
  queue_count := 0;
  cc := CC_IDLE;
  clear_cc();
  undefine miss_fill;
  for f: fill_t do
    clear_fill(f);
  end;
  wo_error := false;
  undefine res;
  res_count := 0;
  cwb_valid := false;
  undefine cwb;
  merge_state := MG_IDLE;
  undefine merge_word;
  undefine reads;
  read_count := 0;
  undefine writes;
  write_count := 0;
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

-- Streams

ruleset l: line_t do
  rule "stream queues a writeback"
    control = C_RUN & !halted & uses_left > 0 & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count] := l;
    queue_count := queue_count + 1;
    uses_left := uses_left - 1;
  end;
end;

-- Prefetcher, which may start a fill for any queued data line in any order

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "prefetcher starts a fill"
    i < queue_count & control = C_RUN & !halted & queue[i] != META_LINE
    & !present(queue[i]) & holder(queue[i]) = FILL_COUNT & free_fill() < FILL_COUNT
  ==>
  var f: fill_t;
  begin
    f := free_fill();
    fills[f].state := FR_WAITING;
    fills[f].line := queue[i];
  end;
end;

-- Counter cache

rule "cache takes a writeback"
  cc = CC_IDLE & queue_count > 0 & !halted & !flush_req & res_count < RES_DEPTH
==>
var l: line_t; f: 0..FILL_COUNT;
begin
  l := queue[0];
  pop_queue();
  if present(l) then
    use_counter(l);
  else
    f := holder(l);
    if f = FILL_COUNT then
      f := free_fill();
      assert f < FILL_COUNT "miss with no fill register free";
      fills[f].state := FR_WAITING;
      fills[f].line := l;
    end;
    miss_fill := f;
    cc := CC_WAIT_FILL;
  end;
end;

-- The victim leaves for the counter-line buffer at the install
rule "cache installs the fill"
  cc = CC_WAIT_FILL & !halted & fills[miss_fill].state = FR_FULL & !fills[miss_fill].failed
  & (VICTIM_BEFORE_INSTALL = 0 | !(slot.valid & slot.dirty) | !buffer_busy())
==>
var l: line_t; c: ctr_t;
begin
  if slot.valid & slot.dirty & !buffer_busy() then
    push_victim();
  end;
  l := fills[miss_fill].line;
  c := under_key(fills[miss_fill].word);
  if used[epoch][l] != 0 then
    assert c = used[epoch][l] "stale counter line installed";
  end;
  slot.valid := true;
  slot.line := l;
  slot.ctr := c;
  slot.dirty := false;
  clear_fill(miss_fill);
  undefine miss_fill;
  cc := CC_IDLE;
  use_counter(l);
end;

rule "cache abandons the fill on a halt"
  cc = CC_WAIT_FILL & halted & HALT_ABANDONS_FILL = 1
==>
begin
  undefine miss_fill;
  cc := CC_IDLE;
end;

rule "cache starts the flush"
  flush_req & cc = CC_IDLE
==>
begin
  cc := CC_FLUSH;
end;

rule "cache writes back a dirty line"
  cc = CC_FLUSH & !halted & slot.valid & slot.dirty & !buffer_busy()
==>
begin
  push_victim();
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

ruleset f: fill_t do
  rule "write-out issues a fill read"
    fills[f].state = FR_WAITING & !wo_error & read_count < READ_DEPTH
    & (FILL_HOLD = 0 | !in_table(fills[f].line))
  ==>
  begin
    fills[f].state := FR_READING;
    reads[read_count].fill := f;
    reads[read_count].discard := false;
    read_count := read_count + 1;
  end;
end;

rule "write-out issues a counter line"
  cwb_valid & !wo_error & write_count < WRITE_DEPTH
==>
begin
  push_write(K_COUNTER, cwb.line, cwb.id, cwb.ctr, 0);
  cwb_valid := false;
  undefine cwb;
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
  wo_error & (res_count > 0 | cwb_valid) & merge_state != MG_READ
==>
begin
  if res_count > 0 then
    pop_res();
  end;
  cwb_valid := false;
  undefine cwb;
  merge_state := MG_IDLE;
  undefine merge_word;
end;

-- Interconnect and memory

rule "interconnect takes the next write data"
  write_count > 0 & !writes[write_count-1].sent
==>
var done: boolean;
begin
  done := false;
  for i := 0 to WRITE_DEPTH-1 do
    if !done & i < write_count & !writes[i].sent then
      writes[i].sent := true;
      done := true;
    end;
  end;
end;

ruleset failed: boolean do
  rule "memory completes the oldest write"
    write_count > 0 & writes[0].sent & (!failed | errors_left > 0)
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

  rule "memory returns the oldest fill read"
    read_count > 0 & (!failed | errors_left > 0)
  ==>
  var r: read_t;
  begin
    r := reads[0];
    for i := 0 to READ_DEPTH-2 do
      reads[i] := reads[i+1];
    end;
    undefine reads[READ_DEPTH-1];
    read_count := read_count - 1;
    if !r.discard then
      if fills[r.fill].state = FR_READING then
        fills[r.fill].state := FR_FULL;
        fills[r.fill].word := counter_mem[fills[r.fill].line];
        fills[r.fill].failed := failed;
      else
        error "fill beat that the cache does not expect";
      end;
    end;
    if failed then
      errors_left := errors_left - 1;
      wo_error := true;
    end;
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
  cancel_fills();
  undefine queue;
  queue_count := 0;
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

-- A drain cancels any fill register left before its counter sweep
rule "fence drained"
  control = C_FENCE_DRAIN & cc = CC_IDLE & queue_count = 0 & res_count = 0
==>
begin
  cancel_fills();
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
  control = C_COMMIT_DRAIN & cc = CC_IDLE & queue_count = 0 & res_count = 0
==>
begin
  cancel_fills();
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
  uses_left := USES_LATER_KEY;
  control := C_RUN;
end;

rule "nothing left to do"
  all_quiet() & (halted | uses_left = 0) & fences_left = 0 & epoch = KEY_EPOCHS-1
==>
begin
end;

-- Safety: no counter line is ever held below a counter already used
invariant "newest copy of a counter line below a counter already used"
  wo_error | halted
  | forall l: line_t do newest(l) >= used[epoch][l] endforall;

invariant "fill buffer below a counter already used"
  wo_error | halted
  | forall f: fill_t do
      fills[f].state != FR_FULL | under_key(fills[f].word) >= used[epoch][fills[f].line]
    endforall;

-- Progress
liveness "every agent can reach quiet" all_quiet();

-- Reachability of the cases that the checks above rely on
cover "fill read held behind a counter line write"
  exists f: fill_t do fills[f].state = FR_WAITING & in_table(fills[f].line) endexists;
cover "fill read held by a victim before its AW"
  exists f: fill_t do fills[f].state = FR_WAITING & cwb_valid & cwb.line = fills[f].line endexists;
cover "two fill reads on the bus" read_count = FILL_COUNT;
cover "install waiting for the counter-line buffer"
  cc = CC_WAIT_FILL & fills[miss_fill].state = FR_FULL & slot.valid & slot.dirty & buffer_busy();
cover "counter line with its AW taken and its W held"
  exists i: 0..WRITE_DEPTH-1 do i < write_count & writes[i].kind = K_COUNTER & !writes[i].sent endexists;
cover "merge read waiting for a write response" res_count > 0 & res[0].merge & merge_state = MG_IDLE & write_count > 0;
cover "halt with a fill waiting for its read" halted & cc = CC_WAIT_FILL;
cover "read of a cancelled fill on the bus"
  exists i: 0..READ_DEPTH-1 do i < read_count & reads[i].discard endexists;
cover "error during a fence" control = C_FENCE_QUIET & wo_error;
cover "key ID reused by the third key" epoch = 2 & uses_left = 0;
