-- Counter pipeline

-- One rule is one clock cycle of the whole counter cache and its neighbours.
-- The cache is cut to one set of two ways and three lines of two counters,
-- so one line beat carries a whole line. Lines 0 and 1 hold data blocks and
-- line 2 the metadata block. Tables, SRAM read registers and pipeline
-- registers follow the RTL one to one, and every SRAM read register is
-- undefined once consumed, so a stale read is an error.

const
  LINE_COUNT: 3;
  META_LINE: 2;
  REQUESTS: 4;
  CTR_MAX: 7;
  RQ_DEPTH: 2;
  KEY_EPOCHS: 2;
  ERROR_LIMIT: 1;
  FENCE_LIMIT: 1;

  -- Stalls and checks; a run with one set to 0 must fail
  SAME_BLOCK_STALL: 1;
  BANK_STALL: 1;
  CREDIT_CHECK: 1;
  OPEN_AHEAD_CHECK: 1;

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

  fsm_t: enum { F_IDLE, F_VICTIM, F_TAG, F_WAIT_CWB, F_PUSH, F_FILL, F_BEAT, F_INSTALL,
                F_FLUSH_SCAN, F_FLUSH_DONE };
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

  -- Miss and flush sequencer
  fsm: fsm_t;
  victim: way_t;
  flushing: boolean;
  flush_index: flush_index_t;
  flush_done: boolean;
  cwb_line: line_t;
  cwb_valid: boolean;
  cwb_words: array [index_t] of word_t;
  fill_valid: boolean;

  -- Ingress
  wbq_valid: boolean;
  wbq: req_t;
  meta_valid: boolean;
  meta: req_t;
  requests_left: 0..REQUESTS;
  rq_count: 0..RQ_DEPTH;

  -- Write-out and memory
  fill_pending: boolean;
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

  -- Reference: counters and open writeback in acceptance order
  ref_ctr: array [line_t] of array [index_t] of ctr_t;
  ref_open: open_t;
  expect: array [count_t] of expect_t;
  expect_count: count_t;

function same_block(a: req_t; b: req_t): boolean;
begin
  return a.line = b.line & a.index = b.index;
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
  return cc_idle() & !wbq_valid & !meta_valid & replay_count = 0 & !res.valid
         & !fill_pending & !writes_pending() & fsm = F_IDLE & control = C_RUN;
end;

-- Close the open writeback; its counter register keeps its value
procedure clear_open(var o: open_t);
begin
  o.valid := false;
  undefine o.line;
  undefine o.index;
  undefine o.next;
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
var c: ctr_t;
begin
  for w: way_t do
    assert !(valid[w] & dirty[w]) "dirty line left after the flush";
    if flush_invalidate then
      assert !valid[w] "line left valid after an invalidating flush";
    end;
  end;
  for l: line_t do
    for i: index_t do
      if memory[l][i].id = key_id then
        c := memory[l][i].ctr;
      else
        c := 0;
      end;
      assert c = ref_ctr[l][i] "memory does not hold the last counter after the flush";
    end;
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
  undefine victim;
  flushing := false;
  undefine flush_index;
  flush_done := false;
  undefine cwb_line;
  cwb_valid := false;
  undefine cwb_words;
  fill_valid := false;
  wbq_valid := false;
  undefine wbq;
  meta_valid := false;
  undefine meta;
  requests_left := REQUESTS;
  rq_count := 0;
  fill_pending := false;
  for l: line_t do
    for i: index_t do
      memory[l][i].id := 0;
      memory[l][i].ctr := 0;
      ref_ctr[l][i] := 0;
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
  respond: boolean;      -- write-out: cwb_free, fill_ready or a fill beat, whichever is awaited
  failed: boolean;
  event: 0..2            -- 1 fence, 2 key commit
