// Counter cache

module pwe_counter_cache
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [7:0]   key_id,
  input  logic [39:0]  counter_base,
  input  logic         halted,
  input  logic         hold_streams,
  input  logic         drop,
  input  logic         close_open,
  input  logic         flush_req,
  input  logic         flush_invalidate,
  output logic         flush_done,
  output logic         cc_idle,
  input  logic         wbq_valid,
  output logic         wbq_ready,
  input  logic [33:0]  wbq_block,
  input  logic [1:0]   wbq_first,
  input  logic [2:0]   wbq_count,
  output logic [6:0]   look_distance,
  input  logic         look_valid,
  input  logic [33:0]  look_block,
  input  logic         meta_valid,
  output logic         meta_ready,
  input  logic [33:0]  meta_block,
  input  logic         meta_merge,
  input  logic [3:0]   rq_free,
  output logic         res_valid,
  output logic [33:0]  res_block,
  output logic [1:0]   res_first,
  output logic [2:0]   res_count,
  output logic         res_source,
  output logic         res_merge,
  output logic [55:0]  res_counter,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [39:0]  fill_addr,
  output logic [FILL_INDEX_WIDTH-1:0] fill_index,
  output logic [FILL_REGISTERS-1:0]   fill_cancel,
  input  logic         fill_beat_valid,
  input  logic [FILL_INDEX_WIDTH-1:0] fill_beat_index,
  input  logic [127:0] fill_beat_data,
  input  logic         fill_beat_error,
  input  logic         cwb_free,
  output logic         cwb_beat_valid,
  output logic [39:0]  cwb_addr,
  output logic [127:0] cwb_beat_data
);

  // Request in the pipeline. Block bits 8:3 are the set, 33:9 the tag and 2:0 the counter index.
  typedef struct packed {
    logic        source;
    logic [33:0] block;
    logic [1:0]  first;
    logic [2:0]  count;
    logic        merge;
  } request_t;

  typedef enum logic [3:0] {
    IDLE,
    MISS,
    WAIT_FILL,
    VICTIM,
    TAG,
    WAIT_BUFFER,
    PUSH,
    WRITE,
    INSTALL,
    SCAN,
    DONE
  } state_t;

  typedef enum logic [2:0] {
    FREE,
    WAITING,
    READING,
    FULL,
    INSTALLED
  } fill_state_t;

  typedef logic [FILL_INDEX_WIDTH-1:0] fill_index_t;

  typedef enum logic [2:0] {
    LOOK,
    READ_TAGS,
    COMPARE,
    DECIDE,
    WAIT_FREE
  } prefetch_state_t;

  // Tables in flops
  logic [63:0] valid_q [2];
  logic [63:0] dirty_q [2];
  logic [63:0] lru_q;

  // Pipeline registers
  logic        s2_valid_q;
  request_t    s2_request_q;
  logic [1:0]  s2_way_valid_q;
  logic        s3_valid_q;
  request_t    s3_request_q;
  logic        s3_hit_q;
  logic        s3_way_q;
  logic        s3_continue_q;
  logic [55:0] s3_counter_q;
  logic [6:1]  s3_carry_q [2];
  logic        s4_valid_q;
  logic [33:0] s4_block_q;

  // Bank write registers, one beside each bank
  logic [3:0]  bank_write_q;
  /* verilator lint_off MULTIDRIVEN */
  // Rows that run on clock gates of their own are packed arrays, so that a reader which infers memories from
  // unpacked ones finds none with write ports on different clocks. Row r holds bits r * W to r * W + W - 1 of the
  // flattened vector, so a register's flat name in the netlist gives its row and bit as the RTL numbers them.
  logic [3:0][7:0] bank_write_row_q;
  logic [3:0][63:0] bank_write_data_q;
  /* verilator lint_on MULTIDRIVEN */

  // Open writeback
  logic        open_valid_q;
  logic [33:0] open_block_q;
  logic [2:0]  open_next_q;
  logic [55:0] open_counter_q;

  // Replay buffer, oldest first
  /* verilator lint_off MULTIDRIVEN */
  request_t [1:0] replay_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  replay_count_q;

  // Data request held at the port
  logic        wbq_open_q;
  logic        held_valid_q;
  request_t    held_q;

  // Miss and flush sequencer
  state_t      state_q;
  logic        flushing_q;
  logic        scan_end_q;
  logic [5:0]  work_set_q;
  logic        work_way_q;
  logic [2:0]  read_row_q;
  logic [1:0]  write_row_q;
  fill_index_t work_fill_q;
  logic [1:0]  victim_valid_q;
  logic [1:0]  victim_dirty_q;
  logic        victim_lru_q;
  logic        line_dirty_q;

  // SRAM ports
  logic        tag_ce [2];
  logic        tag_we [2];
  logic [5:0]  tag_addr [2];
  logic [27:0] tag_wdata;
  logic [27:0] tag_rdata [2];
  logic        bank_ce [4];
  logic        bank_we [4];
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  // Requests at the two ports
  request_t wbq_request;
  request_t meta_request;

  always_comb begin
    wbq_request.source = 1'b0;
    wbq_request.block = wbq_block;
    wbq_request.first = wbq_first;
    wbq_request.count = wbq_count;
    wbq_request.merge = 1'b0;
    meta_request.source = 1'b1;
    meta_request.block = meta_block;
    meta_request.first = 2'd0;
    meta_request.count = 3'd4;
    meta_request.merge = meta_merge;
  end

  // Stage 3 status
  logic s3_miss;
  logic s3_write;
  logic s3_data_hit;

  assign s3_miss = s3_valid_q & ~s3_hit_q;
  assign s3_write = s3_valid_q & s3_hit_q & ~s3_continue_q;
  assign s3_data_hit = s3_valid_q & s3_hit_q & ~s3_request_q.source;

  // Accept data requests into a holding register. wbq_ready comes from a register, so it does not wait for the block
  // compare below. A request that cannot enter stage 2 at once waits in the register as it would have waited at the port.
  logic     port_accept;
  logic     data_valid;
  request_t data_request;

  assign wbq_ready = wbq_open_q & rst_n;
  assign port_accept = wbq_valid & wbq_ready;
  assign data_valid = held_valid_q | port_accept;
  assign data_request = held_valid_q ? held_q : wbq_request;

  // Pick the next request: replay first, then metadata, then data
  logic     replay_pick;
  logic     meta_pick;
  logic     data_pick;
  logic     candidate_valid;
  request_t candidate;

  assign replay_pick = replay_count_q != 2'd0;
  assign meta_pick = ~replay_pick & meta_valid;
  assign data_pick = ~replay_pick & ~meta_valid & data_valid;
  assign candidate_valid = replay_pick | meta_valid | data_valid;

  always_comb begin
    if (replay_pick) begin
      candidate = replay_q[0];
    end else if (meta_valid) begin
      candidate = meta_request;
    end else begin
      candidate = data_request;
    end
  end

  // Hold a read while its block is in stage 2, 3 or 4, or while a write register writes a bank it needs. Each source is
  // compared on its own and the pick selects one bit, which keeps the wide request select off the path to the take.
  function automatic logic in_flight(logic [33:0] block, logic s2_valid, logic [33:0] s2_block, logic s3_valid,
                                     logic [33:0] s3_block, logic s4_valid, logic [33:0] s4_block);
    return (s2_valid && s2_block == block) || (s3_valid && s3_block == block) || (s4_valid && s4_block == block);
  endfunction

  logic replay_busy;
  logic meta_busy;
  logic held_busy;
  logic port_busy;
  logic same_block;
  logic bank_busy;

  assign replay_busy = in_flight(replay_q[0].block, s2_valid_q, s2_request_q.block, s3_valid_q, s3_request_q.block,
                                 s4_valid_q, s4_block_q);
  assign meta_busy = in_flight(meta_block, s2_valid_q, s2_request_q.block, s3_valid_q, s3_request_q.block,
                               s4_valid_q, s4_block_q);
  assign held_busy = in_flight(held_q.block, s2_valid_q, s2_request_q.block, s3_valid_q, s3_request_q.block,
                               s4_valid_q, s4_block_q);
  assign port_busy = in_flight(wbq_block, s2_valid_q, s2_request_q.block, s3_valid_q, s3_request_q.block,
                               s4_valid_q, s4_block_q);

  always_comb begin
    if (replay_pick) begin
      same_block = replay_busy;
    end else if (meta_valid) begin
      same_block = meta_busy;
    end else if (held_valid_q) begin
      same_block = held_busy;
    end else begin
      same_block = port_busy;
    end
  end

  assign bank_busy = candidate.block[0] ? (bank_write_q[1] | bank_write_q[3]) : (bank_write_q[0] | bank_write_q[2]);

  // Check the resolved-queue place of a metadata request. A data request holds its place from the edge the port accepts
  // it, so only metadata is checked at the take, counting a data request the port accepts at the same edge.
  logic [2:0] holding_q;
  logic       meta_credit;

  assign meta_credit = {1'b0, holding_q} + {3'd0, port_accept} < rq_free;

  // Take a request at this edge, and none while in reset
  logic running;
  logic take;
  logic data_take;

  assign running = rst_n & ~halted & (state_q == IDLE) & ~s3_miss;
  assign take = running & candidate_valid & ~same_block & ~bank_busy
              & (replay_pick | (~flush_req & (data_pick | meta_credit)));
  assign meta_ready = take & meta_pick;
  assign data_take = take & data_pick;

  // Pass replayed requests, then a held one, on without a counter once halted. They land in the resolved queue, which the
  // drop counts, and the halted dispatcher never uses them.
  logic drain;

  assign drain = halted && (replay_pick || held_valid_q) && !s2_valid_q && !s3_valid_q && state_q == IDLE;

  // Hold a data request that the port accepted but stage 2 did not take
  logic held_next;

  assign held_next = ~drop & (held_valid_q ? ~(data_take | (drain & ~replay_pick)) : (port_accept & ~data_take));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= held_next;
    end
  end

  // Gate the held request
  logic held_clock;

  pwe_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (~held_valid_q),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_q <= wbq_request;
  end

  // Open the port for the next cycle only if the holding register will be empty and a resolved-queue place is sure. The
  // place is counted against this cycle's rq_free, which can only grow by the next cycle once this cycle's result is in.
  logic [3:0] entering;
  logic       port_credit;

  assign entering = {1'b0, holding_q} + {3'd0, meta_ready} + {3'd0, port_accept};
  assign port_credit = entering < rq_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbq_open_q <= 1'b1;
    end else begin
      wbq_open_q <= ~held_next & ~halted & ~flush_req & port_credit;
    end
  end

  // Stage 1 register. Stage 2 ignores it unless s2_valid_q is set.
  logic [5:0] candidate_set;

  assign candidate_set = candidate.block[8:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    s2_request_q <= candidate;
    s2_way_valid_q <= {valid_q[1][candidate_set], valid_q[0][candidate_set]};
  end

  // Compare tags and select the way. This cycle starts at the SRAM outputs, so it holds nothing else.
  logic [1:0]  tag_hit;
  logic [55:0] way0_counter;
  logic [55:0] way1_counter;

  assign tag_hit[0] = s2_way_valid_q[0] && tag_rdata[0][24:0] == s2_request_q.block[33:9];
  assign tag_hit[1] = s2_way_valid_q[1] && tag_rdata[1][24:0] == s2_request_q.block[33:9];
  assign way0_counter = s2_request_q.block[0] ? bank_rdata[1][55:0] : bank_rdata[0][55:0];
  assign way1_counter = s2_request_q.block[0] ? bank_rdata[3][55:0] : bank_rdata[2][55:0];

  // Decide continuation against the open writeback. A data hit in stage 3 replaces the register at this edge, so the
  // request behind it is a new writeback.
  logic continues;

  assign continues = ~s2_request_q.source && open_valid_q && open_block_q == s2_request_q.block
                  && open_next_q == {1'b0, s2_request_q.first} && ~s3_data_hit && ~close_open;

  // Find the group carries of each way's increment. A group of eight counter bits takes a carry when every bit below it
  // is one. Both ways' flags are registered and stage 3 picks one, so neither the tag compare nor a 56-bit chain lies on
  // the increment.
  function automatic logic [6:1] group_carry(logic [55:0] word);
    logic [6:1] result;
    result[1] = &word[7:0];
    for (int g = 2; g < 7; g++) begin
      result[g] = result[g - 1] & (&word[8 * (g - 1) +: 8]);
    end
    return result;
  endfunction

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q & ~s3_miss;
    end
  end

  // Gate the stage 2 register
  logic s3_clock;

  pwe_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid_q),
    .scan_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_request_q <= s2_request_q;
    s3_hit_q <= |tag_hit;
    s3_way_q <= tag_hit[1];
    s3_continue_q <= continues;
    s3_counter_q <= tag_hit[1] ? way1_counter : way0_counter;
    s3_carry_q[0] <= group_carry(way0_counter);
    s3_carry_q[1] <= group_carry(way1_counter);
  end

  // Increment each group of eight bits with its registered carry
  function automatic logic [55:0] increment(logic [55:0] word, logic [6:1] group_in);
    logic [55:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < 56; i++) begin
      if (i % 8 == 0) begin
        carry[i] = group_in[i / 8];
      end else begin
        carry[i] = carry[i - 1] & word[i - 1];
      end
    end
    return word ^ carry;
  endfunction

  logic [55:0] new_counter;
  logic [5:0]  s3_set;

  assign new_counter = increment(s3_counter_q, s3_carry_q[s3_way_q]);
  assign s3_set = s3_request_q.block[8:3];

  // Stage 3 register, the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (s3_valid_q & s3_hit_q) | drain;
    end
  end

  // Gate the result
  logic result_clock;

  pwe_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (drain | (s3_valid_q & s3_hit_q)),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (drain && replay_pick) begin
      res_block <= replay_q[0].block;
      res_first <= replay_q[0].first;
      res_count <= replay_q[0].count;
      res_source <= replay_q[0].source;
      res_merge <= 1'b0;
      res_counter <= 56'd0;
    end else if (drain) begin
      res_block <= held_q.block;
      res_first <= held_q.first;
      res_count <= held_q.count;
      res_source <= 1'b0;
      res_merge <= 1'b0;
      res_counter <= 56'd0;
    end else begin
      res_block <= s3_request_q.block;
      res_first <= s3_request_q.first;
      res_count <= s3_request_q.count;
      res_source <= s3_request_q.source;
      res_merge <= s3_request_q.merge & (s3_counter_q != 56'd0);
      res_counter <= s3_continue_q ? open_counter_q : new_counter;
    end
  end

  // Stage 4 register. Its write is still in a bank write register, so a read of its block waits one more edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q & s3_hit_q;
    end
  end

  // Gate the stage 4 block
  logic s4_clock;

  pwe_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_valid_q),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_block_q <= s3_request_q.block;
  end

  // Open writeback register
  always_ff @(posedge clk) begin
    if (!rst_n || close_open || drop) begin
      open_valid_q <= 1'b0;
    end else if (s3_data_hit) begin
      open_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_data_hit) begin
      if (s3_continue_q) begin
        open_next_q <= open_next_q + s3_request_q.count;
      end else begin
        open_next_q <= {1'b0, s3_request_q.first} + s3_request_q.count;
      end
    end
  end

  // Gate the block and counter of a new writeback
  logic open_clock;

  pwe_clock_gate u_open_gate (
    .clk     (clk),
    .enable  (s3_data_hit & ~s3_continue_q),
    .scan_en (scan_en),
    .gclk    (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_block_q <= s3_request_q.block;
    open_counter_q <= new_counter;
  end

  // Replay buffer: a miss puts the missing request and the one behind it ahead of what is left
  logic [1:0] replay_count_next;
  logic       replay_advance;

  assign replay_advance = (take || drain) && replay_pick;

  always_comb begin
    if (drop) begin
      replay_count_next = 2'd0;
    end else if (s3_miss) begin
      replay_count_next = (s2_valid_q || replay_count_q != 2'd0) ? 2'd2 : 2'd1;
    end else if (replay_advance) begin
      replay_count_next = replay_count_q - 2'd1;
    end else begin
      replay_count_next = replay_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count_q <= 2'd0;
    end else begin
      replay_count_q <= replay_count_next;
    end
  end

  // Gate each replay entry
  logic replay_clock [2];

  pwe_clock_gate u_replay_front_gate (
    .clk     (clk),
    .enable  (s3_miss | replay_advance),
    .scan_en (scan_en),
    .gclk    (replay_clock[0])
  );

  pwe_clock_gate u_replay_back_gate (
    .clk     (clk),
    .enable  (s3_miss),
    .scan_en (scan_en),
    .gclk    (replay_clock[1])
  );

  always_ff @(posedge replay_clock[0]) begin
    if (s3_miss) begin
      replay_q[0] <= s3_request_q;
    end else begin
      replay_q[0] <= replay_q[1];
    end
  end

  always_ff @(posedge replay_clock[1]) begin
    replay_q[1] <= s2_valid_q ? s2_request_q : replay_q[0];
  end

  // Count the requests that will hold a resolved-queue place: stages 2 and 3, the replay buffer, the result and the held
  // request. The count is registered from their next values, so the take does not wait for the sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_q <= 3'd0;
    end else begin
      holding_q <= {2'd0, take} + {2'd0, s2_valid_q & ~s3_miss} + {1'b0, replay_count_next}
                 + {2'd0, (s3_valid_q & s3_hit_q) | drain} + {2'd0, held_next};
    end
  end

  // Sequencer view of the line it works on. The missing set's flags are registered while the miss waits, so the victim
  // is picked from flops rather than through a 64-way select.
  logic [24:0] missing_tag;
  logic [30:0] missing_line;
  logic        victim_way;
  logic        victim_dirty;
  logic        push_last;
  logic        install;

  assign missing_tag = replay_q[0].block[33:9];
  assign missing_line = replay_q[0].block[33:3];
  assign victim_way = (victim_valid_q[0] && victim_valid_q[1]) ? victim_lru_q : victim_valid_q[0];
  assign victim_dirty = victim_valid_q[victim_way] && victim_dirty_q[victim_way];
  assign push_last = read_row_q == 3'd4;
  assign install = state_q == INSTALL;

  // Find writes still on their way into the banks, which a read-out, a victim choice and an install let land first
  logic line_writing;
  logic writes_pending;

  assign line_writing = work_way_q ? (bank_write_q[2] | bank_write_q[3]) : (bank_write_q[0] | bank_write_q[1]);
  assign writes_pending = |bank_write_q;

  // Fill registers
  fill_state_t  fill_state_q [FILL_REGISTERS];
  /* verilator lint_off MULTIDRIVEN */
  logic [FILL_REGISTERS-1:0][30:0] fill_line_q;
  logic [FILL_REGISTERS-1:0][33:0] fill_address_q;
  logic [FILL_REGISTERS-1:0][3:0] fill_carry_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   fill_step_q [FILL_REGISTERS];
  /* verilator lint_off MULTIDRIVEN */
  logic [FILL_REGISTERS-1:0][3:0][127:0] fill_data_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   fill_count_q [FILL_REGISTERS];
  logic         fill_failed_q [FILL_REGISTERS];
  logic [1:0]   fill_older_q [FILL_REGISTERS];
  fill_index_t  newest_q;

  // Match the missing line against the fill registers. Two registers never hold one line, so one match at most.
  logic [FILL_REGISTERS-1:0] missing_match;
  logic [FILL_REGISTERS-1:0] fill_free;
  logic [FILL_REGISTERS-1:0] fill_installed;
  fill_index_t               missing_index;
  fill_state_t               missing_state;
  fill_index_t               free_index;

  always_comb begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      missing_match[i] = fill_state_q[i] != FREE && fill_line_q[i] == missing_line;
      fill_free[i] = fill_state_q[i] == FREE;
      fill_installed[i] = fill_state_q[i] == INSTALLED;
    end
  end

  // Encode the match, and take the lowest free register, the highest when none is free
  always_comb begin
    missing_index = '0;
    free_index = fill_index_t'(FILL_REGISTERS - 1);
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      if (missing_match[i]) begin
        missing_index = fill_index_t'(i);
      end
    end
    for (int i = FILL_REGISTERS - 1; i >= 0; i--) begin
      if (fill_free[i]) begin
        free_index = fill_index_t'(i);
      end
    end
  end

  assign missing_state = fill_state_q[missing_index];

  // Allocate a register for the missing line, or take back the newest when none is free. Every register then holds a
  // line further down the queue, which the pipeline cannot reach first.
  logic        miss_allocate;
  logic        reclaim;
  fill_index_t miss_index;

  assign miss_allocate = state_q == MISS && !halted && missing_match == '0 && (fill_free != '0 || fill_installed == '0);
  assign reclaim = miss_allocate && fill_free == '0;
  assign miss_index = (fill_free != '0) ? free_index : newest_q;

  // Sequence misses, installs and flushes
  logic flush_start;
  logic scan_write;
  logic scan_skip;
  logic write_go;
  logic write_last;
  logic work_full;
  logic work_pending;

  assign flush_start = state_q == IDLE && !s3_miss && flush_req && !s2_valid_q && !s3_valid_q
                    && (replay_count_q == 2'd0 || halted) && fill_free == '1;
  assign scan_write = state_q == SCAN && flush_req && !scan_end_q && line_dirty_q && !halted;
  assign scan_skip = state_q == SCAN && flush_req && !scan_end_q && !(line_dirty_q && !halted);
  assign write_go = state_q == WRITE && !halted && (write_row_q != 2'd0 || !line_writing);
  assign write_last = write_go && write_row_q == 2'd3;
  assign work_full = fill_state_q[work_fill_q] == FULL && fill_line_q[work_fill_q] == missing_line;
  assign work_pending = (fill_state_q[work_fill_q] == WAITING || fill_state_q[work_fill_q] == READING)
                     && fill_line_q[work_fill_q] == missing_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (s3_miss) begin
            state_q <= MISS;
          end else if (flush_start) begin
            state_q <= SCAN;
          end
        end
        MISS: begin
          if (halted) begin
            state_q <= IDLE;
          end else if (missing_match != '0 && missing_state == FULL) begin
            if (!writes_pending) begin
              state_q <= VICTIM;
            end
          end else if (missing_match != '0 && missing_state == INSTALLED) begin
            state_q <= IDLE;
          end else if (missing_match != '0 || miss_allocate) begin
            state_q <= WAIT_FILL;
          end
        end
        WAIT_FILL: begin
          if (halted || !(work_full || work_pending)) begin
            state_q <= IDLE;
          end else if (work_full && !writes_pending) begin
            state_q <= VICTIM;
          end
        end
        VICTIM: begin
          if (halted) begin
            state_q <= IDLE;
          end else if (victim_dirty) begin
            state_q <= TAG;
          end else begin
            state_q <= WRITE;
          end
        end
        TAG: begin
          state_q <= WAIT_BUFFER;
        end
        WAIT_BUFFER: begin
          if ((halted || !flush_req) && flushing_q) begin
            state_q <= SCAN;
          end else if (halted) begin
            state_q <= IDLE;
          end else if (cwb_free && !line_writing) begin
            state_q <= PUSH;
          end
        end
        PUSH: begin
          if (push_last && flushing_q) begin
            state_q <= SCAN;
          end else if (push_last && halted) begin
            state_q <= IDLE;
          end else if (push_last) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (halted) begin
            state_q <= IDLE;
          end else if (write_last) begin
            state_q <= INSTALL;
          end
        end
        INSTALL: begin
          state_q <= IDLE;
        end
        SCAN: begin
          if (!flush_req) begin
            state_q <= IDLE;
          end else if (scan_end_q) begin
            state_q <= DONE;
          end else if (scan_write) begin
            state_q <= TAG;
          end
        end
        DONE: begin
          if (!flush_req) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing_q <= 1'b0;
    end else if (state_q == IDLE) begin
      flushing_q <= ~s3_miss;
    end
  end

  // Note the fill register that the miss waits on
  always_ff @(posedge clk) begin
    if (state_q == MISS) begin
      work_fill_q <= (missing_match != '0) ? missing_index : miss_index;
    end
  end

  // Hold the set and way being worked on; a flush steps them through every line
  logic flush_step;

  assign flush_step = scan_skip
                   || (state_q == PUSH && push_last && flushing_q)
                   || (state_q == WAIT_BUFFER && flushing_q && (halted || !flush_req));

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      work_set_q <= s3_miss ? s3_set : 6'd0;
      work_way_q <= 1'b0;
      scan_end_q <= 1'b0;
    end else if (state_q == VICTIM) begin
      work_way_q <= victim_way;
    end else if (flush_step) begin
      {work_set_q, work_way_q} <= {work_set_q, work_way_q} + 7'd1;
      scan_end_q <= &{work_set_q, work_way_q};
    end
  end

  // Look up the missing set's ways while the miss waits, and the next line of a flush as the flush steps to it
  logic [6:0] next_line;

  assign next_line = {work_set_q, work_way_q} + 7'd1;

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      line_dirty_q <= valid_q[0][0] && dirty_q[0][0];
    end else if (flush_step) begin
      line_dirty_q <= valid_q[next_line[0]][next_line[6:1]] && dirty_q[next_line[0]][next_line[6:1]];
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == MISS || state_q == WAIT_FILL) begin
      victim_valid_q <= {valid_q[1][work_set_q], valid_q[0][work_set_q]};
      victim_dirty_q <= {dirty_q[1][work_set_q], dirty_q[0][work_set_q]};
      victim_lru_q <= lru_q[work_set_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else if (!flush_req) begin
      flush_done <= 1'b0;
    end else if (state_q == SCAN && scan_end_q) begin
      flush_done <= 1'b1;
    end
  end

  // Read a line out, one row of both its banks per cycle
  logic push_read;

  assign push_read = (state_q == WAIT_BUFFER && cwb_free && !line_writing && !halted && !(flushing_q && !flush_req))
                  || (state_q == PUSH && !push_last);

  always_ff @(posedge clk) begin
    if (state_q == TAG) begin
      read_row_q <= 3'd0;
    end else if (push_read) begin
      read_row_q <= read_row_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cwb_beat_valid <= 1'b0;
    end else begin
      cwb_beat_valid <= state_q == PUSH;
    end
  end

  // Gate the beat data
  logic push_clock;

  pwe_clock_gate u_push_gate (
    .clk     (clk),
    .enable  (state_q == PUSH),
    .scan_en (scan_en),
    .gclk    (push_clock)
  );

  always_ff @(posedge push_clock) begin
    cwb_beat_data <= work_way_q ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};
  end

  // Step through the rows of an install
  always_ff @(posedge clk) begin
    if (state_q != WRITE) begin
      write_row_q <= 2'd0;
    end else if (write_go) begin
      write_row_q <= write_row_q + 2'd1;
    end
  end

  // Add a line to the counter base over two cycles: first each byte group alone with its carry out, then the carries
  // into the groups above. A one-cycle adder of this width is mapped as a ripple that does not fit.
  function automatic logic [35:0] add_groups(logic [31:0] base, logic [30:0] line);
    logic [31:0] addend;
    logic [3:0]  carries;
    logic [31:0] sums;
    addend = {1'b0, line};
    for (int g = 0; g < 4; g++) begin
      {carries[g], sums[8 * g +: 8]} = {1'b0, base[8 * g +: 8]} + {1'b0, addend[8 * g +: 8]};
    end
    return {carries, sums};
  endfunction

  function automatic logic [33:0] add_carries(logic [31:0] sums, logic [3:0] carries, logic [1:0] base_top);
    logic [4:0]  group_in;
    logic [33:0] result;
    group_in[0] = 1'b0;
    for (int g = 0; g < 4; g++) begin
      result[8 * g +: 8] = sums[8 * g +: 8] + {7'd0, group_in[g]};
      group_in[g + 1] = carries[g] | (group_in[g] & (&sums[8 * g +: 8]));
    end
    result[33:32] = base_top + {1'b0, group_in[4]};
    return result;
  endfunction

  // Form the victim's line address in WAIT_BUFFER from its registered tag, and complete it in the first cycle of PUSH,
  // before the first beat
  logic [30:0] victim_line_q;
  logic [3:0]  victim_carry_q;

  // Gate the victim line
  logic victim_line_clock;

  pwe_clock_gate u_victim_line_gate (
    .clk     (clk),
    .enable  (state_q == TAG),
    .scan_en (scan_en),
    .gclk    (victim_line_clock)
  );

  always_ff @(posedge victim_line_clock) begin
    victim_line_q <= {tag_rdata[work_way_q][24:0], work_set_q};
  end

  // Gate the writeback address
  // Address bits 39:38 and the carries each load in one of the two steps only, so they keep a hold select.
  logic cwb_address_clock;

  pwe_clock_gate u_cwb_address_gate (
    .clk     (clk),
    .enable  (state_q == WAIT_BUFFER || (state_q == PUSH && read_row_q == 3'd1)),
    .scan_en (scan_en),
    .gclk    (cwb_address_clock)
  );

  always_ff @(posedge cwb_address_clock) begin
    if (state_q == WAIT_BUFFER) begin
      {victim_carry_q, cwb_addr[37:6]} <= add_groups(counter_base[37:6], victim_line_q);
      cwb_addr[5:0] <= 6'd0;
    end else begin
      cwb_addr[39:6] <= add_carries(cwb_addr[37:6], victim_carry_q, counter_base[39:38]);
    end
  end

  // Prefetcher
  // It walks the writeback queue through the ingress's look-ahead port, whose answer comes a cycle after the distance,
  // so an answer is used only if the distance has not moved past its entry since.
  prefetch_state_t prefetch_state_q;
  logic            look_fresh_q;
  logic            last_valid_q;
  logic [30:0]     last_line_q;
  logic [30:0]     prefetch_line_q;
  logic [6:0]      prefetch_entry_q;
  logic            prefetch_present_q;

  logic        front_taken;
  logic        prefetch_restart;
  logic [30:0] look_line;
  logic        look_usable;
  logic        look_skip;
  logic        look_capture;
  logic        entry_left;

  assign front_taken = port_accept;
  assign prefetch_restart = halted | hold_streams | drop | flush_req | reclaim;
  assign look_line = look_block[33:3];
  // Give the look cycle to a metadata line
  if (META_PREFETCH != 0) begin : g_meta_look
    assign look_usable = prefetch_state_q == LOOK && look_fresh_q && look_valid
                      && !(look_distance == 7'd0 && front_taken) && !g_meta_prefetch.capture;
  end else begin : g_look
    assign look_usable = prefetch_state_q == LOOK && look_fresh_q && look_valid
                      && !(look_distance == 7'd0 && front_taken);
  end
  assign look_skip = look_usable && last_valid_q && look_line == last_line_q;
  assign look_capture = look_usable && !look_skip;
  // Drop a look whose entry has left
  if (META_PREFETCH != 0) begin : g_meta_entry
    assign entry_left = prefetch_state_q != LOOK && front_taken && prefetch_entry_q == 7'd0 && !g_meta_prefetch.meta_q;
  end else begin : g_entry
    assign entry_left = prefetch_state_q != LOOK && front_taken && prefetch_entry_q == 7'd0;
  end

  // Step the distance: down when the front is taken, up past each entry looked at
  always_ff @(posedge clk) begin
    if (!rst_n || prefetch_restart) begin
      look_distance <= 7'd0;
      look_fresh_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      look_distance <= look_distance - {6'd0, front_taken && look_distance != 7'd0} + {6'd0, look_skip || look_capture};
      look_fresh_q <= !(look_skip || look_capture) && !(look_distance == 7'd0 && front_taken);
      if (look_capture) begin
        last_valid_q <= 1'b1;
      end
    end
  end

  // Gate the captured line
  logic look_clock;

  pwe_clock_gate u_look_gate (
    .clk     (clk),
    .enable  (look_capture),
    .scan_en (scan_en),
    .gclk    (look_clock)
  );

  // Load the line to prefetch
  if (META_PREFETCH != 0) begin : g_meta_line
    logic line_clock;

    pwe_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (look_capture | g_meta_prefetch.capture),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    always_ff @(posedge look_clock) begin
      last_line_q <= look_line;
    end

    always_ff @(posedge line_clock) begin
      prefetch_line_q <= g_meta_prefetch.capture ? g_meta_prefetch.line_q : look_line;
    end
  end else begin : g_line
    always_ff @(posedge look_clock) begin
      last_line_q <= look_line;
      prefetch_line_q <= look_line;
    end
  end

  always_ff @(posedge clk) begin
    if (look_capture) begin
      prefetch_entry_q <= look_distance - {6'd0, front_taken};
    end else if (front_taken && prefetch_entry_q != 7'd0) begin
      prefetch_entry_q <= prefetch_entry_q - 7'd1;
    end
  end

  // Read the tags in a cycle that the pipeline, the installs and the sweep leave free
  logic pipeline_tag_read;
  logic prefetch_slot;
  logic prefetch_read;

  assign pipeline_tag_read = candidate_valid & (replay_pick | (~flush_req & (data_pick | meta_credit)));
  assign prefetch_slot = (state_q == IDLE) ? !pipeline_tag_read
                       : (state_q == MISS || state_q == WAIT_FILL || state_q == TAG || state_q == WAIT_BUFFER
                          || state_q == PUSH || state_q == WRITE);
  assign prefetch_read = prefetch_state_q == READ_TAGS && prefetch_slot;

  // Compare both ways, then decide against the fill registers, counting a register that the pipeline allocates now
  logic [5:0] prefetch_set;
  logic       prefetch_held;
  logic       prefetch_allocate;

  assign prefetch_set = prefetch_line_q[5:0];

  always_comb begin
    prefetch_held = miss_allocate && missing_line == prefetch_line_q;
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      if (fill_state_q[i] != FREE && fill_line_q[i] == prefetch_line_q) begin
        prefetch_held = 1'b1;
      end
    end
  end

  assign prefetch_allocate = prefetch_state_q == DECIDE && !install && !entry_left && !prefetch_present_q
                          && !prefetch_held && !miss_allocate && fill_free != '0;

  always_ff @(posedge clk) begin
    if (prefetch_state_q == COMPARE) begin
      prefetch_present_q <= (valid_q[0][prefetch_set] && tag_rdata[0][24:0] == prefetch_line_q[30:6])
                         || (valid_q[1][prefetch_set] && tag_rdata[1][24:0] == prefetch_line_q[30:6]);
    end
  end

  // Step the prefetcher
  if (META_PREFETCH != 0) begin : g_meta_state
    always_ff @(posedge clk) begin
      if (!rst_n || prefetch_restart) begin
        prefetch_state_q <= LOOK;
      end else if (entry_left) begin
        prefetch_state_q <= LOOK;
      end else begin
        case (prefetch_state_q)
          LOOK: begin
            if (look_capture || g_meta_prefetch.capture) begin
              prefetch_state_q <= READ_TAGS;
            end
          end
          READ_TAGS: begin
            if (prefetch_read) begin
              prefetch_state_q <= COMPARE;
            end
          end
          COMPARE: begin
            if (install) begin
              prefetch_state_q <= READ_TAGS;
            end else begin
              prefetch_state_q <= DECIDE;
            end
          end
          DECIDE: begin
            if (install) begin
              prefetch_state_q <= READ_TAGS;
            end else if (prefetch_present_q || prefetch_held || prefetch_allocate) begin
              prefetch_state_q <= LOOK;
            end else if (fill_free == '0) begin
              prefetch_state_q <= WAIT_FREE;
            end
          end
          WAIT_FREE: begin
            if (fill_free != '0 && !miss_allocate) begin
              prefetch_state_q <= READ_TAGS;
            end
          end
          default: begin
            prefetch_state_q <= LOOK;
          end
        endcase
      end
    end
  end else begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n || prefetch_restart) begin
        prefetch_state_q <= LOOK;
      end else if (entry_left) begin
        prefetch_state_q <= LOOK;
      end else begin
        case (prefetch_state_q)
          LOOK: begin
            if (look_capture) begin
              prefetch_state_q <= READ_TAGS;
            end
          end
          READ_TAGS: begin
            if (prefetch_read) begin
              prefetch_state_q <= COMPARE;
            end
          end
          COMPARE: begin
            if (install) begin
              prefetch_state_q <= READ_TAGS;
            end else begin
              prefetch_state_q <= DECIDE;
            end
          end
          DECIDE: begin
            if (install) begin
              prefetch_state_q <= READ_TAGS;
            end else if (prefetch_present_q || prefetch_held || prefetch_allocate) begin
              prefetch_state_q <= LOOK;
            end else if (fill_free == '0) begin
              prefetch_state_q <= WAIT_FREE;
            end
          end
          WAIT_FREE: begin
            if (fill_free != '0 && !miss_allocate) begin
              prefetch_state_q <= READ_TAGS;
            end
          end
          default: begin
            prefetch_state_q <= LOOK;
          end
        endcase
      end
    end
  end

  // Allocate one register per cycle, the pipeline first
  logic        allocate;
  fill_index_t allocate_index;
  logic [30:0] allocate_line;
  logic        cancel_all;

  assign allocate = miss_allocate | prefetch_allocate;
  assign allocate_index = miss_allocate ? miss_index : free_index;
  assign allocate_line = miss_allocate ? missing_line : prefetch_line_q;
  assign cancel_all = halted | drop | flush_req;

  always_comb begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      fill_cancel[i] = cancel_all || (reclaim && miss_index == fill_index_t'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_q <= '0;
    end else if (allocate) begin
      newest_q <= allocate_index;
    end
  end

  // Request reads, the register that the pipeline waits on first, else the lowest one other than the newest
  logic [FILL_REGISTERS-1:0] fill_asking;
  logic [FILL_REGISTERS-1:0] older_asking;
  fill_index_t               fill_pick;
  logic                      fill_take;

  always_comb begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      fill_asking[i] = fill_state_q[i] == WAITING && fill_step_q[i] == 2'd2 && !cancel_all;
      older_asking[i] = fill_asking[i] && newest_q != fill_index_t'(i);
    end
    fill_pick = fill_asking[newest_q] ? newest_q : '0;
    for (int i = FILL_REGISTERS - 1; i >= 0; i--) begin
      if (older_asking[i]) begin
        fill_pick = fill_index_t'(i);
      end
    end
    if (state_q == WAIT_FILL && fill_asking[work_fill_q]) begin
      fill_pick = work_fill_q;
    end
  end

  assign fill_valid = fill_asking != '0;
  assign fill_index = fill_pick;
  assign fill_addr = {fill_address_q[fill_pick], 6'd0};
  assign fill_take = fill_valid & fill_ready;

  // Register each fill beat as it arrives
  // The beat's register is decoded from the write-out's read list, and its data crosses from the AXI pins, so the beat gets a
  // cycle of its own before it fans out to the enables of both buffers.
  logic         beat_valid_q;
  fill_index_t  beat_index_q;
  logic [127:0] beat_data_q;
  logic         beat_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= fill_beat_valid;
    end
  end

  // Gate the beat register
  logic beat_clock;

  pwe_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (fill_beat_valid),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_index_q <= fill_beat_index;
    beat_data_q <= fill_beat_data;
    beat_error_q <= fill_beat_error;
  end

  // Store a fill word under the current key; a word of another key starts again at 0
  logic [63:0] fill_word [2];

  always_comb begin
    fill_word[0] = beat_data_q[63:0];
    fill_word[1] = beat_data_q[127:64];
    for (int w = 0; w < 2; w++) begin
      if (fill_word[w][63:56] != key_id) begin
        fill_word[w] = {key_id, 56'd0};
      end
    end
  end

  // Step each fill register through its states. A register that is cancelled is free at once, because the write-out
  // drops the beats of its read. A failed read never becomes Full, and the halt that follows it cancels the register.
  logic [FILL_REGISTERS-1:0] fill_beat;
  logic [FILL_REGISTERS-1:0] fill_last;

  always_comb begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      fill_beat[i] = beat_valid_q && beat_index_q == fill_index_t'(i) && fill_state_q[i] == READING;
      fill_last[i] = fill_beat[i] && fill_count_q[i] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      if (!rst_n) begin
        fill_state_q[i] <= FREE;
      end else if (allocate && allocate_index == fill_index_t'(i)) begin
        fill_state_q[i] <= WAITING;
      end else if (fill_cancel[i]) begin
        fill_state_q[i] <= FREE;
      end else begin
        case (fill_state_q[i])
          WAITING: begin
            if (fill_take && fill_pick == fill_index_t'(i)) begin
              fill_state_q[i] <= READING;
            end
          end
          READING: begin
            if (fill_last[i] && !fill_failed_q[i] && !beat_error_q) begin
              fill_state_q[i] <= FULL;
            end
          end
          FULL: begin
            if (install && work_fill_q == fill_index_t'(i)) begin
              fill_state_q[i] <= INSTALLED;
            end
          end
          INSTALLED: begin
            if (fill_older_q[i] == 2'd0) begin
              fill_state_q[i] <= FREE;
            end
          end
          default: begin
            fill_state_q[i] <= FREE;
          end
        endcase
      end
    end
  end

  // Keep an Installed register matching while a request that read the tags before the install is still in stage 2 or 3
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      if (install && work_fill_q == fill_index_t'(i)) begin
        fill_older_q[i] <= {s3_valid_q | s2_valid_q, s2_valid_q};
      end else begin
        fill_older_q[i] <= {fill_older_q[i][0], 1'b0};
      end
    end
  end

  // Form each register's read address in the cycle of its allocation and the one after
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      if (!rst_n) begin
        fill_step_q[i] <= 2'd2;
      end else if (allocate && allocate_index == fill_index_t'(i)) begin
        fill_step_q[i] <= 2'd1;
      end else if (fill_step_q[i] != 2'd2) begin
        fill_step_q[i] <= fill_step_q[i] + 2'd1;
      end
    end
  end

  // Gate each register's line and address
  // The allocation loads the line, the carries and the low 32 address bits, and the next cycle loads the 34 address
  // bits, so address bits 33:32 keep a hold select in the allocation cycle.
  logic [35:0] allocate_sums;

  assign allocate_sums = add_groups(counter_base[37:6], allocate_line);

  for (genvar i = 0; i < FILL_REGISTERS; i++) begin : g_fill_address
    logic allocated;
    logic line_clock;
    logic address_clock;

    assign allocated = allocate && allocate_index == fill_index_t'(i);

    pwe_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (allocated),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    pwe_clock_gate u_address_gate (
      .clk     (clk),
      .enable  (allocated || fill_step_q[i] == 2'd1),
      .scan_en (scan_en),
      .gclk    (address_clock)
    );

    always_ff @(posedge line_clock) begin
      fill_line_q[i] <= allocate_line;
      fill_carry_q[i] <= allocate_sums[35:32];
    end

    always_ff @(posedge address_clock) begin
      if (allocated) begin
        fill_address_q[i][31:0] <= allocate_sums[31:0];
      end else begin
        fill_address_q[i] <= add_carries(fill_address_q[i][31:0], fill_carry_q[i], counter_base[39:38]);
      end
    end
  end

  // Land the beats in the register's own buffer
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_REGISTERS; i++) begin
      if (allocate && allocate_index == fill_index_t'(i)) begin
        fill_count_q[i] <= 2'd0;
        fill_failed_q[i] <= 1'b0;
      end else if (fill_beat[i]) begin
        fill_count_q[i] <= fill_count_q[i] + 2'd1;
        fill_failed_q[i] <= fill_failed_q[i] | beat_error_q;
      end
    end
  end

  // Gate each beat row of the fill buffers
  for (genvar i = 0; i < FILL_REGISTERS; i++) begin : g_fill_buffer
    for (genvar j = 0; j < 4; j++) begin : g_row
      logic row_clock;

      pwe_clock_gate u_gate (
        .clk     (clk),
        .enable  (fill_beat[i] && fill_count_q[i] == 2'(j)),
        .scan_en (scan_en),
        .gclk    (row_clock)
      );

      always_ff @(posedge row_clock) begin
        fill_data_q[i][j] <= {fill_word[1], fill_word[0]};
      end
    end
  end

  // Update valid, dirty and LRU. The victim is invalidated at the install's first row, so a halted install leaves the
  // way empty. The tag and valid bit follow the last row, at the edge where it lands. Each bit loads under its own set
  // and way decode, so these flags keep their hold selects rather than clock gates.
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      valid_q[0] <= '0;
      valid_q[1] <= '0;
      dirty_q[0] <= '0;
      dirty_q[1] <= '0;
    end else if (state_q == SCAN && flush_req && scan_end_q && flush_invalidate) begin
      valid_q[0] <= '0;
      valid_q[1] <= '0;
      dirty_q[0] <= '0;
      dirty_q[1] <= '0;
    end else begin
      if (s3_write) begin
        dirty_q[s3_way_q][s3_set] <= 1'b1;
      end
      if (write_go && write_row_q == 2'd0) begin
        valid_q[work_way_q][work_set_q] <= 1'b0;
        dirty_q[work_way_q][work_set_q] <= 1'b0;
      end
      if (install) begin
        valid_q[work_way_q][work_set_q] <= 1'b1;
      end
      if (state_q == PUSH && push_last && flushing_q) begin
        dirty_q[work_way_q][work_set_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_q <= '0;
    end else if (install) begin
      lru_q[work_set_q] <= ~work_way_q;
    end else if (s3_valid_q && s3_hit_q) begin
      lru_q[s3_set] <= ~s3_way_q;
    end
  end

  // Drive the tag macros. An idle sequencer leaves them to the pipeline, which reads the candidate's set whenever it
  // could take it, taken or not, so the enable need not wait for the take. Otherwise both ways read the sequencer's
  // set, the install writes the tag last, and the prefetcher reads in any cycle left over.
  logic idle;

  assign idle = state_q == IDLE;
  assign tag_wdata = {3'd0, missing_tag};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_we[w] = install && work_way_q == w[0];
      if (idle) begin
        tag_ce[w] = pipeline_tag_read || prefetch_read;
        tag_addr[w] = pipeline_tag_read ? candidate_set : prefetch_set;
      end else begin
        tag_ce[w] = state_q == VICTIM || state_q == SCAN || tag_we[w] || prefetch_read;
        tag_addr[w] = prefetch_read ? prefetch_set : work_set_q;
      end
    end
  end

  // Load the bank write registers from stage 3 and from installs. Every bank write goes through them, so the long wire
  // from the increment into the bank column has a cycle of its own and each write-data pin is driven from a flop.
  logic [3:0]   bank_load;
  logic [127:0] install_beat;

  // Read the install's next row a cycle ahead
  // The fill buffers stand outside the bank channel, so a row crosses to the write registers through a register of its own.
  // It holds the row that the next write takes: row 0 before the install starts, then the one after each row written.
  always_ff @(posedge clk) begin
    install_beat <= fill_data_q[work_fill_q][write_go ? write_row_q + 2'd1 : write_row_q];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_load[b] = (s3_write && {s3_way_q, s3_request_q.block[0]} == b[1:0])
                  || (write_go && work_way_q == b[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_q <= 4'd0;
    end else begin
      bank_write_q <= bank_load;
    end
  end

  // Gate each bank write register
  for (genvar b = 0; b < 4; b++) begin : g_bank_write
    logic write_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_load[b]),
      .scan_en (scan_en),
      .gclk    (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (state_q == WRITE) begin
        bank_write_row_q[b] <= {work_set_q, write_row_q};
        bank_write_data_q[b] <= install_beat[64 * (b % 2) +: 64];
      end else begin
        bank_write_row_q[b] <= s3_request_q.block[8:1];
        bank_write_data_q[b] <= {key_id, new_counter};
      end
    end
  end

  // Drive the counter banks: bank {way, c[0]} holds row {set, c[2:1]}. A write takes the bank from a read, which the
  // bank wait has then held back. A line being pushed is read a row ahead whether or not the buffer is free.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = bank_write_q[b];
      bank_wdata[b] = bank_write_data_q[b];
      if (bank_write_q[b]) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = bank_write_row_q[b];
      end else if (idle) begin
        bank_ce[b] = candidate_valid && candidate.block[0] == b[0];
        bank_addr[b] = candidate.block[8:1];
      end else begin
        bank_ce[b] = (state_q == WAIT_BUFFER || state_q == PUSH) && work_way_q == b[1];
        bank_addr[b] = {work_set_q, read_row_q[1:0]};
      end
    end
  end

  // Tag macros, one per way
  pwe_sram_64x28 u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  pwe_sram_64x28 u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  // Counter banks
  pwe_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  pwe_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  pwe_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  pwe_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Report idle once nothing is in flight
  assign cc_idle = ~s2_valid_q & ~s3_valid_q & ~res_valid & ~cwb_beat_valid & ~held_valid_q
                 & (state_q == IDLE || state_q == DONE) & (replay_count_q == 2'd0);

  // Take the counter line of each new metadata line ahead of the queue
  // The metadata assembly sends the line's block on the idle request lines, with meta_merge as its strobe. The line has
  // no queue entry, so the prefetcher keeps its distance while it works on it and no entry can leave. A hint that
  // repeats the last one is dropped, and a pending one survives a reclaim, which restarts only the walk.
  if (META_PREFETCH != 0) begin : g_meta_prefetch
    logic        pending_q;
    logic        hinted_q;
    logic [30:0] line_q;
    logic        meta_q;
    logic        hint;
    logic        capture;
    logic        hint_clock;

    assign hint = !meta_valid && meta_merge && !(hinted_q && meta_block[33:3] == line_q);
    assign capture = prefetch_state_q == LOOK && pending_q && !prefetch_restart;

    always_ff @(posedge clk) begin
      if (!rst_n || halted || hold_streams || drop || flush_req) begin
        pending_q <= 1'b0;
      end else if (hint) begin
        pending_q <= 1'b1;
      end else if (capture) begin
        pending_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || prefetch_restart) begin
        hinted_q <= 1'b0;
      end else if (hint) begin
        hinted_q <= 1'b1;
      end
    end

    // Gate the hinted line
    pwe_clock_gate u_hint_gate (
      .clk     (clk),
      .enable  (hint),
      .scan_en (scan_en),
      .gclk    (hint_clock)
    );

    always_ff @(posedge hint_clock) begin
      line_q <= meta_block[33:3];
    end

    // Mark a metadata line in the prefetcher
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta_q <= 1'b0;
      end else if (capture) begin
        meta_q <= 1'b1;
      end else if (look_capture) begin
        meta_q <= 1'b0;
      end
    end
  end

endmodule
