// Counter cache

module pwe_counter_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   key_id,
  input  logic [39:0]  counter_base,
  input  logic         halted,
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
  input  logic         fill_beat_valid,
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
    VICTIM,
    TAG,
    WAIT_BUFFER,
    PUSH,
    FILL,
    BEAT,
    SCAN,
    DONE
  } state_t;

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

  // Open writeback
  logic        open_valid_q;
  logic [33:0] open_block_q;
  logic [2:0]  open_next_q;
  logic [55:0] open_counter_q;

  // Replay buffer, oldest first
  request_t    replay_q [2];
  logic [1:0]  replay_count_q;

  // Miss and flush sequencer
  state_t      state_q;
  logic        flushing_q;
  logic        scan_end_q;
  logic [5:0]  work_set_q;
  logic        work_way_q;
  logic [2:0]  read_row_q;
  logic [1:0]  fill_beat_q;
  logic        fill_error_q;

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

  // Pick the next request: replay first, then metadata, then data
  logic     replay_pick;
  logic     candidate_valid;
  request_t candidate;

  assign replay_pick = replay_count_q != 2'd0;
  assign candidate_valid = replay_pick | meta_valid | wbq_valid;

  always_comb begin
    if (replay_pick) begin
      candidate = replay_q[0];
    end else if (meta_valid) begin
      candidate = meta_request;
    end else begin
      candidate = wbq_request;
    end
  end

  // Hold a read while its block is in stage 2 or 3, or while stage 3 writes the bank it needs
  logic same_block;
  logic bank_busy;

  assign same_block = (s2_valid_q && s2_request_q.block == candidate.block)
                    || (s3_valid_q && s3_request_q.block == candidate.block);
  assign bank_busy = s3_write && s3_request_q.block[0] == candidate.block[0];

  // Count every request that will still need a resolved-queue entry
  logic [2:0] pending;
  logic       credit;

  assign pending = {2'd0, s2_valid_q} + {2'd0, s3_valid_q} + {1'b0, replay_count_q} + {2'd0, res_valid};
  assign credit = {1'b0, pending} < rq_free;

  // Take a request at this edge, and none while in reset
  logic running;
  logic take;

  assign running = rst_n & ~halted & (state_q == IDLE) & ~s3_miss;
  assign take = running & candidate_valid & ~same_block & ~bank_busy & (replay_pick | (~flush_req & credit));
  assign meta_ready = take & ~replay_pick & meta_valid;
  assign wbq_ready = take & ~replay_pick & ~meta_valid;

  // Stage 1 register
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
    if (take) begin
      s2_request_q <= candidate;
      s2_way_valid_q <= {valid_q[1][candidate_set], valid_q[0][candidate_set]};
    end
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

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q & ~s3_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_request_q <= s2_request_q;
      s3_hit_q <= |tag_hit;
      s3_way_q <= tag_hit[1];
      s3_continue_q <= continues;
      s3_counter_q <= tag_hit[1] ? way1_counter : way0_counter;
    end
  end

  // Increment with a parallel-prefix carry. The sum goes straight into the bank's write data at edge 3, so a ripple
  // carry would not fit the cycle.
  logic [55:0] ones [7];
  logic [55:0] carry;
  logic [55:0] new_counter;
  logic [5:0]  s3_set;

  always_comb begin
    ones[0] = s3_counter_q;
    for (int k = 1; k < 7; k++) begin
      for (int i = 0; i < 56; i++) begin
        if (i >= (1 << (k - 1))) begin
          ones[k][i] = ones[k - 1][i] & ones[k - 1][i - (1 << (k - 1))];
        end else begin
          ones[k][i] = ones[k - 1][i];
        end
      end
    end
    carry = {ones[6][54:0], 1'b1};
  end

  assign new_counter = s3_counter_q ^ carry;
  assign s3_set = s3_request_q.block[8:3];

  // Pass replayed requests on without a counter once halted. They land in the resolved queue, which the drop counts, and
  // the halted dispatcher never uses them.
  logic replay_drain;

  assign replay_drain = halted && replay_pick && !s2_valid_q && !s3_valid_q && state_q == IDLE;

  // Stage 3 register, the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (s3_valid_q & s3_hit_q) | replay_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_drain) begin
      res_block <= replay_q[0].block;
      res_first <= replay_q[0].first;
      res_count <= replay_q[0].count;
      res_source <= replay_q[0].source;
      res_merge <= 1'b0;
      res_counter <= 56'd0;
    end else if (s3_valid_q && s3_hit_q) begin
      res_block <= s3_request_q.block;
      res_first <= s3_request_q.first;
      res_count <= s3_request_q.count;
      res_source <= s3_request_q.source;
      res_merge <= s3_request_q.merge & (s3_counter_q != 56'd0);
      res_counter <= s3_continue_q ? open_counter_q : new_counter;
    end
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
        open_block_q <= s3_request_q.block;
        open_next_q <= {1'b0, s3_request_q.first} + s3_request_q.count;
        open_counter_q <= new_counter;
      end
    end
  end

  // Replay buffer: a miss puts the missing request and the one behind it ahead of what is left
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      replay_count_q <= 2'd0;
    end else if (s3_miss) begin
      replay_count_q <= (s2_valid_q || replay_count_q != 2'd0) ? 2'd2 : 2'd1;
    end else if ((take && replay_pick) || replay_drain) begin
      replay_count_q <= replay_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_miss) begin
      replay_q[0] <= s3_request_q;
      replay_q[1] <= s2_valid_q ? s2_request_q : replay_q[0];
    end else if ((take && replay_pick) || replay_drain) begin
      replay_q[0] <= replay_q[1];
    end
  end

  // Sequencer view of the line it works on
  logic [30:0] missing_line;
  logic        victim_way;
  logic        chosen_way;
  logic        chosen_dirty;
  logic        push_last;
  logic        fill_last;
  logic        fill_failed;

  assign missing_line = replay_q[0].block[33:3];
  assign victim_way = (valid_q[0][work_set_q] && valid_q[1][work_set_q]) ? lru_q[work_set_q] : valid_q[0][work_set_q];
  assign chosen_way = (state_q == VICTIM) ? victim_way : work_way_q;
  assign chosen_dirty = valid_q[chosen_way][work_set_q] && dirty_q[chosen_way][work_set_q];
  assign push_last = read_row_q == 3'd4;
  assign fill_last = fill_beat_valid && fill_beat_q == 2'd3;
  assign fill_failed = fill_error_q | fill_beat_error;

  // Sequence misses and flushes
  logic flush_start;
  logic scan_write;
  logic scan_skip;

  assign flush_start = state_q == IDLE && !s3_miss && flush_req && !s2_valid_q && !s3_valid_q
                    && (replay_count_q == 2'd0 || halted);
  assign scan_write = state_q == SCAN && flush_req && !scan_end_q && chosen_dirty && !halted;
  assign scan_skip = state_q == SCAN && flush_req && !scan_end_q && !(chosen_dirty && !halted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (s3_miss) begin
            state_q <= VICTIM;
          end else if (flush_start) begin
            state_q <= SCAN;
          end
        end
        VICTIM: begin
          if (halted) begin
            state_q <= IDLE;
          end else if (chosen_dirty) begin
            state_q <= TAG;
          end else begin
            state_q <= FILL;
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
          end else if (cwb_free) begin
            state_q <= PUSH;
          end
        end
        PUSH: begin
          if (push_last && flushing_q) begin
            state_q <= SCAN;
          end else if (push_last) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (fill_ready) begin
            state_q <= BEAT;
          end else if (halted) begin
            state_q <= IDLE;
          end
        end
        BEAT: begin
          if (fill_last) begin
            state_q <= IDLE;
          end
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

  assign push_read = (state_q == WAIT_BUFFER && cwb_free && !halted && !(flushing_q && !flush_req))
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

  always_ff @(posedge clk) begin
    if (state_q == PUSH) begin
      cwb_beat_data <= work_way_q ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};
    end
  end

  // Form line addresses: the victim's from its registered tag, then the missing line's
  logic        fill_start;
  logic [30:0] victim_line_q;
  logic [30:0] line;
  logic [33:0] line_address;

  assign fill_start = (state_q == VICTIM && !halted && !chosen_dirty) || (state_q == PUSH && push_last && !flushing_q);
  assign line = (state_q == WAIT_BUFFER) ? victim_line_q : missing_line;
  assign line_address = counter_base[39:6] + {3'd0, line};

  always_ff @(posedge clk) begin
    if (state_q == TAG) begin
      victim_line_q <= {tag_rdata[work_way_q][24:0], work_set_q};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == WAIT_BUFFER) begin
      cwb_addr <= {line_address, 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_addr <= {line_address, 6'd0};
    end
  end

  // Request the fill; a halt withdraws a request not yet taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (fill_start) begin
      fill_valid <= 1'b1;
    end else if (fill_ready || halted) begin
      fill_valid <= 1'b0;
    end
  end

  // Count fill beats and remember an error among them
  always_ff @(posedge clk) begin
    if (state_q == FILL) begin
      fill_beat_q <= 2'd0;
      fill_error_q <= 1'b0;
    end else if (state_q == BEAT && fill_beat_valid) begin
      fill_beat_q <= fill_beat_q + 2'd1;
      fill_error_q <= fill_failed;
    end
  end

  // Store a fill word under the current key; a word of another key starts again at 0
  logic [63:0] fill_word [2];

  always_comb begin
    fill_word[0] = fill_beat_data[63:0];
    fill_word[1] = fill_beat_data[127:64];
    for (int i = 0; i < 2; i++) begin
      if (fill_word[i][63:56] != key_id) begin
        fill_word[i] = {key_id, 56'd0};
      end
    end
  end

  // Update valid, dirty and LRU. The victim is invalidated before the fill overwrites its banks, so a failed
  // fill leaves the way empty.
  logic install;

  assign install = state_q == BEAT && fill_last && !fill_failed;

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
      if (fill_start) begin
        valid_q[chosen_way][work_set_q] <= 1'b0;
        dirty_q[chosen_way][work_set_q] <= 1'b0;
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

  // Drive the tag macros
  logic tag_read;

  assign tag_read = (state_q == VICTIM && !halted && chosen_dirty) || scan_write;
  assign tag_wdata = {3'd0, missing_line[30:6]};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_ce[w] = take;
      tag_we[w] = 1'b0;
      tag_addr[w] = candidate_set;
      if (tag_read) begin
        tag_ce[w] = chosen_way == w[0];
        tag_addr[w] = work_set_q;
      end
      if (state_q == BEAT && fill_last && work_way_q == w[0]) begin
        tag_ce[w] = 1'b1;
        tag_we[w] = 1'b1;
        tag_addr[w] = work_set_q;
      end
    end
  end

  // Drive the counter banks: bank {way, c[0]} holds row {set, c[2:1]}
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = take && candidate.block[0] == b[0];
      bank_we[b] = 1'b0;
      bank_addr[b] = candidate.block[8:1];
      bank_wdata[b] = {key_id, new_counter};
      if (s3_write && {s3_way_q, s3_request_q.block[0]} == b[1:0]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = s3_request_q.block[8:1];
      end
      if (push_read && work_way_q == b[1]) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = {work_set_q, read_row_q[1:0]};
      end
      if (state_q == BEAT && fill_beat_valid && work_way_q == b[1]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = {work_set_q, fill_beat_q};
        bank_wdata[b] = fill_word[b[0]];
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
  assign cc_idle = ~s2_valid_q & ~s3_valid_q & ~res_valid & ~cwb_beat_valid
                 & (state_q == IDLE || state_q == DONE) & (replay_count_q == 2'd0);

endmodule
