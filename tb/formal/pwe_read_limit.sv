// Read limit proof harness

module pwe_read_limit #(
  parameter int READ_BOUND = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Control inputs
  input  logic         fence_req,
  input  logic         commit_req,
  input  logic [127:0] commit_key,
  input  logic [7:0]   commit_key_id,
  input  logic [39:0]  commit_counter_base,
  input  logic [39:0]  commit_meta_base,
  input  logic         meta_flush_done,
  input  logic         key_ready,
  input  logic         ingress_idle,
  input  logic         ks_idle,
  input  logic         meta_idle,
  input  logic [6:0]   ingress_dropped,
  input  logic [5:0]   meta_dropped,

  // Requests into the counter cache
  input  logic         wbq_valid,
  input  logic [33:0]  wbq_block,
  input  logic [1:0]   wbq_first,
  input  logic [2:0]   wbq_count,
  input  logic         look_valid,
  input  logic [33:0]  look_block,
  input  logic         meta_valid,
  input  logic [33:0]  meta_block,
  input  logic         meta_merge,
  input  logic [3:0]   rq_free,

  // Write-out inputs
  input  logic         desc_valid,
  input  logic         desc_source,
  input  logic [33:0]  desc_block,
  input  logic [1:0]   desc_first,
  input  logic [2:0]   desc_count,
  input  logic         desc_merge,
  input  logic         ks_valid,
  input  logic [127:0] ks_data,
  input  logic [127:0] sb_pop_data,
  input  logic         stage_write,
  input  logic [2:0]   stage_index,
  input  logic [63:0]  stage_word,
  input  logic [15:0]  stage_mask,

  // Interconnect
  input  logic         axi_awready,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arready,
  input  logic         axi_rvalid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp
);

  // Nets between the units
  logic         halted;
  logic         hold_streams;
  logic         drop;
  logic         close_open;
  logic         cc_flush_req;
  logic         cc_flush_invalidate;
  logic         cc_flush_done;
  logic [7:0]   key_id;
  logic [39:0]  counter_base;
  logic         cc_idle;
  logic         wo_idle;
  logic         wo_quiet;
  logic         wo_error;
  logic         fill_valid;
  logic         fill_ready;
  logic [39:0]  fill_addr;
  logic         fill_index;
  logic [1:0]   fill_cancel;
  logic         fill_beat_valid;
  logic         fill_beat_index;
  logic [127:0] fill_beat_data;
  logic         fill_beat_error;
  logic         cwb_free;
  logic         cwb_beat_valid;
  logic [39:0]  cwb_addr;
  logic [127:0] cwb_beat_data;
  logic         axi_awvalid;
  logic         axi_wvalid;
  logic         axi_wlast;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         axi_bready;
  logic         axi_rlast;

  pwe_control u_control (
    .scan_en             (1'b0),
    .clk                 (clk),
    .rst_n               (rst_n),
    .fence_req           (fence_req),
    .fence_ack           (),
    .commit_req          (commit_req),
    .commit_take         (),
    .commit_refuse       (),
    .commit_key          (commit_key),
    .commit_key_id       (commit_key_id),
    .commit_counter_base (commit_counter_base),
    .commit_meta_base    (commit_meta_base),
    .core_status         (),
    .core_dropped        (),
    .hold_streams        (hold_streams),
    .halted              (halted),
    .drop                (drop),
    .close_open          (close_open),
    .meta_flush_req      (),
    .meta_flush_done     (meta_flush_done),
    .cc_flush_req        (cc_flush_req),
    .cc_flush_invalidate (cc_flush_invalidate),
    .cc_flush_done       (cc_flush_done),
    .key_load            (),
    .key_value           (),
    .key_ready           (key_ready),
    .key_id              (key_id),
    .counter_base        (counter_base),
    .meta_base           (),
    .ingress_idle        (ingress_idle),
    .cc_idle             (cc_idle),
    .ks_idle             (ks_idle),
    .wo_idle             (wo_idle),
    .meta_idle           (meta_idle),
    .wo_quiet            (wo_quiet),
    .wo_error            (wo_error),
    .ingress_dropped     (ingress_dropped),
    .meta_dropped        (meta_dropped)
  );

  pwe_counter_cache u_counter_cache (
    .scan_en          (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .key_id           (key_id),
    .counter_base     (counter_base),
    .halted           (halted),
    .hold_streams     (hold_streams),
    .drop             (drop),
    .close_open       (close_open),
    .flush_req        (cc_flush_req),
    .flush_invalidate (cc_flush_invalidate),
    .flush_done       (cc_flush_done),
    .cc_idle          (cc_idle),
    .wbq_valid        (wbq_valid),
    .wbq_ready        (),
    .wbq_block        (wbq_block),
    .wbq_first        (wbq_first),
    .wbq_count        (wbq_count),
    .look_distance    (),
    .look_valid       (look_valid),
    .look_block       (look_block),
    .meta_valid       (meta_valid),
    .meta_ready       (),
    .meta_block       (meta_block),
    .meta_merge       (meta_merge),
    .rq_free          (rq_free),
    .res_valid        (),
    .res_block        (),
    .res_first        (),
    .res_count        (),
    .res_source       (),
    .res_merge        (),
    .res_counter      (),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_addr        (fill_addr),
    .fill_index       (fill_index),
    .fill_cancel      (fill_cancel),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_index  (fill_beat_index),
    .fill_beat_data   (fill_beat_data),
    .fill_beat_error  (fill_beat_error),
    .cwb_free         (cwb_free),
    .cwb_beat_valid   (cwb_beat_valid),
    .cwb_addr         (cwb_addr),
    .cwb_beat_data    (cwb_beat_data)
  );

  pwe_writeout u_writeout (
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .halted          (halted),
    .wo_idle         (wo_idle),
    .wo_quiet        (wo_quiet),
    .wo_error        (wo_error),
    .desc_valid      (desc_valid),
    .desc_ready      (),
    .desc_source     (desc_source),
    .desc_block      (desc_block),
    .desc_first      (desc_first),
    .desc_count      (desc_count),
    .desc_merge      (desc_merge),
    .ks_valid        (ks_valid),
    .ks_ready        (),
    .ks_data         (ks_data),
    .sb_pop          (),
    .sb_pop_data     (sb_pop_data),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_word      (stage_word),
    .stage_mask      (stage_mask),
    .stage_free      (),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_index      (fill_index),
    .fill_cancel     (fill_cancel),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_index (fill_beat_index),
    .fill_beat_data  (fill_beat_data),
    .fill_beat_error (fill_beat_error),
    .cwb_free        (cwb_free),
    .cwb_beat_valid  (cwb_beat_valid),
    .cwb_addr        (cwb_addr),
    .cwb_beat_data   (cwb_beat_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (),
    .axi_arlen       (),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // Reads accepted and not yet finished, and the beat within the oldest
  logic [3:0] reads_open;
  logic [1:0] read_beat;
  logic [6:0] writes_open;
  logic       first_cycle = 1'b1;

  assign axi_rlast = read_beat == 2'd3;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n) begin
      reads_open <= 4'd0;
      read_beat <= 2'd0;
      writes_open <= 7'd0;
    end else begin
      reads_open <= reads_open + 4'(axi_arvalid && axi_arready) - 4'(axi_rvalid && axi_rready && axi_rlast);
      if (axi_rvalid && axi_rready)
        read_beat <= read_beat + 2'd1;
      writes_open <= writes_open + 7'(axi_awvalid && axi_awready) - 7'(axi_bvalid && axi_bready);
    end
  end

  // Start in reset, and answer only what was asked
  always_comb begin
    if (first_cycle)
      assume (!rst_n);
    if (reads_open == 4'd0)
      assume (!axi_rvalid);
    if (writes_open == 7'd0)
      assume (!axi_bvalid);
  end

  // Invariants that make the bound inductive
  // They are asserted beside the bound and proved with it in the same job, so none of them is assumed.

  // Encode the states of the units
  localparam logic [2:0] FILL_FREE = 3'd0;
  localparam logic [2:0] FILL_WAITING = 3'd1;
  localparam logic [2:0] FILL_READING = 3'd2;
  localparam logic [2:0] FILL_FULL = 3'd3;
  localparam logic [2:0] FILL_INSTALLED = 3'd4;
  localparam logic [3:0] CC_IDLE = 4'd0;
  localparam logic [3:0] CC_WAIT_FILL = 4'd2;
  localparam logic [3:0] CC_VICTIM = 4'd3;
  localparam logic [3:0] CC_TAG = 4'd4;
  localparam logic [3:0] CC_WAIT_BUFFER = 4'd5;
  localparam logic [3:0] CC_PUSH = 4'd6;
  localparam logic [3:0] CC_WRITE = 4'd7;
  localparam logic [3:0] CC_INSTALL = 4'd8;
  localparam logic [3:0] CC_DONE = 4'd10;
  localparam logic [2:0] PREFETCH_LOOK = 3'd0;
  localparam int CONTROL_COUNTER_FLUSH = 4;
  localparam int CONTROL_QUIET = 5;
  localparam int CONTROL_HALT_WAIT = 6;
  localparam int CONTROL_DROP = 7;
  localparam int CONTROL_KEY_LOAD = 8;
  localparam int CONTROL_KEY_WAIT = 9;

  // Name the state that the invariants read
  logic [2:0] fill_state [2];
  logic [3:0] cc_state;
  logic       work;
  logic       stop;

  assign fill_state[0] = u_counter_cache.fill_state_q[0];
  assign fill_state[1] = u_counter_cache.fill_state_q[1];
  assign cc_state = u_counter_cache.state_q;
  assign work = u_counter_cache.work_fill_q;
  assign stop = u_writeout.stop;

  // Sort the write-out's read list into merge reads, dropped fill reads and live reads of each fill register
  logic [1:0] slot_age [4];
  logic [3:0] slot_used;
  logic [3:0] slot_merge;
  logic [3:0] slot_dropped;
  logic [3:0] slot_live [2];
  logic [3:0] slot_oldest;
  logic [2:0] merge_count;
  logic [2:0] dropped_count;
  logic [2:0] live_count [2];
  logic [3:0] claim_count;

  always_comb begin
    merge_count = 3'd0;
    dropped_count = 3'd0;
    live_count[0] = 3'd0;
    live_count[1] = 3'd0;
    for (int k = 0; k < 4; k++) begin
      slot_age[k] = 2'(k) - u_writeout.read_out_q;
      slot_used[k] = {1'b0, slot_age[k]} < u_writeout.read_used_q;
      slot_oldest[k] = slot_used[k] && slot_age[k] == 2'd0;
      slot_merge[k] = slot_used[k] && u_writeout.read_merge_q[k];
      slot_dropped[k] = slot_used[k] && !u_writeout.read_merge_q[k] && u_writeout.read_discard_q[k];
      for (int i = 0; i < 2; i++) begin
        slot_live[i][k] = slot_used[k] && !u_writeout.read_merge_q[k] && !u_writeout.read_discard_q[k]
                          && u_writeout.read_index_q[k] == 1'(i);
      end
      merge_count = merge_count + 3'(slot_merge[k]);
      dropped_count = dropped_count + 3'(slot_dropped[k]);
      live_count[0] = live_count[0] + 3'(slot_live[0][k]);
      live_count[1] = live_count[1] + 3'(slot_live[1][k]);
    end
    claim_count = 4'(merge_count) + 4'(dropped_count) + 4'(live_count[0]) + 4'(live_count[1])
                + 4'(fill_state[0] == FILL_WAITING) + 4'(fill_state[1] == FILL_WAITING);
  end

  // Check that the live read of the work register is newer than every dropped read
  logic work_newest;

  always_comb begin
    work_newest = 1'b1;
    for (int d = 0; d < 4; d++) begin
      for (int e = 0; e < 4; e++) begin
        if (slot_dropped[d] && slot_live[work][e] && slot_age[d] > slot_age[e])
          work_newest = 1'b0;
      end
    end
  end

  // Find the pipeline waiting on its own fill, and the fill register it holds
  logic       pipeline_waits;
  logic [1:0] pipeline_holds;
  logic       flush_phase;

  assign pipeline_waits = cc_state == CC_WAIT_FILL
                        && u_counter_cache.fill_line_q[work] == u_counter_cache.missing_line
                        && (fill_state[work] == FILL_WAITING
                            || (fill_state[work] == FILL_READING && live_count[work] == 3'd1 && work_newest));

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pipeline_holds[i] = work == 1'(i) && !u_counter_cache.flushing_q
                        && cc_state inside {CC_WAIT_FILL, CC_VICTIM, CC_TAG, CC_WAIT_BUFFER, CC_PUSH, CC_WRITE,
                                            CC_INSTALL};
    end
  end

  assign flush_phase = u_control.state[CONTROL_COUNTER_FLUSH] || u_control.state[CONTROL_QUIET];

  // Count the beats of the oldest read, on the bus and at the counter cache
  logic [2:0] beats_in;
  logic [2:0] beats_counted [2];

  assign beats_in = (u_writeout.r_valid_q && u_writeout.r_last_q) ? 3'd4 : {1'b0, read_beat};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      beats_counted[i] = {1'b0, u_counter_cache.fill_count_q[i]}
                       + 3'(u_counter_cache.beat_valid_q && u_counter_cache.beat_index_q == 1'(i))
                       + 3'(u_writeout.r_valid_q);
    end
  end

  // Match the read list to the bus
  always_comb begin
    if (!first_cycle) begin
      list_pointers: assert (u_writeout.read_in_q == u_writeout.read_out_q + u_writeout.read_used_q[1:0]);
      list_open: assert (u_writeout.read_used_q == 3'(reads_open) + 3'(u_writeout.ar_valid_q)
                         + 3'(u_writeout.r_valid_q && u_writeout.r_last_q));
      open_range: assert (reads_open <= 4'd4);
      beat_idle: assert (reads_open != 4'd0 || read_beat == 2'd0);
      reply_alone: assert (u_writeout.reply_left_q == 3'd0
                           || (u_writeout.reply_left_q <= 3'd4 && stop && u_writeout.read_used_q == 3'd0));
    end
  end

  // Keep a halt until every read has returned
  always_comb begin
    if (!first_cycle) begin
      control_onehot: assert ($countones(u_control.state) == 1);
      drop_halted: assert (!u_control.drop_pending || u_control.halt);
      halt_states: assert (!(u_control.state[CONTROL_HALT_WAIT] || u_control.state[CONTROL_DROP]) || u_control.halt);
      key_quiet: assert (!(u_control.halt && !u_control.drop_pending
                           && (u_control.state[CONTROL_KEY_LOAD] || u_control.state[CONTROL_KEY_WAIT]))
                         || (u_writeout.read_used_q == 3'd0 && u_writeout.reply_left_q == 3'd0
                             && !u_writeout.burst_active_q && cc_state == CC_IDLE
                             && fill_state[0] == FILL_FREE && fill_state[1] == FILL_FREE
                             && u_counter_cache.prefetch_state_q == PREFETCH_LOOK));
    end
  end

  // Tie the sequencer to its fill registers
  always_comb begin
    if (!first_cycle) begin
      pipeline_empty: assert (cc_state == CC_IDLE || (!u_counter_cache.s2_valid_q && !u_counter_cache.s3_valid_q));
      flush_held: assert (!u_counter_cache.flushing_q || cc_state == CC_IDLE || u_control.halt
                          || u_control.state[CONTROL_COUNTER_FLUSH]
                          || (cc_state == CC_DONE && u_control.state[CONTROL_QUIET]));
      work_full: assert (stop || u_control.state[CONTROL_COUNTER_FLUSH] || u_counter_cache.flushing_q
                         || !(cc_state inside {CC_VICTIM, CC_TAG, CC_WAIT_BUFFER, CC_PUSH, CC_WRITE, CC_INSTALL})
                         || fill_state[work] == FILL_FULL);
      quiet_registers: assert (stop || !u_control.state[CONTROL_QUIET]
                               || ((fill_state[0] inside {FILL_FREE, FILL_INSTALLED} || pipeline_holds[0])
                                   && (fill_state[1] inside {FILL_FREE, FILL_INSTALLED} || pipeline_holds[1])));
    end
  end

  // Allow one merge read, while its line waits for it
  always_comb begin
    if (!first_cycle) begin
      merge_one: assert (merge_count <= 3'd1);
      merge_head: assert (stop || !u_writeout.merge_issued_q
                          || (u_writeout.head_valid && u_writeout.head_source && u_writeout.head_merge));
      merge_burst: assert (stop || !(u_writeout.burst_active_q && u_writeout.burst_meta_q)
                           || (u_writeout.head_meta && u_writeout.meta_cleared_q
                               && u_writeout.meta_blocks_q == u_writeout.meta_blocks_needed
                               && (!u_writeout.head_merge || u_writeout.merge_done_q)));
      merge_done: assert (!u_writeout.merge_done_q || u_writeout.merge_issued_q);
      merge_issued: assert (merge_count == 3'd0 || stop || (u_writeout.merge_issued_q && !u_writeout.merge_done_q));
    end
  end

  // Give each fill register one live read at most, and count its beats
  for (genvar i = 0; i < 2; i++) begin : register_checks
    logic live_oldest;

    assign live_oldest = |(slot_live[i] & slot_oldest);

    always_comb begin
      if (!first_cycle) begin
        live_one: assert (live_count[i] <= 3'd1);
        live_reading: assert (live_count[i] == 3'd0 || fill_state[i] == FILL_READING);
        waiting_empty: assert (fill_state[i] != FILL_WAITING
                               || (u_counter_cache.fill_count_q[i] == 2'd0 && !u_counter_cache.fill_failed_q[i]));
        beats_oldest: assert (!live_oldest || beats_counted[i] == beats_in);
        beats_later: assert (live_count[i] == 3'd0 || live_oldest
                             || (u_counter_cache.fill_count_q[i] == 2'd0
                                 && !(u_counter_cache.beat_valid_q && u_counter_cache.beat_index_q == 1'(i))));
      end
    end
  end

  // Bound the dropped reads
  // Outside a flush a read is dropped only when the pipeline takes back a register, and the pipeline then waits on its
  // own read, which is newer. A flush drops the live reads of both registers, and only the pipeline asks for a fill
  // until every read has returned.
  always_comb begin
    if (!first_cycle) begin
      dropped_normal: assert (stop || dropped_count == 3'd0 || flush_phase
                              || (dropped_count == 3'd1 && pipeline_waits
                                  && fill_state[!work] inside {FILL_WAITING, FILL_READING, FILL_FULL}));
      dropped_flush: assert (stop || dropped_count == 3'd0 || !flush_phase
                             || (dropped_count <= 3'd2 && u_counter_cache.prefetch_state_q == PREFETCH_LOOK
                                 && ((pipeline_waits && fill_state[!work] == FILL_FREE)
                                     || (fill_state[0] == FILL_FREE && fill_state[1] == FILL_FREE))));
      claims: assert (stop || claim_count <= 4'd4);
    end
  end

  // Never more than READ_BOUND reads in flight, counting one waiting on AR
  always_comb begin
    if (rst_n && !first_cycle)
      assert (reads_open + 4'(axi_arvalid) <= 4'(READ_BOUND));
  end

endmodule
