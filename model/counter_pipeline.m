-- Counter pipeline

const
  LINE_COUNT: 3;
  META_LINE: 2;
  REQUESTS: 4;
  QUEUE_DEPTH: 2;
  FILL_COUNT: 2;
  READ_DEPTH: 3;
  CTR_MAX: 7;
  RQ_DEPTH: 2;
  KEY_EPOCHS: 2;
  ERROR_LIMIT: 1;
  FENCE_LIMIT: 1;

  -- Check progress instead of the sector and index choices, which cannot hold anything up
  PROGRESS_CHECK: 0;

  -- Stalls, checks and the prefetch's safeguards; a run with one set to 0 must fail,
  -- and with the last two together
  SAME_BLOCK_STALL: 1;
  BANK_STALL: 1;
  CREDIT_CHECK: 1;
  OPEN_AHEAD_CHECK: 1;
  FILL_IN_BUFFER: 1;
  REPLAY_AFTER_INSTALL: 1;
  PREFETCH_REREAD: 1;
  KEEP_MATCHING: 1;

type
  way_t: 0..1;
  line_t: 0..LINE_COUNT-1;
  index_t: 0..1;
  sector_t: 0..1;
  next_t: 0..3;
  ctr_t: 0..CTR_MAX;
  id_t: 0..2;
  count_t: 0..2;
  flush_index_t: 0..2;
  fill_t: 0..FILL_COUNT-1;
  queue_count_t: 0..QUEUE_DEPTH;

  req_t: record
    meta: boolean;
    line: line_t;
    index: index_t;
    first: sector_t;
  end;

  word_t: record
    id: id_t;
    ctr: ctr_t;
  end;

  stage2_t: record
    valid: boolean;
    req: req_t;
    way_valid: array [way_t] of boolean;
  end;

  stage3_t: record
    valid: boolean;
    req: req_t;
    hit: boolean;
    way: way_t;
    ctr: ctr_t;
    continues: boolean;
  end;

  result_t: record
    valid: boolean;
    req: req_t;
    ctr: ctr_t;
    merge: boolean;
  end;

  open_t: record
    valid: boolean;
    line: line_t;
    index: index_t;
    next: next_t;
    ctr: ctr_t;
  end;

  expect_t: record
    req: req_t;
    ctr: ctr_t;
    merge: boolean;
  end;

  write_reg_t: record
    valid: boolean;
    word: word_t;
  end;

  fill_state_t: enum { FR_FREE, FR_WAITING, FR_READING, FR_LANDING, FR_FULL, FR_INSTALLED, FR_FAILED };

  fill_reg_t: record
    state: fill_state_t;
    line: line_t;
    words: array [index_t] of word_t;
    way: way_t;
  end;

  read_t: record
    fill: fill_t;
    discard: boolean;
  end;

  fsm_t: enum { F_IDLE, F_MISS, F_WAIT_FILL, F_VICTIM, F_TAG, F_WAIT_CWB, F_PUSH, F_ROW, F_WRITE, F_INSTALL,
                F_FLUSH_SCAN, F_FLUSH_DONE };
  prefetch_t: enum { PF_LOOK, PF_READ, PF_COMPARE, PF_DECIDE, PF_WAIT_FREE };
  control_t: enum { C_RUN, C_FENCE_DRAIN, C_FENCE_FLUSH, C_COMMIT_DRAIN, C_COMMIT_FLUSH,
                    C_HALT_DRAIN, C_HALT_DROPPED };

var
  -- Tables
  tag: array [way_t] of line_t;
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  lru: way_t;
  bank: array [way_t] of array [index_t] of word_t;
  bank_write: array [way_t] of array [index_t] of write_reg_t;

  -- SRAM read registers
  tag_out: array [way_t] of line_t;
  bank_out: array [way_t] of array [index_t] of word_t;

  -- Pipeline
  s2: stage2_t;
  s3: stage3_t;
  res: result_t;
  open: open_t;
  replay: array [count_t] of req_t;
  replay_count: count_t;

  -- Miss, install and flush sequencer
  fsm: fsm_t;
  miss_line: line_t;
  work_fill: fill_t;
  victim: way_t;
  flushing: boolean;
  flush_index: flush_index_t;
  flush_done: boolean;
  cwb_line: line_t;
  cwb_valid: boolean;
  cwb_words: array [index_t] of word_t;

  -- Fill registers and their reads, oldest first
  fills: array [fill_t] of fill_reg_t;
  newest: fill_t;
  reads: array [0..READ_DEPTH-1] of read_t;
  read_count: 0..READ_DEPTH;

  -- Prefetcher
  look: prefetch_t;
  distance: queue_count_t;
  last_line: line_t;
  look_present: boolean;

  -- Stage 2 held in place by a miss, first form only
  stalled: boolean;
  stalled_tag_out: array [way_t] of line_t;
  stalled_bank_out: array [way_t] of array [index_t] of word_t;

  -- Ingress: the writeback queue, front first, and the metadata port
  wbq: array [0..QUEUE_DEPTH-1] of req_t;
  wbq_count: queue_count_t;
  meta_valid: boolean;
  meta: req_t;
  requests_left: 0..REQUESTS;
  rq_count: 0..RQ_DEPTH;

  -- Memory
  memory: array [line_t] of array [index_t] of word_t;

  -- Control
  control: control_t;
  key_id: id_t;
  halted: boolean;
  error_seen: boolean;
  flush_req: boolean;
  flush_invalidate: boolean;
  errors_left: 0..ERROR_LIMIT;
  fences_left: 0..FENCE_LIMIT;
  commits_left: 0..KEY_EPOCHS-1;

  -- Reference: counters and open writeback in acceptance order, and counters used
  ref_ctr: array [line_t] of array [index_t] of ctr_t;
  ref_open: open_t;
  expect: array [count_t] of expect_t;
  expect_count: count_t;
  issued: array [line_t] of array [index_t] of ctr_t;

