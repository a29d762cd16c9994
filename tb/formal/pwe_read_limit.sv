// Read limit proof harness

module pwe_read_limit (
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

  // Never more than four reads in flight, counting one waiting on AR
  always_comb begin
    if (rst_n && !first_cycle)
      assert (reads_open + 4'(axi_arvalid) <= 4'd4);
  end

endmodule
