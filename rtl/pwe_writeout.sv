// Write-out and AXI master

module pwe_writeout
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Control
  input  logic         halted,
  output logic         wo_idle,
  output logic         wo_quiet,
  output logic         wo_error,

  // Descriptors from the dispatcher
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_source,
  input  logic [33:0]  desc_block,
  input  logic [1:0]   desc_first,
  input  logic [2:0]   desc_count,
  input  logic         desc_merge,

  // Keystream
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,

  // Sector buffer
  output logic         sb_pop,
  input  logic [127:0] sb_pop_data,

  // Metadata staging
  input  logic         stage_write,
  input  logic [2:0]   stage_index,
  input  logic [63:0]  stage_word,
  input  logic [15:0]  stage_mask,
  output logic         stage_free,

  // Counter fills
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [39:0]  fill_addr,
  input  logic [FILL_INDEX_WIDTH-1:0] fill_index,
  input  logic [FILL_REGISTERS-1:0]   fill_cancel,
  output logic         fill_beat_valid,
  output logic [FILL_INDEX_WIDTH-1:0] fill_beat_index,
  output logic [127:0] fill_beat_data,
  output logic         fill_beat_error,

  // Counter writebacks
  output logic         cwb_free,
  input  logic         cwb_beat_valid,
  input  logic [39:0]  cwb_addr,
  input  logic [127:0] cwb_beat_data,

  // AXI write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  // Bit 0 only tells OKAY from EXOKAY and SLVERR from DECERR
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_bresp,
  // verilator lint_on UNUSEDSIGNAL

  // AXI read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_rresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_rlast
);

  localparam int DESC_DEPTH = 8;
  localparam int READ_DEPTH = 4;

  // Expand four entry mask bits to a sector
  function automatic logic [127:0] entry_bits(input logic [3:0] mask);
    for (int e = 0; e < 4; e++) begin
      entry_bits[32*e +: 32] = {32{mask[e]}};
    end
  endfunction

  // Register the responses
  logic         response_ready_q;
  logic         b_valid_q;
  logic         r_valid_q;
  logic         r_error_q;
  logic         r_last_q;
  logic [127:0] r_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      response_ready_q <= 1'b1;
      b_valid_q <= axi_bvalid & axi_bready;
      r_valid_q <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_error_q <= 1'b0;
      r_last_q <= 1'b0;
    end else begin
      if (axi_rvalid) begin
        r_error_q <= axi_rresp[1];
        r_last_q <= axi_rlast;
      end
    end
  end

  // Gate the read data
  logic r_data_clock;

  pwe_clock_gate u_r_data_gate (
    .clk     (clk),
    .enable  (axi_rvalid),
    .scan_en (scan_en),
    .gclk    (r_data_clock)
  );

  always_ff @(posedge r_data_clock) begin
    r_data_q <= axi_rdata;
  end

  // The top level gates the AXI valid and ready outputs with the port reset, so they leave as bare registers
  assign axi_bready = response_ready_q;
  assign axi_rready = response_ready_q;

  // Flag error responses from a register of their own, so the stop below is one gate from flops
  logic error_q;
  logic error_seen_q;
  logic stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= response_ready_q & ((axi_bvalid & axi_bresp[1]) | (axi_rvalid & axi_rresp[1]));
    end
  end

  assign wo_error = error_q;

  // Hold the local stop until control raises halted, so nothing is issued in the cycles between the error and the halt
  always_ff @(posedge clk) begin
    if (!rst_n || halted) begin
      error_seen_q <= 1'b0;
    end else if (wo_error) begin
      error_seen_q <= 1'b1;
    end
  end

  assign stop = halted | error_seen_q | wo_error;

  // Head descriptor
  logic        head_valid;
  logic        head_source;
  logic        head_data;
  logic        head_meta;
  logic        head_merge;
  logic [33:0] head_block;
  logic [1:0]  head_first;
  logic [1:0]  head_last;

  assign head_data = head_valid & ~head_source;
  assign head_meta = head_valid & head_source;

  // Descriptor queue behind a head register
  // The head descriptor sits in flops of its own, so every decision on it starts from a register and not from an
  // eight-way select by the read pointer.
  // The linter takes rows written on clocks of their own as multiple drivers, so that warning is off for the arrays
  /* verilator lint_off MULTIDRIVEN */
  logic [DESC_DEPTH-1:0] queue_source_q;
  logic [DESC_DEPTH-1:0] queue_merge_q;
  // Rows that run on clock gates of their own are packed arrays, so that a reader which infers memories from
  // unpacked ones finds none with write ports on different clocks. Row r holds bits r * W to r * W + W - 1 of the
  // flattened vector, so a register's flat name in the netlist gives its row and bit as the RTL numbers them.
  logic [DESC_DEPTH-1:0][33:0] queue_block_q;
  logic [DESC_DEPTH-1:0][1:0] queue_first_q;
  logic [DESC_DEPTH-1:0][2:0] queue_count_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]            queue_in_q;
  logic [2:0]            queue_out_q;
  logic [3:0]            queue_used_q;
  logic                  queue_full_q;
  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  queue_write;
  logic                  queue_read;
  logic                  head_free;

  assign desc_ready = ~queue_full_q;
  assign queue_push = desc_valid & desc_ready;
  assign queue_empty = queue_used_q == 4'd0;
  assign head_free = ~head_valid | queue_pop;
  assign queue_read = head_free & ~queue_empty;
  assign queue_write = queue_push & ~(head_free & queue_empty);

  // Gate each queue entry
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_queue_row
    logic row_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_write && queue_in_q == 3'(i)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      queue_source_q[i] <= desc_source;
      queue_merge_q[i] <= desc_merge;
      queue_block_q[i] <= desc_block;
      queue_first_q[i] <= desc_first;
      queue_count_q[i] <= desc_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_in_q <= 3'd0;
      queue_out_q <= 3'd0;
      queue_used_q <= 4'd0;
      queue_full_q <= 1'b0;
    end else begin
      queue_in_q <= queue_in_q + {2'd0, queue_write};
      queue_out_q <= queue_out_q + {2'd0, queue_read};
      if (queue_write && !queue_read) begin
        queue_used_q <= queue_used_q + 4'd1;
      end else if (queue_read && !queue_write) begin
        queue_used_q <= queue_used_q - 4'd1;
      end
      if (queue_write && !queue_read) begin
        queue_full_q <= queue_used_q == 4'(DESC_DEPTH - 1);
      end else if (queue_read && !queue_write) begin
        queue_full_q <= 1'b0;
      end
    end
  end

  // Refill the head descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | ~queue_empty | queue_push;
    end
  end

  // Gate the head descriptor
  logic head_clock;

  pwe_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_free),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (queue_empty) begin
      head_source <= desc_source;
      head_merge <= desc_merge;
      head_block <= desc_block;
      head_first <= desc_first;
      head_last <= 2'(desc_count - 3'd1);
    end else begin
      head_source <= queue_source_q[queue_out_q];
      head_merge <= queue_merge_q[queue_out_q];
      head_block <= queue_block_q[queue_out_q];
      head_first <= queue_first_q[queue_out_q];
      head_last <= 2'(queue_count_q[queue_out_q] - 3'd1);
    end
  end

  // Outstanding writes
  logic [5:0]                    write_used_q;
  logic [OUTSTANDING_WRITES-1:0] write_counter_q;
  logic [4:0]                    write_in_q;
  logic [4:0]                    write_out_q;
  logic                          write_room;
  logic                          b_retire;
  logic                          b_counter;

  assign write_room = write_used_q != 6'(OUTSTANDING_WRITES);
  assign b_retire = b_valid_q & (write_used_q != 6'd0);
  assign b_counter = b_retire & write_counter_q[write_out_q];

  // Outstanding reads
  logic [READ_DEPTH-1:0]                       read_merge_q;
  logic [READ_DEPTH-1:0][FILL_INDEX_WIDTH-1:0] read_index_q;
  logic [READ_DEPTH-1:0]                       read_discard_q;
  logic [1:0]                                  read_in_q;
  logic [1:0]                                  read_out_q;
  logic [2:0]                                  read_used_q;
  logic                                        read_room;
  logic                                        r_beat;
  logic                                        r_fill;
  logic                                        r_merge;

  assign read_room = read_used_q != 3'(READ_DEPTH);
  assign r_beat = r_valid_q & (read_used_q != 3'd0);
  assign r_fill = r_beat & ~read_merge_q[read_out_q] & ~read_discard_q[read_out_q];
  assign r_merge = r_beat & read_merge_q[read_out_q];

  // Write address and data channels
  logic         aw_valid_q;
  logic [39:0]  aw_addr_q;
  logic [7:0]   aw_len_q;
  logic         aw_skid_valid_q;
  logic [39:0]  aw_skid_addr_q;
  logic [7:0]   aw_skid_len_q;
  logic         aw_take;
  logic         aw_space;
  logic         aw_load;
  logic         aw_skid_load;
  logic         aw_push;
  logic [39:0]  aw_push_addr;
  logic [7:0]   aw_push_len;
  logic         w_valid_q;
  logic [127:0] w_data_q;
  logic         w_last_q;
  logic         w_skid_valid_q;
  logic [127:0] w_skid_data_q;
  logic         w_skid_last_q;
  logic         w_take;
  logic         w_space;
  logic         w_load;
  logic         w_skid_load;
  logic         w_push;
  logic [127:0] w_push_data;
  logic         w_push_last;

  assign axi_awvalid = aw_valid_q;
  assign axi_awaddr = aw_addr_q;
  assign axi_awlen = aw_len_q;
  assign aw_take = axi_awvalid & axi_awready;
  assign aw_space = ~aw_skid_valid_q;

  assign axi_wvalid = w_valid_q;
  assign axi_wdata = w_data_q;
  assign axi_wlast = w_last_q;
  assign w_take = axi_wvalid & axi_wready;
  assign w_space = ~w_skid_valid_q;

  // Issue only from registered state, so the ready inputs reach nothing but these enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_skid_valid_q <= 1'b0;
    end else if (aw_skid_valid_q) begin
      aw_skid_valid_q <= ~aw_take;
    end else if (aw_push) begin
      aw_valid_q <= 1'b1;
      aw_skid_valid_q <= aw_valid_q & ~aw_take;
    end else if (aw_take) begin
      aw_valid_q <= 1'b0;
    end
  end

  // Load the address registers whenever they are free, so the issue decision reaches only the valid flags
  logic aw_clock;
  logic aw_skid_clock;

  always_comb begin
    aw_load = 1'b0;
    aw_skid_load = 1'b0;
    if (aw_skid_valid_q) begin
      aw_load = aw_take;
    end else if (!aw_valid_q || aw_take) begin
      aw_load = 1'b1;
    end else begin
      aw_skid_load = 1'b1;
    end
  end

  pwe_clock_gate u_aw_gate (
    .clk     (clk),
    .enable  (aw_load),
    .scan_en (scan_en),
    .gclk    (aw_clock)
  );

  pwe_clock_gate u_aw_skid_gate (
    .clk     (clk),
    .enable  (aw_skid_load),
    .scan_en (scan_en),
    .gclk    (aw_skid_clock)
  );

  always_ff @(posedge aw_clock) begin
    if (aw_skid_valid_q) begin
      aw_addr_q <= aw_skid_addr_q;
      aw_len_q <= aw_skid_len_q;
    end else begin
      aw_addr_q <= aw_push_addr;
      aw_len_q <= aw_push_len;
    end
  end

  always_ff @(posedge aw_skid_clock) begin
    aw_skid_addr_q <= aw_push_addr;
    aw_skid_len_q <= aw_push_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_skid_valid_q <= 1'b0;
    end else if (w_skid_valid_q) begin
      w_skid_valid_q <= ~w_take;
    end else if (w_push) begin
      w_valid_q <= 1'b1;
      w_skid_valid_q <= w_valid_q & ~w_take;
    end else if (w_take) begin
      w_valid_q <= 1'b0;
    end
  end

  // Gate the write data and its skid
  logic w_clock;
  logic w_skid_clock;

  always_comb begin
    w_load = 1'b0;
    w_skid_load = 1'b0;
    if (w_skid_valid_q) begin
      w_load = w_take;
    end else if (!w_valid_q || w_take) begin
      w_load = 1'b1;
    end else begin
      w_skid_load = 1'b1;
    end
  end

  pwe_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (w_load),
    .scan_en (scan_en),
    .gclk    (w_clock)
  );

  pwe_clock_gate u_w_skid_gate (
    .clk     (clk),
    .enable  (w_skid_load),
    .scan_en (scan_en),
    .gclk    (w_skid_clock)
  );

  always_ff @(posedge w_clock) begin
    if (w_skid_valid_q) begin
      w_data_q <= w_skid_data_q;
      w_last_q <= w_skid_last_q;
    end else begin
      w_data_q <= w_push_data;
      w_last_q <= w_push_last;
    end
  end

  always_ff @(posedge w_skid_clock) begin
    w_skid_data_q <= w_push_data;
    w_skid_last_q <= w_push_last;
  end

  // Plaintext prefetch
  logic [5:0]   unpopped_q;
  logic         pop_pending_q;
  logic         plain_valid_q;
  logic         plain_spare_valid_q;
  logic [127:0] plain_q;
  logic [127:0] plain_spare_q;
  logic         plain_take;
  logic         plain_load;
  logic         plain_spare_load;
  logic [5:0]   unpopped_add;

  // Keep at most two sectors read ahead, counted from registers only, so the pop does not wait on the keystream.
  // Pop nothing while stopped, because the dispatcher drops its unsent jobs and the drop that follows empties the buffer.
  assign sb_pop = ~stop & (unpopped_q != 6'd0) & ~plain_spare_valid_q & ~(plain_valid_q & pop_pending_q);
  assign unpopped_add = (queue_push && !desc_source) ? {3'd0, desc_count} : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      unpopped_q <= 6'd0;
      pop_pending_q <= 1'b0;
    end else begin
      unpopped_q <= unpopped_q + unpopped_add - {5'd0, sb_pop};
      pop_pending_q <= sb_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      plain_valid_q <= 1'b0;
      plain_spare_valid_q <= 1'b0;
    end else if (plain_take) begin
      plain_valid_q <= plain_spare_valid_q | pop_pending_q;
      plain_spare_valid_q <= plain_spare_valid_q & pop_pending_q;
    end else if (pop_pending_q) begin
      plain_valid_q <= 1'b1;
      plain_spare_valid_q <= plain_valid_q;
    end
  end

  // Gate the plaintext and its spare
  logic plain_clock;
  logic plain_spare_clock;

  assign plain_load = plain_take ? (plain_spare_valid_q | pop_pending_q) : (pop_pending_q & ~plain_valid_q);
  assign plain_spare_load = pop_pending_q & (plain_take ? plain_spare_valid_q : plain_valid_q);

  pwe_clock_gate u_plain_gate (
    .clk     (clk),
    .enable  (plain_load),
    .scan_en (scan_en),
    .gclk    (plain_clock)
  );

  pwe_clock_gate u_plain_spare_gate (
    .clk     (clk),
    .enable  (plain_spare_load),
    .scan_en (scan_en),
    .gclk    (plain_spare_clock)
  );

  always_ff @(posedge plain_clock) begin
    if (plain_take && plain_spare_valid_q) begin
      plain_q <= plain_spare_q;
    end else begin
      plain_q <= sb_pop_data;
    end
  end

  always_ff @(posedge plain_spare_clock) begin
    plain_spare_q <= sb_pop_data;
  end

  // Counter-line buffer
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][127:0] cwb_beat_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [39:0]  cwb_line_q;
  logic [2:0]   cwb_received_q;
  logic         cwb_full;
  logic         cwb_end;
  logic         cwb_capture;
  logic         cwb_shift;

  assign cwb_full = cwb_received_q[2];
  assign cwb_capture = cwb_beat_valid & ~cwb_full;

  // Shift beats in at the top and out at the bottom, so the write beat needs no select
  for (genvar i = 0; i < 4; i++) begin : g_cwb_row
    logic row_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (cwb_capture | cwb_shift),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    if (i == 3) begin : g_top
      always_ff @(posedge row_clock) begin
        cwb_beat_q[i] <= cwb_beat_data;
      end
    end else begin : g_shift
      always_ff @(posedge row_clock) begin
        cwb_beat_q[i] <= cwb_beat_q[i + 1];
      end
    end
  end

  // Gate the line address
  logic cwb_line_clock;

  pwe_clock_gate u_cwb_line_gate (
    .clk     (clk),
    .enable  (cwb_capture && cwb_received_q == 3'd0),
    .scan_en (scan_en),
    .gclk    (cwb_line_clock)
  );

  always_ff @(posedge cwb_line_clock) begin
    cwb_line_q <= cwb_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cwb_end) begin
      cwb_received_q <= 3'd0;
    end else if (cwb_capture) begin
      cwb_received_q <= cwb_received_q + 3'd1;
    end
  end

  // Counter writebacks from the first beat to their response
  // A line enters the table with its first beat, so a fill of that line waits from the moment the line has left the
  // cache's banks, before its AW is accepted. A line discarded from the buffer on a stop is the newest entry and leaves
  // again at once.
  /* verilator lint_off MULTIDRIVEN */
  logic [COUNTER_WRITEBACKS-1:0][33:0] pending_line_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [COUNTER_WRITEBACKS-1:0] pending_valid_q;
  logic [2:0]                    pending_in_q;
  logic [2:0]                    pending_out_q;
  logic [3:0]                    pending_used_q;
  logic                          cwb_go;
  logic                          cwb_discard;
  logic                          pending_enter;
  logic                          pending_retract;
  logic [2:0]                    pending_newest;

  assign cwb_free = (cwb_received_q == 3'd0) & (pending_used_q != 4'(COUNTER_WRITEBACKS));
  assign pending_enter = cwb_capture & (cwb_received_q == 3'd0);
  assign pending_retract = cwb_discard;
  assign pending_newest = pending_in_q - 3'd1;

  // Gate each pending line
  for (genvar i = 0; i < COUNTER_WRITEBACKS; i++) begin : g_pending_row
    logic row_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (pending_enter && pending_in_q == 3'(i)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      pending_line_q[i] <= cwb_addr[39:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      pending_in_q <= 3'd0;
      pending_out_q <= 3'd0;
      pending_used_q <= 4'd0;
    end else begin
      if (pending_enter) begin
        pending_valid_q[pending_in_q] <= 1'b1;
      end
      if (pending_retract) begin
        pending_valid_q[pending_newest] <= 1'b0;
      end
      if (b_counter) begin
        pending_valid_q[pending_out_q] <= 1'b0;
      end
      if (pending_enter) begin
        pending_in_q <= pending_in_q + 3'd1;
      end else if (pending_retract) begin
        pending_in_q <= pending_newest;
      end
      pending_out_q <= pending_out_q + {2'd0, b_counter};
      pending_used_q <= pending_used_q + {3'd0, pending_enter} - {3'd0, pending_retract} - {3'd0, b_counter};
    end
  end

  // Metadata staging line
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][127:0] stage_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0]  stage_mask_q;
  logic [7:0]   stage_rows_q;
  logic         stage_busy_q;
  logic         meta_end;
  logic         stage_discard;

  assign stage_free = ~stage_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n || meta_end || stage_discard) begin
      stage_busy_q <= 1'b0;
      stage_rows_q <= 8'd0;
    end else if (stage_write && !stop) begin
      stage_busy_q <= 1'b1;
      stage_rows_q[stage_index] <= 1'b1;
    end
  end

  // Gate the entry mask
  logic stage_mask_clock;

  pwe_clock_gate u_stage_mask_gate (
    .clk     (clk),
    .enable  (stage_write),
    .scan_en (scan_en),
    .gclk    (stage_mask_clock)
  );

  always_ff @(posedge stage_mask_clock) begin
    stage_mask_q <= stage_mask;
  end

  // Metadata writeback progress
  logic       meta_cleared_q;
  logic [3:0] meta_blocks_q;
  logic       merge_issued_q;
  logic       merge_done_q;
  logic [1:0] merge_beat_q;
  logic [3:0] meta_blocks_needed;
  logic       meta_clear;
  logic       meta_absorb_open;
  logic       meta_take;
  logic       meta_old_block;
  logic [1:0] meta_sector;
  logic       line_ready;
  logic       merge_hold;
  logic       merge_read_want;
  logic       merge_read_go;

  assign meta_blocks_needed = head_merge ? 4'd8 : 4'd4;
  assign meta_clear = ~stop & head_meta & (stage_rows_q == 8'hff) & ~meta_cleared_q;
  assign meta_absorb_open = ~stop & head_meta & meta_cleared_q & (meta_blocks_q != meta_blocks_needed);
  assign meta_take = meta_absorb_open & ks_valid;
  assign meta_old_block = head_merge & ~meta_blocks_q[2];
  assign meta_sector = meta_blocks_q[1:0];

  assign line_ready = head_meta & meta_cleared_q & (meta_blocks_q == meta_blocks_needed) & (~head_merge | merge_done_q);
  assign merge_hold = head_meta & head_merge & ~merge_issued_q & ~stop;
  assign merge_read_want = merge_hold & meta_cleared_q & (write_used_q == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || meta_end || stop) begin
      meta_cleared_q <= 1'b0;
      meta_blocks_q <= 4'd0;
      merge_issued_q <= 1'b0;
      merge_done_q <= 1'b0;
      merge_beat_q <= 2'd0;
    end else begin
      if (meta_clear) begin
        meta_cleared_q <= 1'b1;
      end
      if (meta_take) begin
        meta_blocks_q <= meta_blocks_q + 4'd1;
      end
      if (merge_read_go) begin
        merge_issued_q <= 1'b1;
      end
      if (r_merge) begin
        merge_beat_q <= merge_beat_q + 2'd1;
        merge_done_q <= r_last_q;
      end
    end
  end

  // Zero the missing entries, then fold in the read-back copy and both keystreams by XOR, in whatever order they arrive
  // Each sector runs on a gate of its own that opens only for the steps that change it.
  for (genvar i = 0; i < 4; i++) begin : g_stage_row
    logic         row_write;
    logic         row_take;
    logic         row_merge;
    logic [127:0] row_next;
    logic         row_clock;

    assign row_write = stage_write && stage_index[2:1] == 2'(i);
    assign row_take = meta_take && meta_sector == 2'(i);
    assign row_merge = r_merge && merge_beat_q == 2'(i);

    always_comb begin
      row_next = stage_q[i];
      if (row_write) begin
        if (stage_index[0]) begin
          row_next[127:64] = stage_word;
        end else begin
          row_next[63:0] = stage_word;
        end
      end
      if (meta_clear) begin
        row_next = row_next & entry_bits(stage_mask_q[4*i +: 4]);
      end
      if (row_take) begin
        if (meta_old_block) begin
          row_next = row_next ^ (ks_data & ~entry_bits(stage_mask_q[4*i +: 4]));
        end else begin
          row_next = row_next ^ ks_data;
        end
      end
      if (row_merge) begin
        row_next = row_next ^ (r_data_q & ~entry_bits(stage_mask_q[4*i +: 4]));
      end
    end

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_write || meta_clear || row_take || row_merge),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stage_q[i] <= row_next;
    end
  end

  // Issue arbitration
  logic       burst_active_q;
  logic       burst_meta_q;
  logic [1:0] burst_beat_q;
  logic [1:0] sector_index_q;
  logic       issue_open;
  logic       data_open;
  logic       data_go;
  logic       meta_go;
  logic       burst_step;
  logic       burst_last;

  assign issue_open = ~stop & ~burst_active_q & aw_space & w_space & write_room;
  assign data_open = issue_open & ~cwb_full;
  assign cwb_go = issue_open & cwb_full & ~merge_hold;
  assign meta_go = data_open & line_ready;
  assign burst_step = burst_active_q & w_space;
  assign burst_last = burst_step & (burst_beat_q == 2'd3);
  assign plain_take = head_data & plain_valid_q & ks_valid & data_open;
  assign data_go = plain_take;
  assign meta_end = burst_last & burst_meta_q;

  // Discard everything that arrives while stopped, except the buffers of a burst that must finish
  assign ks_ready = stop | (head_data & plain_valid_q & data_open) | meta_absorb_open;
  assign stage_discard = stop & ~(burst_active_q & burst_meta_q);
  assign cwb_discard = stop & cwb_full & ~(burst_active_q & ~burst_meta_q);
  assign cwb_end = (burst_last & ~burst_meta_q) | cwb_discard;
  assign queue_pop = stop ? head_valid : ((plain_take & (sector_index_q == head_last)) | meta_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active_q <= 1'b0;
      burst_meta_q <= 1'b0;
      burst_beat_q <= 2'd0;
    end else if (cwb_go || meta_go) begin
      burst_active_q <= 1'b1;
      burst_meta_q <= meta_go;
      burst_beat_q <= 2'd1;
    end else if (burst_step) begin
      burst_active_q <= ~burst_last;
      burst_beat_q <= burst_beat_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop || queue_pop) begin
      sector_index_q <= 2'd0;
    end else if (plain_take) begin
      sector_index_q <= sector_index_q + 2'd1;
    end
  end

  // Select the next write from registers only. Outside a burst a counter line goes first whenever one is buffered,
  // then the head descriptor, so these selects match whichever issue fires.
  logic         push_sector;
  logic         line_source_meta;
  logic [1:0]   line_beat_index;
  logic [127:0] line_beat;

  assign push_sector = ~burst_active_q & ~cwb_full & head_data;
  assign line_source_meta = burst_active_q ? burst_meta_q : ~cwb_full;
  assign line_beat_index = burst_active_q ? burst_beat_q : 2'd0;
  assign line_beat = line_source_meta ? stage_q[line_beat_index] : cwb_beat_q[0];
  assign cwb_shift = cwb_go | (burst_step & ~burst_meta_q);

  assign aw_push = data_go | cwb_go | meta_go;
  assign w_push = aw_push | burst_step;
  assign w_push_data = push_sector ? (plain_q ^ ks_data) : line_beat;
  assign w_push_last = push_sector | (burst_active_q & (burst_beat_q == 2'd3));

  always_comb begin
    if (cwb_full) begin
      aw_push_addr = cwb_line_q;
      aw_push_len = 8'd3;
    end else if (head_data) begin
      aw_push_addr = {head_block, head_first + sector_index_q, 4'd0};
      aw_push_len = 8'd0;
    end else begin
      aw_push_addr = {head_block, 6'd0};
      aw_push_len = 8'd3;
    end
  end

  // Count writes from issue to response
  always_ff @(posedge clk) begin
    if (aw_push) begin
      write_counter_q[write_in_q] <= cwb_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_used_q <= 6'd0;
      write_in_q <= 5'd0;
      write_out_q <= 5'd0;
    end else begin
      if (aw_push && !b_retire) begin
        write_used_q <= write_used_q + 6'd1;
      end else if (b_retire && !aw_push) begin
        write_used_q <= write_used_q - 6'd1;
      end
      write_in_q <= write_in_q + {4'd0, aw_push};
      write_out_q <= write_out_q + {4'd0, b_retire};
    end
  end

  // Hold a fill behind any counter writeback to its line
  logic [33:0] fill_line;
  logic        fill_conflict;
  logic        fill_take;
  logic        fill_go;
  logic        ar_valid_q;
  logic [39:0] ar_addr_q;
  logic        ar_open;
  logic        ar_push;
  logic [2:0]  reply_left_q;

  assign fill_line = fill_addr[39:6];

  always_comb begin
    fill_conflict = 1'b0;
    if (cwb_beat_valid && cwb_addr[39:6] == fill_line) begin
      fill_conflict = 1'b1;
    end
    for (int i = 0; i < COUNTER_WRITEBACKS; i++) begin
      if (pending_valid_q[i] && pending_line_q[i] == fill_line) begin
        fill_conflict = 1'b1;
      end
    end
  end

  // Answer a fill while stopped with four error beats, after every earlier read has returned. A cancel of the fill's
  // register discards them like the beats of a read on the bus.
  assign ar_open = ~ar_valid_q & read_room;
  assign merge_read_go = merge_read_want & ar_open;
  assign fill_ready = stop ? (~ar_valid_q & (read_used_q == 3'd0) & (reply_left_q == 3'd0))
                           : (ar_open & ~merge_read_want & ~fill_conflict & (reply_left_q == 3'd0));
  assign fill_take = fill_valid & fill_ready;
  assign fill_go = fill_take & ~stop;
  assign ar_push = merge_read_go | fill_go;

  logic [FILL_INDEX_WIDTH-1:0] reply_index_q;
  logic reply_discard_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_left_q <= 3'd0;
    end else if (fill_take && stop) begin
      reply_left_q <= 3'd4;
    end else if (reply_left_q != 3'd0) begin
      reply_left_q <= reply_left_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take && stop) begin
      reply_index_q <= fill_index;
      reply_discard_q <= fill_cancel[fill_index];
    end else if (fill_cancel[reply_index_q]) begin
      reply_discard_q <= 1'b1;
    end
  end

  // Read address channel
  assign axi_arvalid = ar_valid_q;
  assign axi_araddr = ar_addr_q;
  assign axi_arlen = 8'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_push) begin
      ar_valid_q <= 1'b1;
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  // Load the address whenever the register is free, so the fill checks reach only the valid flag
  logic ar_clock;

  pwe_clock_gate u_ar_gate (
    .clk     (clk),
    .enable  (~ar_valid_q),
    .scan_en (scan_en),
    .gclk    (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (merge_read_want) begin
      ar_addr_q <= {head_block, 6'd0};
    end else begin
      ar_addr_q <= fill_addr;
    end
  end

  // Track read kinds in AR order
  logic r_done;

  assign r_done = r_beat & r_last_q;

  // Mark the reads of a cancelled fill register, so that their beats are collected and dropped
  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_DEPTH; i++) begin
      if (ar_push && read_in_q == 2'(i)) begin
        read_merge_q[i] <= merge_read_go;
        read_index_q[i] <= fill_index;
        read_discard_q[i] <= fill_go && fill_cancel[fill_index];
      end else if (fill_cancel[read_index_q[i]]) begin
        read_discard_q[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_q <= 2'd0;
      read_out_q <= 2'd0;
      read_used_q <= 3'd0;
    end else begin
      read_in_q <= read_in_q + {1'b0, ar_push};
      read_out_q <= read_out_q + {1'b0, r_done};
      if (ar_push && !r_done) begin
        read_used_q <= read_used_q + 3'd1;
      end else if (r_done && !ar_push) begin
        read_used_q <= read_used_q - 3'd1;
      end
    end
  end

  // Route fill beats to their registers
  logic replying;

  assign replying = (reply_left_q != 3'd0) & ~reply_discard_q;
  assign fill_beat_valid = r_fill | replying;
  assign fill_beat_index = replying ? reply_index_q : read_index_q[read_out_q];
  assign fill_beat_data = r_data_q;
  assign fill_beat_error = r_error_q | replying;

  // Report idleness
  assign wo_idle = ~head_valid & ~burst_active_q & (cwb_received_q == 3'd0) & ~aw_valid_q & ~w_valid_q;
  assign wo_quiet = wo_idle & (write_used_q == 6'd0) & (read_used_q == 3'd0) & ~ar_valid_q & (reply_left_q == 3'd0);

endmodule