function same_block(a: req_t; b: req_t): boolean;
begin
  return a.line = b.line & a.index = b.index;
end;

function under_key(w: word_t): ctr_t;
begin
  if w.id = key_id then
    return w.ctr;
  end;
  return 0;
end;

function fills_free(): boolean;
begin
  return forall f: fill_t do fills[f].state = FR_FREE endforall;
end;

-- A register that still answers for its line
function matching(f: fill_t; l: line_t): boolean;
begin
  return fills[f].state != FR_FREE & fills[f].line = l;
end;

function writes_pending(): boolean;
begin
  return exists w: way_t do exists i: index_t do bank_write[w][i].valid endexists endexists;
end;

function way_writing(w: way_t): boolean;
begin
  return exists i: index_t do bank_write[w][i].valid endexists;
end;

function cc_idle(): boolean;
begin
  return !s2.valid & !s3.valid & !cwb_valid & (fsm = F_IDLE | fsm = F_FLUSH_DONE)
         & replay_count = 0;
end;

function quiet(): boolean;
begin
  return cc_idle() & wbq_count = 0 & !meta_valid & !res.valid & fills_free() & read_count = 0
         & !writes_pending() & fsm = F_IDLE & control = C_RUN;
end;

-- Newest copy of a counter: a way, the counter-line buffer, a filled fill register, then memory
function newest_counter(l: line_t; i: index_t): ctr_t;
begin
  for w: way_t do
    if valid[w] & tag[w] = l then
      if bank_write[w][i].valid then
        return under_key(bank_write[w][i].word);
      end;
      return under_key(bank[w][i]);
    end;
  end;
  if cwb_valid & cwb_line = l then
    return under_key(cwb_words[i]);
  end;
  for f: fill_t do
    if (fills[f].state = FR_LANDING | fills[f].state = FR_FULL) & fills[f].line = l then
      return under_key(fills[f].words[i]);
    end;
  end;
  return under_key(memory[l][i]);
end;

-- Close the open writeback; its counter register keeps its value
procedure clear_open(var o: open_t);
begin
  o.valid := false;
  undefine o.line;
  undefine o.index;
  undefine o.next;
end;

procedure clear_fill(f: fill_t);
begin
  undefine fills[f];
  fills[f].state := FR_FREE;
end;

-- Cancel a register at once; the write-out discards the beats of its read
procedure cancel_fill(f: fill_t);
begin
  if fills[f].state = FR_READING then
    for i := 0 to READ_DEPTH-1 do
      if i < read_count & !reads[i].discard & reads[i].fill = f then
        reads[i].discard := true;
      end;
    end;
  end;
  clear_fill(f);
end;

procedure clear_issued();
begin
  for l: line_t do
    for i: index_t do
      ref_ctr[l][i] := 0;
      issued[l][i] := 0;
    end;
  end;
end;

procedure restart_prefetch();
begin
  look := PF_LOOK;
  distance := 0;
  undefine last_line;
  undefine look_present;
end;

-- Record the expected result of a request in acceptance order
procedure reference_take(r: req_t);
var c: ctr_t;
begin
  assert expect_count < RQ_DEPTH "more requests in flight than the resolved queue holds";
  expect[expect_count].req := r;
  if !r.meta & ref_open.valid & ref_open.line = r.line & ref_open.index = r.index
     & ref_open.next = r.first then
    c := ref_open.ctr;
    ref_open.next := ref_open.next + 1;
    expect[expect_count].merge := false;
  else
    assert ref_ctr[r.line][r.index] < CTR_MAX "counter range of the model exceeded";
    c := ref_ctr[r.line][r.index] + 1;
    ref_ctr[r.line][r.index] := c;
    expect[expect_count].merge := r.meta & c != 1;
    if !r.meta then
      ref_open.valid := true;
      ref_open.line := r.line;
      ref_open.index := r.index;
      ref_open.next := r.first + 1;
      ref_open.ctr := c;
    end;
  end;
  expect[expect_count].ctr := c;
  expect_count := expect_count + 1;
end;

procedure reference_check();
begin
  assert expect_count > 0 "result without a request";
  assert expect[0].req = res.req "result out of order";
  if !halted & !error_seen then
    assert expect[0].ctr = res.ctr "wrong counter: reused, lost increment or stale";
    assert expect[0].merge = res.merge "wrong merge flag";
  end;
  for i := 0 to RQ_DEPTH-1 do
    expect[i] := expect[i+1];
  end;
  undefine expect[RQ_DEPTH];
  expect_count := expect_count - 1;
end;

-- Check that memory holds every counter once a flush is done
procedure check_flushed();
begin
  for w: way_t do
    assert !(valid[w] & dirty[w]) "dirty line left after the flush";
    if flush_invalidate then
      assert !valid[w] "line left valid after an invalidating flush";
    end;
  end;
  for l: line_t do
    for i: index_t do
      assert under_key(memory[l][i]) = ref_ctr[l][i] "memory does not hold the last counter after the flush";
    end;
  end;
