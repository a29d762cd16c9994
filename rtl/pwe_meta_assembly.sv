// Metadata assembly

module pwe_meta_assembly
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [39:0]  meta_base,

  // Control
  input  logic         halted,
  input  logic         drop,
  input  logic         meta_flush_req,
  output logic         meta_flush_done,
  output logic         meta_idle,
  output logic [5:0]   meta_dropped,

  // Entries from the ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_data,

  // Line request to the counter cache
  output logic         req_valid,
  input  logic         req_ready,
  output logic [33:0]  req_block,
  output logic         req_merge,

  // Staging register in the write-out
  output logic         stage_write,
  output logic [2:0]   stage_index,
  output logic [63:0]  stage_word,
  output logic [15:0]  stage_mask,
  input  logic         stage_free
);

  localparam int SLOTS = META_LINES;

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_WAIT,
    CLOSE_COPY,
    CLOSE_FINISH,
    CLOSE_REQUEST
  } close_state_t;

  // Line table
  logic [SLOTS-1:0] line_valid_q;
  logic [SLOTS-1:0] line_closing_q;
  /* verilator lint_off MULTIDRIVEN */
  // Rows that run on clock gates of their own are packed arrays, so that a reader which infers memories from
  // unpacked ones finds none with write ports on different clocks. Row r holds bits r * W to r * W + W - 1 of the
  // flattened vector, so a register's flat name in the netlist gives its row and bit as the RTL numbers them.
  logic [SLOTS-1:0][19:0] line_tag_q;
  logic [SLOTS-1:0][15:0] line_mask_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [30:0]      lru_q;
  logic [5:0]       open_count_q;
  logic             closing_any;

  assign closing_any = |line_closing_q;
  assign meta_dropped = open_count_q;

  // Macro users, declared ahead of the entry pipeline that arbitrates for the macro
  logic             merge_valid_q;
  close_state_t     close_state_q;
  logic [4:0]       close_slot_q;
  logic [2:0]       close_row_q;
  logic             copy_claim;
  logic             line_free;

  // Input register
  logic             input_valid_q;
  logic [31:0]      input_word_q;
  logic             flush_done_q;
  logic             input_accept;
  logic             entry_load;
  logic             entry_proceed;

  assign in_ready = ~input_valid_q & ~halted & ~flush_done_q;
  assign input_accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= (input_valid_q & ~entry_load) | input_accept;
    end
  end

  logic             input_word_clock;

  pwe_clock_gate u_input_word_gate (
    .clk     (clk),
    .enable  (input_accept),
    .scan_en (scan_en),
    .gclk    (input_word_clock)
  );

  always_ff @(posedge input_word_clock) begin
    input_word_q <= in_data;
  end

  // Entry stage, alternating between match and allocate until it issues its read
  logic             entry_valid_q;
  logic             entry_allocating_q;
  logic [31:0]      entry_word_q;
  logic [19:0]      entry_line;
  logic [3:0]       entry_index;

  assign entry_line = entry_word_q[31:12];
  assign entry_index = entry_word_q[11:8];
  assign entry_load = input_valid_q & (~entry_valid_q | entry_proceed);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      entry_valid_q <= 1'b0;
      entry_allocating_q <= 1'b0;
    end else if (entry_load) begin
      entry_valid_q <= 1'b1;
      entry_allocating_q <= 1'b0;
    end else if (entry_proceed) begin
      entry_valid_q <= 1'b0;
    end else if (entry_valid_q) begin
      entry_allocating_q <= ~entry_allocating_q;
    end
  end

  logic             entry_word_clock;

  pwe_clock_gate u_entry_word_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (entry_word_clock)
  );

  always_ff @(posedge entry_word_clock) begin
    entry_word_q <= input_word_q;
  end

  // Find the lowest set bit as one bit per slot and as a slot number
  // The bits below a slot are ORed within its group of eight, and the groups below it through a kept net per group,
  // since synthesis otherwise shares the whole prefix into one chain of 32 gates.
  function automatic logic [3:0] line_groups(input logic [SLOTS-1:0] lines);
    for (int g = 0; g < 4; g++) begin
      line_groups[g] = |lines[8 * g +: 8];
    end
  endfunction

  function automatic logic [SLOTS-1:0] lowest_line(input logic [SLOTS-1:0] lines, input logic [3:0] group_any);
    for (int s = 0; s < SLOTS; s++) begin
      logic below;
      below = 1'b0;
      for (int g = 0; g < s / 8; g++) begin
        below = below | group_any[g];
      end
      for (int t = 8 * (s / 8); t < s; t++) begin
        below = below | lines[t];
      end
      lowest_line[s] = lines[s] & ~below;
    end
  endfunction

  function automatic logic [4:0] line_number(input logic [SLOTS-1:0] lines);
    line_number = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (lines[s]) begin
        line_number = line_number | 5'(s);
      end
    end
  endfunction

  // Match the line tag and find a free slot
  logic [SLOTS-1:0] tag_hit;
  logic [4:0]       hit_slot;
  (* keep *) logic [3:0] free_groups;
  logic [SLOTS-1:0] free_lines;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_hit[s] = line_valid_q[s] && (line_tag_q[s] == entry_line);
    end
  end

  assign hit_slot = line_number(tag_hit);
  assign free_groups = line_groups(~line_valid_q);
  assign free_lines = lowest_line(~line_valid_q, free_groups);

  // Pick the least recently used slot from the tree, one term of five tree bits per slot
  logic [SLOTS-1:0] victim_lines;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      victim_lines[s] = (lru_q[0] == s[4]) && (lru_q[1 + s / 16] == s[3]) && (lru_q[3 + s / 8] == s[2])
                     && (lru_q[7 + s / 4] == s[1]) && (lru_q[15 + s / 2] == s[0]);
    end
  end

  // Register the match, the free slot and the victim, each also as one bit per slot
  // A slot can only lose its line while it is closing, which the allocate step checks, so the registered match stays
  // usable. The tree only turns when an entry issues its read, so the victim found here is still the victim.
  logic             match_hit_q;
  logic [4:0]       match_slot_q;
  logic [SLOTS-1:0] match_lines_q;
  logic             free_any_q;
  logic             lines_full_q;
  logic [SLOTS-1:0] free_lines_q;
  logic [SLOTS-1:0] victim_lines_q;

  logic             match_clock;

  pwe_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (entry_valid_q & ~entry_allocating_q),
    .scan_en (scan_en),
    .gclk    (match_clock)
  );

  always_ff @(posedge match_clock) begin
    match_hit_q <= |tag_hit;
    match_slot_q <= hit_slot;
    match_lines_q <= tag_hit;
    free_any_q <= ~&line_valid_q;
    lines_full_q <= &line_valid_q & ~line_free;
    free_lines_q <= free_lines;
    victim_lines_q <= victim_lines;
  end

  // Issue the read, allocate a slot, or ask for an eviction
  // Eviction needs every slot valid now, because a slot freed since the match would otherwise be closed a second time.
  // Only line_free clears a slot between the match and this step, so the full flag registered with the match leaves
  // that slot out and matches the live valid bits.
  logic             slot_open;
  logic             port_free;
  logic [4:0]       target_slot;
  logic [SLOTS-1:0] target_lines;
  logic             allocate;
  logic             evict;

  assign slot_open = match_hit_q ? |(match_lines_q & line_valid_q & ~line_closing_q) : free_any_q;
  assign port_free = ~merge_valid_q & (close_state_q != CLOSE_COPY) & ~copy_claim;
  assign entry_proceed = entry_valid_q & entry_allocating_q & slot_open & port_free & ~halted;
  assign target_slot = match_hit_q ? match_slot_q : line_number(free_lines_q);
  assign target_lines = match_hit_q ? match_lines_q : free_lines_q;
  assign allocate = entry_proceed & ~match_hit_q;
  assign evict = entry_valid_q & entry_allocating_q & ~match_hit_q & lines_full_q & ~closing_any & ~halted;

  // Touch the slot in the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_q <= 31'd0;
    end else if (entry_proceed) begin
      lru_q[0] <= ~target_slot[4];
      lru_q[5'd1 + {4'd0, target_slot[4]}] <= ~target_slot[3];
      lru_q[5'd3 + {3'd0, target_slot[4:3]}] <= ~target_slot[2];
      lru_q[5'd7 + {2'd0, target_slot[4:2]}] <= ~target_slot[1];
      lru_q[5'd15 + {1'b0, target_slot[4:1]}] <= ~target_slot[0];
    end
  end

  // Merge stage, one cycle after the read
  // The mask is merged while the read is issued. No merge writes a mask at that edge, as the read waits for a free
  // port, so the registered mask matches the line.
  logic [4:0]       merge_slot_q;
  logic [SLOTS-1:0] merge_lines_q;
  logic [3:0]       merge_index_q;
  logic [31:0]      merge_word_q;
  logic [15:0]      merge_mask_q;
  logic [15:0]      target_mask;
  logic [63:0]      sram_rdata;
  logic [63:0]      merged_row;
  logic             line_full;

  always_comb begin
    target_mask = 16'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (match_lines_q[s]) begin
        target_mask = target_mask | line_mask_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= entry_proceed;
    end
  end

  logic             merge_clock;

  pwe_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (entry_proceed),
    .scan_en (scan_en),
    .gclk    (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_slot_q <= target_slot;
    merge_lines_q <= target_lines;
    merge_index_q <= entry_index;
    merge_word_q <= entry_word_q;
    merge_mask_q <= (match_hit_q ? target_mask : 16'd0) | (16'd1 << entry_index);
  end

  assign merged_row = merge_index_q[0] ? {merge_word_q, sram_rdata[31:0]} : {sram_rdata[63:32], merge_word_q};
  assign line_full = &merge_mask_q;

  // Update valid and closing flags
  logic [SLOTS-1:0] close_lines_q;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      line_valid_q <= '0;
      line_closing_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (line_free && close_lines_q[s]) begin
          line_valid_q[s] <= 1'b0;
          line_closing_q[s] <= 1'b0;
        end else begin
          if (allocate && target_lines[s]) begin
            line_valid_q[s] <= 1'b1;
          end
          if ((merge_valid_q && line_full && merge_lines_q[s]) || (evict && victim_lines_q[s])
              || (meta_flush_req && line_valid_q[s])) begin
            line_closing_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Count open lines
  // Each step is spelled out, since synthesis would share one adder between them and put line_free, which arrives late
  // from the counter cache, in front of its carry chain.
  logic [5:0]       open_count_up;
  logic [5:0]       open_count_down;

  always_comb begin
    logic carry;
    logic borrow;
    carry = 1'b1;
    borrow = 1'b1;
    for (int i = 0; i < 6; i++) begin
      open_count_up[i] = open_count_q[i] ^ carry;
      open_count_down[i] = open_count_q[i] ^ borrow;
      carry = carry & open_count_q[i];
      borrow = borrow & ~open_count_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      open_count_q <= 6'd0;
    end else begin
      case ({allocate, line_free})
        2'b10: open_count_q <= open_count_up;
        2'b01: open_count_q <= open_count_down;
        default: begin
        end
      endcase
    end
  end

  // Update tags and entry masks
  // A merge writes only the mask, so each row has one gate for its tag and one for its mask.
  for (genvar s = 0; s < SLOTS; s++) begin : g_line_row
    logic allocate_row;
    logic merge_row;
    logic tag_clock;
    logic mask_clock;

    assign allocate_row = allocate & target_lines[s];
    assign merge_row = merge_valid_q & merge_lines_q[s];

    pwe_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (allocate_row),
      .scan_en (scan_en),
      .gclk    (tag_clock)
    );

    pwe_clock_gate u_mask_gate (
      .clk     (clk),
      .enable  (allocate_row | merge_row),
      .scan_en (scan_en),
      .gclk    (mask_clock)
    );

    always_ff @(posedge tag_clock) begin
      line_tag_q[s] <= entry_line;
    end

    always_ff @(posedge mask_clock) begin
      line_mask_q[s] <= allocate_row ? 16'd0 : merge_mask_q;
    end
  end

  // Choose the next line to close
  (* keep *) logic [3:0] closing_groups;
  logic [SLOTS-1:0] closing_lines;

  assign closing_groups = line_groups(line_closing_q);
  assign closing_lines = lowest_line(line_closing_q, closing_groups);

  // Copy the closing line into the staging register, then request its writeback
  // The claim cycle blocks entry reads, so the first copy read never meets a merge write.
  logic             copy_read_q;
  logic [2:0]       copy_row_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [33:0]      req_block_q;
  /* verilator lint_on MULTIDRIVEN */
  logic             req_merge_q;
  logic [15:0]      stage_mask_q;

  assign copy_claim = (close_state_q == CLOSE_WAIT) & stage_free & ~halted;
  assign line_free = (close_state_q == CLOSE_REQUEST) & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      close_state_q <= CLOSE_IDLE;
      copy_read_q <= 1'b0;
    end else begin
      copy_read_q <= close_state_q == CLOSE_COPY;
      case (close_state_q)
        CLOSE_IDLE: begin
          if (closing_any && !halted) begin
            close_state_q <= CLOSE_WAIT;
          end
        end
        CLOSE_WAIT: begin
          if (copy_claim) begin
            close_state_q <= CLOSE_COPY;
          end
        end
        CLOSE_COPY: begin
          if (close_row_q == 3'd7) begin
            close_state_q <= CLOSE_FINISH;
          end
        end
        CLOSE_FINISH: begin
          close_state_q <= CLOSE_REQUEST;
        end
        CLOSE_REQUEST: begin
          if (req_ready) begin
            close_state_q <= CLOSE_IDLE;
          end
        end
        default: begin
          close_state_q <= CLOSE_IDLE;
        end
      endcase
    end
  end

  // Register the tag while waiting, so the block address adder starts from a flop during the copy
  // The adder takes one slice of nine bits in each of the first four copy cycles, with the carry held between them,
  // since synthesis maps it to a ripple carry that would not fit one cycle. meta_base holds still during a copy,
  // because a commit applies only after the flush or the drop has closed every line.
  logic [19:0]      close_tag_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0]       block_carry_q;
  /* verilator lint_on MULTIDRIVEN */

  // Read the closing line's tag and mask through its slot bit, and number the slot while waiting
  logic [19:0]      close_tag;
  logic [15:0]      close_mask;

  always_comb begin
    close_tag = 20'd0;
    close_mask = 16'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (close_lines_q[s]) begin
        close_tag = close_tag | line_tag_q[s];
        close_mask = close_mask | line_mask_q[s];
      end
    end
  end

  // Gate the close registers by step
  logic             idle_clock;
  logic             wait_clock;
  logic             claim_clock;

  pwe_clock_gate u_idle_gate (
    .clk     (clk),
    .enable  (close_state_q == CLOSE_IDLE),
    .scan_en (scan_en),
    .gclk    (idle_clock)
  );

  pwe_clock_gate u_wait_gate (
    .clk     (clk),
    .enable  (close_state_q == CLOSE_WAIT),
    .scan_en (scan_en),
    .gclk    (wait_clock)
  );

  pwe_clock_gate u_claim_gate (
    .clk     (clk),
    .enable  (copy_claim),
    .scan_en (scan_en),
    .gclk    (claim_clock)
  );

  always_ff @(posedge idle_clock) begin
    close_lines_q <= closing_lines;
  end

  always_ff @(posedge wait_clock) begin
    close_slot_q <= line_number(close_lines_q);
    close_tag_q <= close_tag;
  end

  always_ff @(posedge claim_clock) begin
    req_merge_q <= ~&close_mask;
    stage_mask_q <= close_mask;
  end

  always_ff @(posedge clk) begin
    if (copy_claim) begin
      close_row_q <= 3'd0;
    end else if (close_state_q == CLOSE_COPY) begin
      close_row_q <= close_row_q + 3'd1;
    end
    copy_row_q <= close_row_q;
  end

  // Gate each adder slice on its copy cycle
  // The top slice has only seven bits and keeps its hold select.
  logic [2:0]       slice_clock;

  for (genvar slice = 0; slice < 3; slice++) begin : g_block_slice
    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (close_state_q == CLOSE_COPY && close_row_q == 3'(slice)),
      .scan_en (scan_en),
      .gclk    (slice_clock[slice])
    );
  end

  always_ff @(posedge slice_clock[0]) begin
    {block_carry_q[0], req_block_q[8:0]} <= {1'b0, meta_base[14:6]} + {1'b0, close_tag_q[8:0]};
  end

  always_ff @(posedge slice_clock[1]) begin
    {block_carry_q[1], req_block_q[17:9]} <= {1'b0, meta_base[23:15]} + {1'b0, close_tag_q[17:9]}
                                             + {9'd0, block_carry_q[0]};
  end

  always_ff @(posedge slice_clock[2]) begin
    {block_carry_q[2], req_block_q[26:18]} <= {1'b0, meta_base[32:24]} + {8'd0, close_tag_q[19:18]}
                                              + {9'd0, block_carry_q[1]};
  end

  always_ff @(posedge clk) begin
    if (close_state_q == CLOSE_COPY && close_row_q == 3'd3) begin
      req_block_q[33:27] <= meta_base[39:33] + {6'd0, block_carry_q[2]};
    end
  end

  assign stage_write = copy_read_q;
  assign stage_index = copy_row_q;
  assign stage_word = sram_rdata;
  assign stage_mask = stage_mask_q;

  assign req_valid = close_state_q == CLOSE_REQUEST;
  // Share the request lines with the counter hint
  if (META_PREFETCH != 0) begin : g_hint_request
    assign req_block = req_valid ? req_block_q : g_counter_hint.hint_block_q;
    assign req_merge = req_valid ? req_merge_q : g_counter_hint.hint_valid_q;
  end else begin : g_request
    assign req_block = req_block_q;
    assign req_merge = req_merge_q;
  end

  // Share the macro between merges, copies and entry reads
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = {target_slot, entry_index[3:1]};
    if (merge_valid_q) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = {merge_slot_q, merge_index_q[3:1]};
    end else if (close_state_q == CLOSE_COPY) begin
      sram_enable = 1'b1;
      sram_address = {close_slot_q, close_row_q};
    end else if (entry_proceed) begin
      sram_enable = 1'b1;
    end
  end

  pwe_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (merged_row),
    .rdata (sram_rdata)
  );

  // Finish a flush once every line is written and no entry remains
  logic             flush_clear;

  assign flush_clear = (open_count_q == 6'd0) & ~input_valid_q & ~entry_valid_q & ~merge_valid_q
                     & (close_state_q == CLOSE_IDLE) & (halted | ~in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= meta_flush_req & (flush_done_q | flush_clear);
    end
  end

  assign meta_flush_done = flush_done_q;

  // Report idle
  // While halted, lines waiting to close and entries waiting for a slot are frozen until the drop, so only moving work counts.
  logic             busy_running;
  logic             busy_halted;

  assign busy_running = input_valid_q | entry_valid_q | merge_valid_q | closing_any | (meta_flush_req & (open_count_q != 6'd0));
  assign busy_halted = merge_valid_q | copy_read_q | (close_state_q == CLOSE_COPY) | (close_state_q == CLOSE_FINISH);
  assign meta_idle = halted ? ~busy_halted : ~busy_running;

  // Hint the counter cache at each line allocated
  // While no request is offered, the request lines carry the new line's block with req_merge as its strobe, so the
  // prefetcher can fetch the block's counter line before the line closes. The block is meta_base plus the tag, added in
  // byte groups at the allocation and their carries a cycle later, because a ripple of this width does not fit one
  // cycle. The hint is only a prefetch, so a base that a commit changes under it does no harm.
  if (META_PREFETCH != 0) begin : g_counter_hint
    logic        sum_valid_q;
    logic [33:0] sum_groups_q;
    logic [3:0]  sum_carries_q;
    logic        hint_valid_q;
    logic [33:0] hint_block_q;
    logic [33:0] addend;
    logic        sum_clock;
    logic        block_clock;

    assign addend = {14'd0, entry_line};

    // Add each byte group alone
    pwe_clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (allocate),
      .scan_en (scan_en),
      .gclk    (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      for (int g = 0; g < 4; g++) begin
        {sum_carries_q[g], sum_groups_q[8 * g +: 8]} <= {1'b0, meta_base[8 * g + 6 +: 8]} + {1'b0, addend[8 * g +: 8]};
      end
      sum_groups_q[33:32] <= meta_base[39:38];
    end

    // Add the carries into the groups above
    function automatic logic [33:0] add_carries(logic [33:0] sums, logic [3:0] carries);
      logic [4:0]  group_in;
      logic [33:0] result;
      group_in[0] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        result[8 * g +: 8] = sums[8 * g +: 8] + {7'd0, group_in[g]};
        group_in[g + 1] = carries[g] | (group_in[g] & (&sums[8 * g +: 8]));
      end
      result[33:32] = sums[33:32] + {1'b0, group_in[4]};
      return result;
    endfunction

    pwe_clock_gate u_block_gate (
      .clk     (clk),
      .enable  (sum_valid_q),
      .scan_en (scan_en),
      .gclk    (block_clock)
    );

    always_ff @(posedge block_clock) begin
      hint_block_q <= add_carries(sum_groups_q, sum_carries_q);
    end

    // Hold the hint until the request lines are free
    always_ff @(posedge clk) begin
      if (!rst_n || drop) begin
        sum_valid_q <= 1'b0;
        hint_valid_q <= 1'b0;
      end else begin
        sum_valid_q <= allocate;
        if (sum_valid_q) begin
          hint_valid_q <= 1'b1;
        end else if (!req_valid) begin
          hint_valid_q <= 1'b0;
        end
      end
    end
  end

endmodule