do
rule "clock"
  (arrival = 0 | (requests_left > 0 & control = C_RUN & !halted))
  & (arrival = 0 | arrival = 7 | !wbq_valid | (wbq_valid & !meta_valid))
  & (arrival != 7 | !meta_valid)
  & (!pop | rq_count > 0)
  & (!respond | fsm = F_WAIT_CWB | (fill_valid & !error_seen) | fill_pending)
  & (!failed | (respond & fill_pending & errors_left > 0 & commits_left > 0
                & (control = C_RUN | control = C_FENCE_DRAIN)))
  & (event = 0 | (control = C_RUN & !halted & !error_seen & !failed & !wbq_valid & !meta_valid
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
  s2_ctr: ctr_t;
  s2_continues: boolean;
  -- Stage 3
  s3_miss: boolean;
  s3_write: boolean;
  new_ctr: ctr_t;
  -- SRAM port use
  tag_use: array [way_t] of 0..3;
  bank_use: array [way_t] of array [index_t] of 0..3;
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
  r: req_t;
  beat_word: word_t;
  cwb_free: boolean;
  fill_ready: boolean;
  beat: boolean;
  b: 0..2;
begin
  cwb_free := respond;
  fill_ready := respond & fill_valid;
  beat := respond & fill_pending;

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
  if s2.valid then
    undefine tag_out;
    undefine bank_out;
  end;

  -- Stage 1: pick a request and read the tags and both candidate banks
  run := !halted & fsm = F_IDLE & !s3_miss;
  cand_replay := replay_count > 0;
  cand_meta := !cand_replay & meta_valid;
  cand_valid := cand_replay | meta_valid | wbq_valid;
  undefine cand;
  if cand_replay then
    cand := replay[0];
  elsif meta_valid then
    cand := meta;
  elsif wbq_valid then
    cand := wbq;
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
  if s3_miss then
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

  -- Counter line beat to the write-out, which writes it to memory
  if cwb_valid then
    for i: index_t do
      memory[cwb_line][i] := cwb_words[i];
    end;
    cwb_valid := false;
    undefine cwb_words;
    undefine cwb_line;
  end;

  -- Miss and flush sequencer
  switch fsm
  case F_IDLE:
    if s3_miss then
      fsm := F_VICTIM;
      flushing := false;
    elsif flush_req & !flush_done & !s2.valid & !s3.valid & (replay_count = 0 | halted) then
      fsm := F_FLUSH_SCAN;
      flushing := true;
      flush_index := 0;
    end;

  case F_VICTIM:
    if halted then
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
        fsm := F_FILL;
        fill_valid := true;
        valid[victim] := false;
        dirty[victim] := false;
      end;
    end;

  case F_TAG:
    cwb_line := tag_out[victim];
    undefine tag_out[victim];
    fsm := F_WAIT_CWB;

  case F_WAIT_CWB:
    if halted then
      undefine cwb_line;
      if flushing then
        fsm := F_FLUSH_SCAN;
        flush_index := flush_index + 1;
        undefine victim;
      else
        fsm := F_IDLE;
        undefine victim;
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
      fsm := F_FILL;
      fill_valid := true;
      valid[victim] := false;
      dirty[victim] := false;
    end;

  case F_FILL:
    if fill_ready then
      fill_valid := false;
      fill_pending := true;
      fsm := F_BEAT;
    elsif halted then
      fill_valid := false;
      undefine victim;
      fsm := F_IDLE;
    end;

  case F_BEAT:
    if beat & failed then
      fill_pending := false;
      undefine victim;
      fsm := F_IDLE;
    elsif beat & !way_writing(victim) then
      r := replay[0];
      for i: index_t do
        beat_word := memory[r.line][i];
        if beat_word.id != key_id then
          beat_word.id := key_id;
          beat_word.ctr := 0;
        end;
        n_bank_write[victim][i].valid := true;
        n_bank_write[victim][i].word := beat_word;
      end;
      fill_pending := false;
      fsm := F_INSTALL;
    end;

  case F_INSTALL:
    -- The tag and valid bit follow the rows, at the edge where they land
    tag[victim] := replay[0].line;
    tag_use[victim] := tag_use[victim] + 1;
    valid[victim] := true;
    dirty[victim] := false;
    lru := 1 - victim;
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
  if s3.valid & s3.hit then
    lru := 1 - s3.way;
    if !s3.req.meta then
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

  -- Ingress: hold a presented request until it is taken
  if taken_data then
    wbq_valid := false;
    undefine wbq;
  end;
  if taken_meta then
    meta_valid := false;
    undefine meta;
  end;
  if arrival >= 1 & arrival <= 6 & !wbq_valid then
    b := (arrival - 1) / 2;
    wbq_valid := true;
    wbq.meta := false;
    wbq.line := b / 2;
    wbq.index := b % 2;
    wbq.first := (arrival - 1) % 2;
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
    elsif !wbq_valid & !meta_valid & cc_idle() & !res.valid then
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
        for l: line_t do
          for i: index_t do
            ref_ctr[l][i] := 0;
          end;
        end;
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
      wbq_valid := false;
      undefine wbq;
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
    for l: line_t do
      for i: index_t do
        ref_ctr[l][i] := 0;
      end;
    end;
    control := C_RUN;
  end;
  if beat & failed then
    errors_left := errors_left - 1;
    error_seen := true;
  end;
end;
end;

-- Progress
liveness "the pipeline can always empty" quiet();

-- Reachability of the cases that the checks above rely on
cover "continuing writeback in stage 3" s3.valid & s3.continues;
cover "two requests in the replay buffer" replay_count = 2;
cover "dirty victim on its way to the write-out" cwb_valid & !flushing;
cover "flush writing back a line" cwb_valid & flushing;
cover "fill waiting for fill_ready" fill_valid;
cover "halt with a miss in flight" halted & fsm != F_IDLE;
cover "metadata result with merge" res.valid & res.merge;
cover "request held back by its block at edge 4"
  res.valid & wbq_valid & same_block(res.req, wbq)
  & !(s2.valid & same_block(s2.req, wbq)) & !(s3.valid & same_block(s3.req, wbq));
cover "request held back by a bank being written"
  wbq_valid & bank_write[0][wbq.index].valid & res.valid & !same_block(res.req, wbq);
cover "resolved queue full" rq_count = RQ_DEPTH;