end;

-- First form: reserve a way when the fill starts, writing a dirty one back at once
procedure reserve_way(f: fill_t);
var w: way_t;
begin
  if !valid[0] then
    w := 0;
  elsif !valid[1] then
    w := 1;
  else
    w := lru;
  end;
  for g: fill_t do
    if g != f & fills[g].state != FR_FREE & !isundefined(fills[g].way) then
      if fills[g].way = w then
        w := 1 - w;
      end;
    end;
  end;
  if valid[w] & dirty[w] then
    for i: index_t do
      memory[tag[w]][i] := bank[w][i];
    end;
    dirty[w] := false;
  end;
  fills[f].way := w;
end;

procedure allocate_fill(f: fill_t; l: line_t);
begin
  fills[f].state := FR_WAITING;
  fills[f].line := l;
  newest := f;
  if FILL_IN_BUFFER = 0 then
    reserve_way(f);
  end;
end;

startstate "reset"
begin
  undefine tag;
  undefine bank;
  undefine tag_out;
  undefine bank_out;
  for w: way_t do
    valid[w] := false;
    dirty[w] := false;
    for i: index_t do
      undefine bank_write[w][i];
      bank_write[w][i].valid := false;
    end;
  end;
  lru := 0;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine res;
  res.valid := false;
  undefine open;
  open.valid := false;
  undefine replay;
  replay_count := 0;
  fsm := F_IDLE;
  undefine miss_line;
  undefine work_fill;
  undefine victim;
  flushing := false;
  undefine flush_index;
  flush_done := false;
  undefine cwb_line;
  cwb_valid := false;
  undefine cwb_words;
  for f: fill_t do
    clear_fill(f);
  end;
  undefine newest;
  undefine reads;
  read_count := 0;
  restart_prefetch();
  stalled := false;
  undefine stalled_tag_out;
  undefine stalled_bank_out;
  undefine wbq;
  wbq_count := 0;
  meta_valid := false;
  undefine meta;
  requests_left := REQUESTS;
  rq_count := 0;
  for l: line_t do
    for i: index_t do
      memory[l][i].id := 0;
      memory[l][i].ctr := 0;
    end;
  end;
  control := C_RUN;
  key_id := 1;
  halted := false;
  error_seen := false;
  flush_req := false;
  flush_invalidate := false;
  errors_left := ERROR_LIMIT;
  fences_left := FENCE_LIMIT;
  commits_left := KEY_EPOCHS-1;
  clear_issued();
  undefine ref_open;
  ref_open.valid := false;
  undefine expect;
  expect_count := 0;
end;

-- One clock cycle. The parameters are the inputs of this cycle; each is
-- held at its first value wherever its receiver ignores it, so that no two
-- rules lead to the same state.
ruleset
  arrival: 0..7;         -- 1 to 6 data block (arrival-1)/2 at sector (arrival-1)%2, 7 metadata
  pop: boolean;
  cwb_free: boolean;
  beat: boolean;         -- the oldest fill read returns its line
  failed: boolean;
  event: 0..2            -- 1 fence, 2 key commit
do
rule "clock"
  (arrival = 0 | (requests_left > 0 & control = C_RUN & !halted))
  & (PROGRESS_CHECK = 0 | arrival = 0 | arrival = 1 | arrival = 5 | arrival = 7)
  & (arrival = 0 | arrival = 7 | wbq_count < QUEUE_DEPTH)
  & (arrival != 7 | !meta_valid)
  & (!pop | rq_count > 0)
  & (!cwb_free | fsm = F_WAIT_CWB)
  & (!beat | read_count > 0)
  & (!failed | (beat & errors_left > 0 & commits_left > 0
                & (control = C_RUN | control = C_FENCE_DRAIN)))
  & (event = 0 | (control = C_RUN & !halted & !error_seen & !failed & wbq_count = 0 & !meta_valid
                  & arrival = 0))
  & (event != 1 | fences_left > 0)
  & (event != 2 | commits_left > 0)
==>
var
  -- Stage 1
  run: boolean;
  cand: req_t;
  cand_valid: boolean;
  cand_replay: boolean;
  cand_meta: boolean;
  pending: 0..4;
  take: boolean;
  block_busy: boolean;
  bank_busy: boolean;
  -- Stage 2
  hit: array [way_t] of boolean;
  s2_continues: boolean;
  -- Stage 3
  s3_miss: boolean;
  s3_hold: boolean;
  s3_write: boolean;
  new_ctr: ctr_t;
  -- SRAM port use
  tag_use: array [way_t] of 0..3;
  bank_use: array [way_t] of array [index_t] of 0..3;
  -- Sequencer and fill registers
  start_fills: array [fill_t] of fill_reg_t;
  start_fsm: fsm_t;
  start_work_fill: fill_t;
  install: boolean;
  complete_s3: boolean;
  miss_allocate: boolean;
  reclaim: boolean;
  asking: 0..FILL_COUNT;
  m: 0..FILL_COUNT;
  look_read: boolean;
  look_line: line_t;
  held: boolean;
  -- Next state
  n_s2: stage2_t;
  n_s3: stage3_t;
  n_res: result_t;
  n_replay: array [count_t] of req_t;
  n_replay_count: count_t;
  n_bank_write: array [way_t] of array [index_t] of write_reg_t;
  taken_data: boolean;
  taken_meta: boolean;
  w: way_t;
  f: fill_t;
  r: read_t;
  l: line_t;
  b: 0..2;
begin
  start_fills := fills;
  start_fsm := fsm;
  if !isundefined(work_fill) then
    start_work_fill := work_fill;
  end;
  install := fsm = F_INSTALL
             | (FILL_IN_BUFFER = 0 & beat & !failed & !reads[0].discard & fills[reads[0].fill].state = FR_READING);
  complete_s3 := false;
  miss_allocate := false;
  reclaim := false;
  look_read := false;

  for v: way_t do
    tag_use[v] := 0;
    for i: index_t do
      bank_use[v][i] := 0;
      undefine n_bank_write[v][i];
      n_bank_write[v][i].valid := false;
    end;
  end;

  -- Stage 3: increment into the bank write register, present the result
  s3_miss := s3.valid & !s3.hit;
  s3_hold := REPLAY_AFTER_INSTALL = 0 & s3_miss & !halted;
  s3_write := s3.valid & s3.hit & !s3.continues;
  undefine n_res;
  n_res.valid := false;
  if s3.valid & s3.hit then
    n_res.valid := true;
    n_res.req := s3.req;
    if s3.continues then
      n_res.ctr := open.ctr;
      n_res.merge := false;
    else
      assert s3.ctr < CTR_MAX "counter range of the model exceeded";
      new_ctr := s3.ctr + 1;
      n_res.ctr := new_ctr;
      n_res.merge := s3.req.meta & new_ctr != 1;
      n_bank_write[s3.way][s3.req.index].valid := true;
      n_bank_write[s3.way][s3.req.index].word.id := key_id;
      n_bank_write[s3.way][s3.req.index].word.ctr := new_ctr;
      if new_ctr > issued[s3.req.line][s3.req.index] then
        issued[s3.req.line][s3.req.index] := new_ctr;
      end;
    end;
  end;

  -- Stage 2: tag compare, way select, bank mux, continuation
  undefine n_s3;
  n_s3.valid := false;
  if s2.valid & !s3_miss then
    for v: way_t do
      hit[v] := false;
      if s2.way_valid[v] then
        hit[v] := tag_out[v] = s2.req.line;
      end;
    end;
    n_s3.valid := true;
    n_s3.req := s2.req;
    n_s3.hit := hit[0] | hit[1];
    if n_s3.hit then
      if hit[1] then
        n_s3.way := 1;
      else
        n_s3.way := 0;
      end;
      assert bank_out[n_s3.way][s2.req.index].id = key_id "bank word under another key";
      n_s3.ctr := bank_out[n_s3.way][s2.req.index].ctr;
    end;
    s2_continues := !s2.req.meta & open.valid & open.line = s2.req.line
                    & open.index = s2.req.index & open.next = s2.req.first;
    if OPEN_AHEAD_CHECK = 1 & s3.valid & s3.hit & !s3.req.meta then
      s2_continues := false;
    end;
    n_s3.continues := s2_continues;
  end;
  if s2.valid & !s3_hold then
    undefine tag_out;
    undefine bank_out;
  end;

  -- Prefetcher compare, from the tags it read in the last cycle
  if look != PF_LOOK then
    look_line := wbq[distance-1].line;
  end;
  if look = PF_COMPARE then
    if !(install & PREFETCH_REREAD = 1) then
      look_present := (valid[0] & tag_out[0] = look_line) | (valid[1] & tag_out[1] = look_line);
    end;
    undefine tag_out;
  end;

  -- Stage 1: pick a request and read the tags and both candidate banks
  run := !halted & fsm = F_IDLE & !s3_miss;
  cand_replay := replay_count > 0;
  cand_meta := !cand_replay & meta_valid;
  cand_valid := cand_replay | meta_valid | wbq_count > 0;
  undefine cand;
  if cand_replay then
    cand := replay[0];
  elsif meta_valid then
    cand := meta;
  elsif wbq_count > 0 then
    cand := wbq[0];
  end;
  take := false;
  if run & cand_valid & (cand_replay | !flush_req) then
    block_busy := (s2.valid & same_block(s2.req, cand)) | (s3.valid & same_block(s3.req, cand))
                  | (res.valid & same_block(res.req, cand));
    bank_busy := bank_write[0][cand.index].valid | bank_write[1][cand.index].valid;
    pending := replay_count;
    if s2.valid then pending := pending + 1; end;
    if s3.valid then pending := pending + 1; end;
    if res.valid then pending := pending + 1; end;
    take := true;
    if SAME_BLOCK_STALL = 1 & block_busy then take := false; end;
    if BANK_STALL = 1 & bank_busy then take := false; end;
    if CREDIT_CHECK = 1 & !cand_replay & pending + rq_count + 1 > RQ_DEPTH then take := false; end;
  end;
  taken_data := take & !cand_replay & !cand_meta;
  taken_meta := take & cand_meta;

  undefine n_s2;
  n_s2.valid := false;
  if take then
    n_s2.valid := true;
    n_s2.req := cand;
    for v: way_t do
      n_s2.way_valid[v] := valid[v];
      tag_use[v] := tag_use[v] + 1;
      bank_use[v][cand.index] := bank_use[v][cand.index] + 1;
    end;
  end;

  -- Replay buffer: the missing request, the one behind it, then the rest
  n_replay := replay;
  n_replay_count := replay_count;
  if take & cand_replay then
    n_replay[0] := replay[1];
    undefine n_replay[1];
    n_replay_count := replay_count - 1;
  end;

  -- Once halted, pass replayed requests on without a counter, so the drop counts them
  if halted & replay_count > 0 & !s2.valid & !s3.valid & fsm = F_IDLE then
    n_res.valid := true;
    n_res.req := replay[0];
    n_res.ctr := 0;
    n_res.merge := false;
    n_replay[0] := replay[1];
    undefine n_replay[1];
    n_replay_count := replay_count - 1;
  end;
  if s3_miss & !s3_hold then
    assert !take "request taken while a miss is flushing";
    undefine n_replay;
    n_replay[0] := s3.req;
    n_replay_count := 1;
    if s2.valid then
      n_replay[1] := s2.req;
      n_replay_count := 2;
      assert replay_count = 0 "replay buffer overflow";
    elsif replay_count > 0 then
      assert replay_count = 1 "replay buffer overflow";
      n_replay[1] := replay[0];
      n_replay_count := 2;
    end;
    undefine n_s3;
    n_s3.valid := false;
  end;

  -- First form: the miss and the request behind it wait in place
  if s3_hold then
    assert !take "request taken while a miss waits";
    n_s3 := s3;
    n_s2 := s2;
    if !stalled & s2.valid then
      stalled := true;
      stalled_tag_out := tag_out;
      stalled_bank_out := bank_out;
    end;
  end;

  -- Bank write registers write their banks at this edge
  for v: way_t do
    for i: index_t do
      if bank_write[v][i].valid then
        bank_use[v][i] := bank_use[v][i] + 1;
      end;
    end;
  end;

  -- Reference model at acceptance
  if take & !cand_replay then
    reference_take(cand);
  end;

  -- Result into the resolved queue
  if res.valid then
    assert rq_count < RQ_DEPTH "result with no room in the resolved queue";
    reference_check();
  end;

  -- Counter line to the write-out, which writes it to memory
  if cwb_valid then
    for i: index_t do
      memory[cwb_line][i] := cwb_words[i];
    end;
    cwb_valid := false;
    undefine cwb_words;
    undefine cwb_line;
  end;

  -- Registers that installed a cycle ago stop matching, since no older tag read is left
  for g: fill_t do
    if fills[g].state = FR_INSTALLED then
      clear_fill(g);
    end;
  end;

  -- Miss, install and flush sequencer
  switch fsm
  case F_IDLE:
    if s3_miss then
      miss_line := s3.req.line;
      fsm := F_MISS;
      flushing := false;
    elsif flush_req & !flush_done & !s2.valid & !s3.valid & (replay_count = 0 | halted) & fills_free() then
      fsm := F_FLUSH_SCAN;
      flushing := true;
      flush_index := 0;
    end;

  case F_MISS:
    if halted then
      undefine miss_line;
      fsm := F_IDLE;
    else
      m := FILL_COUNT;
      for g: fill_t do
        if matching(g, miss_line) then
          m := g;
        end;
      end;
      if m < FILL_COUNT then
        switch fills[m].state
        case FR_FULL:
          work_fill := m;
          if !writes_pending() then
            fsm := F_VICTIM;
          end;
        case FR_INSTALLED:
          undefine miss_line;
          fsm := F_IDLE;
        else
          work_fill := m;
          fsm := F_WAIT_FILL;
        end;
      else
        -- Take a free register, else take back the newest
        m := FILL_COUNT;
        for g: fill_t do
          if fills[g].state = FR_FREE then
            m := g;
          end;
        end;
        if m < FILL_COUNT then
          allocate_fill(m, miss_line);
          miss_allocate := true;
          work_fill := m;
          fsm := F_WAIT_FILL;
        elsif fills[newest].state = FR_WAITING | fills[newest].state = FR_READING
              | fills[newest].state = FR_FULL then
          reclaim := true;
          f := newest;
          cancel_fill(f);
          allocate_fill(f, miss_line);
          miss_allocate := true;
          work_fill := f;
          fsm := F_WAIT_FILL;
        end;
      end;
    end;

  case F_WAIT_FILL:
    if halted | !matching(work_fill, miss_line) | fills[work_fill].state = FR_INSTALLED then
      undefine miss_line;
      undefine work_fill;
      fsm := F_IDLE;
    elsif fills[work_fill].state = FR_FULL & !writes_pending() then
      fsm := F_VICTIM;
    end;

  case F_VICTIM:
    if halted then
      undefine miss_line;
      undefine work_fill;
      fsm := F_IDLE;
    else
      if !valid[0] then
        victim := 0;
      elsif !valid[1] then
        victim := 1;
      else
        victim := lru;
      end;
      if valid[victim] & dirty[victim] then
        tag_use[victim] := tag_use[victim] + 1;
        tag_out[victim] := tag[victim];
        fsm := F_TAG;
      else
        fsm := F_ROW;
      end;
    end;

  case F_TAG:
    cwb_line := tag_out[victim];
    undefine tag_out[victim];
    fsm := F_WAIT_CWB;

  case F_WAIT_CWB:
    if halted then
      undefine cwb_line;
      undefine victim;
      if flushing then
        fsm := F_FLUSH_SCAN;
        flush_index := flush_index + 1;
      else
        undefine miss_line;
        undefine work_fill;
        fsm := F_IDLE;
      end;
    elsif cwb_free & !way_writing(victim) then
      for i: index_t do
        bank_use[victim][i] := bank_use[victim][i] + 1;
        bank_out[victim][i] := bank[victim][i];
      end;
      fsm := F_PUSH;
    end;

  case F_PUSH:
    cwb_valid := true;
    for i: index_t do
      cwb_words[i] := bank_out[victim][i];
    end;
    undefine bank_out;
    if flushing then
      dirty[victim] := false;
      fsm := F_FLUSH_SCAN;
      flush_index := flush_index + 1;
      undefine victim;
    else
      fsm := F_ROW;
    end;

  -- Read the buffer's rows into the row register a cycle before the write registers
  case F_ROW:
    if halted then
      undefine miss_line;
      undefine work_fill;
      undefine victim;
      fsm := F_IDLE;
    elsif !way_writing(victim) then
      fsm := F_WRITE;
    end;

  case F_WRITE:
    if halted then
      undefine miss_line;
      undefine work_fill;
      undefine victim;
      fsm := F_IDLE;
    else
      for i: index_t do
        n_bank_write[victim][i].valid := true;
        n_bank_write[victim][i].word := fills[work_fill].words[i];
      end;
      valid[victim] := false;
      dirty[victim] := false;
      fsm := F_INSTALL;
    end;

  case F_INSTALL:
    -- The tag and valid bit follow the rows, at the edge where they land
    tag_use[victim] := tag_use[victim] + 1;
    tag[victim] := miss_line;
    valid[victim] := true;
    lru := 1 - victim;
    if REPLAY_AFTER_INSTALL = 1 then
      assert !s2.valid & !s3.valid "tag read older than the install left in the pipeline";
      if KEEP_MATCHING = 1 then
        undefine fills[work_fill];
        fills[work_fill].state := FR_INSTALLED;
        fills[work_fill].line := miss_line;
      else
        clear_fill(work_fill);
      end;
    else
      if s3_hold then
        complete_s3 := true;
        n_s3.hit := true;
        n_s3.way := victim;
        n_s3.ctr := under_key(fills[work_fill].words[s3.req.index]);
      end;
      clear_fill(work_fill);
    end;
    undefine miss_line;
    undefine work_fill;
    undefine victim;
    fsm := F_IDLE;

  case F_FLUSH_SCAN:
    if flush_index = 2 then
      if flush_invalidate then
        for v: way_t do
          valid[v] := false;
          dirty[v] := false;
        end;
      end;
      flush_done := true;
      undefine flush_index;
      flushing := false;
      fsm := F_FLUSH_DONE;
    else
      w := flush_index;
      if valid[w] & dirty[w] & !halted then
        victim := w;
        tag_use[w] := tag_use[w] + 1;
        tag_out[w] := tag[w];
        fsm := F_TAG;
      else
        flush_index := flush_index + 1;
      end;
    end;

  case F_FLUSH_DONE:
    if !flush_req then
      flush_done := false;
      fsm := F_IDLE;
    end;
  end;

  -- Fill reads: the write-out takes one a cycle, the register that the pipeline waits on first, else the lowest one
  -- other than the newest
  asking := FILL_COUNT;
  for g: fill_t do
    if start_fills[g].state = FR_WAITING & fills[g].state = FR_WAITING & fills[g].line = start_fills[g].line then
      if asking = FILL_COUNT then
        asking := g;
      elsif !isundefined(newest) & asking = newest then
        asking := g;
      end;
    end;
  end;
  if asking < FILL_COUNT & start_fsm = F_WAIT_FILL then
    if start_fills[start_work_fill].state = FR_WAITING & fills[start_work_fill].state = FR_WAITING
       & fills[start_work_fill].line = start_fills[start_work_fill].line then
      asking := start_work_fill;
    end;
  end;
  if asking < FILL_COUNT & !error_seen & read_count < READ_DEPTH & !(cwb_valid & cwb_line = fills[asking].line) then
    fills[asking].state := FR_READING;
    reads[read_count].fill := asking;
    reads[read_count].discard := false;
    read_count := read_count + 1;
  end;

  -- The beat registered a cycle ago lands in its buffer
  for g: fill_t do
    if start_fills[g].state = FR_LANDING & fills[g].state = FR_LANDING then
      fills[g].state := FR_FULL;
    end;
  end;

  -- A fill beat goes to the oldest read's register, unless that read was cancelled
  if beat then
    r := reads[0];
    for i := 0 to READ_DEPTH-2 do
      reads[i] := reads[i+1];
    end;
    undefine reads[READ_DEPTH-1];
    read_count := read_count - 1;
    f := r.fill;
    if r.discard then
    elsif fills[f].state != FR_READING then
      error "fill beat that no register expects";
    else
      if failed then
        fills[f].state := FR_FAILED;
      elsif FILL_IN_BUFFER = 1 then
        fills[f].state := FR_LANDING;
        for i: index_t do
          fills[f].words[i].id := key_id;
          fills[f].words[i].ctr := under_key(memory[fills[f].line][i]);
        end;
      else
        -- First form: the line goes straight into its reserved way
        w := fills[f].way;
        for i: index_t do
          bank[w][i].id := key_id;
          bank[w][i].ctr := under_key(memory[fills[f].line][i]);
        end;
        tag[w] := fills[f].line;
        valid[w] := true;
        dirty[w] := false;
        l := fills[f].line;
        undefine fills[f];
        fills[f].state := FR_INSTALLED;
        fills[f].line := l;
      end;
    end;
  end;

  -- Prefetcher: look at the next queue entry, read the tags, compare, decide
  switch look
  case PF_LOOK:
    while distance < wbq_count & !isundefined(last_line) & wbq[distance].line = last_line do
      distance := distance + 1;
    end;
    if distance < wbq_count & !(distance = 0 & taken_data) then
      last_line := wbq[distance].line;
      distance := distance + 1;
      look := PF_READ;
    end;
  case PF_READ:
    if tag_use[0] = 0 & tag_use[1] = 0 & !stalled & !s3_hold then
      look_read := true;
      tag_use[0] := 1;
      tag_use[1] := 1;
      look := PF_COMPARE;
    end;
  case PF_COMPARE:
    if install & PREFETCH_REREAD = 1 then
      look := PF_READ;
    else
      look := PF_DECIDE;
    end;
  case PF_DECIDE:
    held := miss_allocate & miss_line = look_line;
    for g: fill_t do
      if start_fills[g].state != FR_FREE & start_fills[g].line = look_line then
        held := true;
      end;
    end;
    if install & PREFETCH_REREAD = 1 then
      look := PF_READ;
    elsif look_present | held then
      look := PF_LOOK;
    elsif !miss_allocate & exists g: fill_t do start_fills[g].state = FR_FREE & fills[g].state = FR_FREE endexists then
      m := FILL_COUNT;
      for g: fill_t do
        if start_fills[g].state = FR_FREE & fills[g].state = FR_FREE then
          m := g;
        end;
      end;
      allocate_fill(m, look_line);
      look := PF_LOOK;
    else
      look := PF_WAIT_FREE;
    end;
    if look != PF_DECIDE then
      undefine look_present;
    end;
  case PF_WAIT_FREE:
    if !miss_allocate & exists g: fill_t do fills[g].state = FR_FREE endexists then
      look := PF_READ;
    end;
  end;

  -- Step the distance down as the front leaves; a looked-at front that leaves ends the look
  if taken_data then
    if look != PF_LOOK & distance = 1 then
      look := PF_LOOK;
      undefine look_present;
      if look_read then
        look_read := false;
        tag_use[0] := tag_use[0] - 1;
        tag_use[1] := tag_use[1] - 1;
      end;
    end;
    if distance > 0 then
      distance := distance - 1;
    end;
  end;
  if halted | control != C_RUN | flush_req | reclaim then
    restart_prefetch();
    if look_read then
      look_read := false;
      tag_use[0] := tag_use[0] - 1;
      tag_use[1] := tag_use[1] - 1;
    end;
  end;

  -- Cancel every fill register on a halt
  if halted then
    for g: fill_t do
      cancel_fill(g);
    end;
  end;

  if !isundefined(newest) & fills[newest].state = FR_FREE then
    undefine newest;
  end;

  -- SRAM ports: one access per macro per cycle
  for v: way_t do
    assert tag_use[v] <= 1 "two accesses to one tag macro in a cycle";
    for i: index_t do
      assert bank_use[v][i] <= 1 "two accesses to one counter bank in a cycle";
    end;
  end;

  -- Register the stages
  if take then
    for v: way_t do
      if isundefined(tag[v]) then
        undefine tag_out[v];
      else
        tag_out[v] := tag[v];
      end;
      if isundefined(bank[v][cand.index].id) then
        undefine bank_out[v][cand.index];
      else
        bank_out[v][cand.index] := bank[v][cand.index];
      end;
    end;
  end;
  if look_read then
    for v: way_t do
      if isundefined(tag[v]) then
        undefine tag_out[v];
      else
        tag_out[v] := tag[v];
      end;
    end;
  end;
  if complete_s3 & stalled then
    tag_out := stalled_tag_out;
    bank_out := stalled_bank_out;
    stalled := false;
    undefine stalled_tag_out;
    undefine stalled_bank_out;
  end;
  for v: way_t do
    for i: index_t do
      if bank_write[v][i].valid then
        bank[v][i] := bank_write[v][i].word;
      end;
    end;
  end;
  bank_write := n_bank_write;
  if s3_write then
    dirty[s3.way] := true;
  end;
  -- The open writeback stays closed while halted
  if s3.valid & s3.hit then
    lru := 1 - s3.way;
    if !s3.req.meta & !halted then
      if s3.continues then
        open.next := open.next + 1;
      else
        open.valid := true;
        open.line := s3.req.line;
        open.index := s3.req.index;
        open.next := s3.req.first + 1;
        open.ctr := new_ctr;
      end;
    end;
  end;
  s2 := n_s2;
  s3 := n_s3;
  if !s3_hold & stalled then
    stalled := false;
    undefine stalled_tag_out;
    undefine stalled_bank_out;
  end;
  replay := n_replay;
  replay_count := n_replay_count;

  -- Resolved queue
  if pop then
    rq_count := rq_count - 1;
  end;
  if res.valid then
    rq_count := rq_count + 1;
  end;
  res := n_res;

  -- Ingress: queue a presented request until it is taken
  if taken_data then
    for i := 0 to QUEUE_DEPTH-2 do
      if i + 1 < wbq_count then
        wbq[i] := wbq[i+1];
      else
        undefine wbq[i];
      end;
    end;
    undefine wbq[QUEUE_DEPTH-1];
    wbq_count := wbq_count - 1;
  end;
  if taken_meta then
    meta_valid := false;
    undefine meta;
  end;
  if arrival >= 1 & arrival <= 6 & wbq_count < QUEUE_DEPTH then
    b := (arrival - 1) / 2;
    wbq[wbq_count].meta := false;
    wbq[wbq_count].line := b / 2;
    wbq[wbq_count].index := b % 2;
    wbq[wbq_count].first := (arrival - 1) % 2;
    wbq_count := wbq_count + 1;
    requests_left := requests_left - 1;
  end;
  if arrival = 7 & !meta_valid then
    meta_valid := true;
    meta.meta := true;
    meta.line := META_LINE;
    meta.index := 0;
    meta.first := 0;
    requests_left := requests_left - 1;
  end;

  -- Control, which sees an error response one cycle after the write-out
  switch control
  case C_RUN:
    if error_seen & !halted then
      halted := true;
      clear_open(open);
      clear_open(ref_open);
      control := C_HALT_DRAIN;
    elsif event = 1 then
      fences_left := fences_left - 1;
      control := C_FENCE_DRAIN;
    elsif event = 2 then
      commits_left := commits_left - 1;
      control := C_COMMIT_DRAIN;
    end;
  case C_FENCE_DRAIN, C_COMMIT_DRAIN:
    if error_seen & !halted then
      halted := true;
      clear_open(open);
      clear_open(ref_open);
      control := C_HALT_DRAIN;
    elsif wbq_count = 0 & !meta_valid & cc_idle() & !res.valid then
      -- Cancel any register left before the counter sweep
      for g: fill_t do
        cancel_fill(g);
      end;
      flush_req := true;
      flush_invalidate := control = C_COMMIT_DRAIN;
      if control = C_FENCE_DRAIN then
        control := C_FENCE_FLUSH;
      else
        control := C_COMMIT_FLUSH;
      end;
    end;
  case C_FENCE_FLUSH, C_COMMIT_FLUSH:
    if flush_done then
      check_flushed();
      flush_req := false;
      if control = C_COMMIT_FLUSH then
        key_id := 3 - key_id;
        clear_open(open);
        clear_open(ref_open);
        clear_issued();
      end;
      control := C_RUN;
    end;
  case C_HALT_DRAIN:
    -- Drop once idle, then commit the next key
    if cc_idle() & !res.valid then
      for v: way_t do
        valid[v] := false;
        dirty[v] := false;
      end;
      undefine wbq;
      wbq_count := 0;
      meta_valid := false;
      undefine meta;
      undefine replay;
      replay_count := 0;
      clear_open(open);
      undefine expect;
      expect_count := 0;
      control := C_HALT_DROPPED;
    end;
  case C_HALT_DROPPED:
    commits_left := commits_left - 1;
    key_id := 3 - key_id;
    halted := false;
    error_seen := false;
    clear_open(ref_open);
    clear_issued();
    control := C_RUN;
  end;
  if beat & failed then
    errors_left := errors_left - 1;
    error_seen := true;
  end;
end;
end;

-- Safety: no line in both ways, and no counter held below one already used
invariant "line valid in both ways"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "newest copy of a counter below a counter already used"
  halted | error_seen
  | forall l: line_t do forall i: index_t do newest_counter(l, i) >= issued[l][i] endforall endforall;

invariant "filled fill register below a counter already used"
  halted | error_seen
  | forall f: fill_t do
      (fills[f].state != FR_LANDING & fills[f].state != FR_FULL)
      | forall i: index_t do under_key(fills[f].words[i]) >= issued[fills[f].line][i] endforall
    endforall;

-- Progress
liveness "the pipeline can always empty" PROGRESS_CHECK = 0 | quiet();

-- Reachability of the cases that the checks above rely on
cover "continuing writeback in stage 3" PROGRESS_CHECK = 1 | (s3.valid & s3.continues);
cover "two requests in the replay buffer" replay_count = 2;
cover "dirty victim on its way to the write-out" cwb_valid & !flushing;
cover "flush writing back a line" cwb_valid & flushing;
cover "halt with a miss in flight" halted & fsm != F_IDLE;
cover "metadata result with merge" res.valid & res.merge;
cover "request held back by its block at edge 4"
  res.valid & wbq_count > 0 & same_block(res.req, wbq[0])
  & !(s2.valid & same_block(s2.req, wbq[0])) & !(s3.valid & same_block(s3.req, wbq[0]));
cover "request held back by a bank being written"
  wbq_count > 0 & bank_write[0][wbq[0].index].valid & res.valid & !same_block(res.req, wbq[0]);
cover "resolved queue full" rq_count = RQ_DEPTH;
cover "line full in its register before the pipeline reaches it"
  fsm = F_MISS & exists f: fill_t do fills[f].state = FR_FULL & fills[f].line = miss_line endexists;
cover "pipeline waiting on a fill being read"
  fsm = F_WAIT_FILL & fills[work_fill].state = FR_READING;
cover "two fill reads on the bus" read_count >= 2;
cover "prefetcher compare with an install in the same cycle"
  look = PF_COMPARE & fsm = F_INSTALL;
cover "read of a cancelled fill on the bus"
  exists i: 0..READ_DEPTH-1 do i < read_count & reads[i].discard endexists;
