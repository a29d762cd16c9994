// Protected writeback engine

module pwe
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Sector stream
  input  logic         cmp_sec_valid,
  output logic         cmp_sec_ready,
  input  logic [39:0]  cmp_sec_addr,
  input  logic [127:0] cmp_sec_data,

  // Metadata stream
  input  logic         cmp_meta_valid,
  output logic         cmp_meta_ready,
  input  logic [31:0]  cmp_meta_data,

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
  input  logic [1:0]   axi_bresp,

  // AXI read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Fence
  input  logic         fence_req,
  output logic         fence_ack,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic ring_rst_sync_n;

  pwe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  pwe_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // Port reset synchronizers
  // Each gates only the handshake outputs near it, so the core reset tree stays off the paths to the pins. A port reset may
  // release one edge apart from core_rst_n, which is harmless because every gated register is still clear for one cycle after the
  // core reset releases.
  logic port_rst_n;
  logic fence_rst_n;

  pwe_reset_sync u_port_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (port_rst_n)
  );

  pwe_reset_sync u_fence_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (fence_rst_n)
  );

  // Ring registers
  logic         reg_commit_write;
  logic [127:0] reg_key;
  logic [7:0]   reg_key_id;
  logic [39:0]  reg_counter_base;
  logic [39:0]  reg_meta_base;
  logic [15:0]  ring_status;
  logic [15:0]  ring_dropped;

  pwe_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .reg_commit_write (reg_commit_write),
    .reg_key          (reg_key),
    .reg_key_id       (reg_key_id),
    .reg_counter_base (reg_counter_base),
    .reg_meta_base    (reg_meta_base),
    .status           (ring_status),
    .dropped          (ring_dropped)
  );

  // Configuration transfer
  logic         commit_req;
  logic         commit_take;
  logic         commit_refuse;
  logic [127:0] commit_key;
  logic [7:0]   commit_key_id;
  logic [39:0]  commit_counter_base;
  logic [39:0]  commit_meta_base;
  logic [15:0]  core_status;
  logic [15:0]  core_dropped;

  pwe_config_sync u_config_sync (
    .ring_clk            (ring_clk),
    .scan_en             (scan_en),
    .ring_rst_n          (ring_rst_sync_n),
    .core_rst_async_n    (rst_n),
    .reg_commit_write    (reg_commit_write),
    .reg_key             (reg_key),
    .reg_key_id          (reg_key_id),
    .reg_counter_base    (reg_counter_base),
    .reg_meta_base       (reg_meta_base),
    .ring_status         (ring_status),
    .ring_dropped        (ring_dropped),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .commit_req          (commit_req),
    .commit_take         (commit_take),
    .commit_refuse       (commit_refuse),
    .commit_key          (commit_key),
    .commit_key_id       (commit_key_id),
    .commit_counter_base (commit_counter_base),
    .commit_meta_base    (commit_meta_base),
    .core_status         (core_status),
    .core_dropped        (core_dropped)
  );

  // Control
  logic         unit_fence_ack;
  logic         hold_streams;
  logic         halted;
  logic         drop;
  logic         close_open;
  logic         meta_flush_req;
  logic         meta_flush_done;
  logic         cc_flush_req;
  logic         cc_flush_invalidate;
  logic         cc_flush_done;
  logic         key_load;
  logic [127:0] key_value;
  logic         key_ready;
  logic [7:0]   key_id;
  logic [39:0]  counter_base;
  logic [39:0]  meta_base;
  logic         ingress_idle;
  logic         cc_idle;
  logic         ks_idle;
  logic         wo_idle;
  logic         meta_idle;
  logic         wo_quiet;
  logic         wo_error;
  logic [6:0]   ingress_dropped;
  logic [5:0]   meta_dropped;

  pwe_control u_control (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .fence_req           (fence_req),
    .fence_ack           (unit_fence_ack),
    .commit_req          (commit_req),
    .commit_take         (commit_take),
    .commit_refuse       (commit_refuse),
    .commit_key          (commit_key),
    .commit_key_id       (commit_key_id),
    .commit_counter_base (commit_counter_base),
    .commit_meta_base    (commit_meta_base),
    .core_status         (core_status),
    .core_dropped        (core_dropped),
    .hold_streams        (hold_streams),
    .halted              (halted),
    .drop                (drop),
    .close_open          (close_open),
    .meta_flush_req      (meta_flush_req),
    .meta_flush_done     (meta_flush_done),
    .cc_flush_req        (cc_flush_req),
    .cc_flush_invalidate (cc_flush_invalidate),
    .cc_flush_done       (cc_flush_done),
    .key_load            (key_load),
    .key_value           (key_value),
    .key_ready           (key_ready),
    .key_id              (key_id),
    .counter_base        (counter_base),
    .meta_base           (meta_base),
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

  // Ingress, writeback queue and resolved queue
  logic         unit_sec_ready;
  logic         unit_meta_ready;
  logic         sb_push_valid;
  logic         sb_push_ready;
  logic [127:0] sb_push_data;
  logic [8:0]   sb_free;
  logic         meta_in_valid;
  logic         meta_in_ready;
  logic [31:0]  meta_in_data;
  logic         wbq_valid;
  logic         wbq_ready;
  logic [33:0]  wbq_block;
  logic [1:0]   wbq_first;
  logic [2:0]   wbq_count;
  logic [6:0]   look_distance;
  logic         look_valid;
  logic [33:0]  look_block;
  logic         res_valid;
  logic [33:0]  res_block;
  logic [1:0]   res_first;
  logic [2:0]   res_count;
  logic         res_source;
  logic         res_merge;
  logic [55:0]  res_counter;
  logic [3:0]   rq_free;
  logic         rq_valid;
  logic         rq_ready;
  logic [33:0]  rq_block;
  logic [1:0]   rq_first;
  logic [2:0]   rq_count;
  logic         rq_source;
  logic         rq_merge;
  logic [55:0]  rq_counter;

  pwe_ingress u_ingress (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .cmp_sec_valid   (cmp_sec_valid),
    .cmp_sec_ready   (unit_sec_ready),
    .cmp_sec_addr    (cmp_sec_addr),
    .cmp_sec_data    (cmp_sec_data),
    .cmp_meta_valid  (cmp_meta_valid),
    .cmp_meta_ready  (unit_meta_ready),
    .cmp_meta_data   (cmp_meta_data),
    .hold_streams    (hold_streams),
    .drop            (drop),
    .ingress_idle    (ingress_idle),
    .ingress_dropped (ingress_dropped),
    .sb_push_valid   (sb_push_valid),
    .sb_push_ready   (sb_push_ready),
    .sb_push_data    (sb_push_data),
    .sb_free         (sb_free),
    .meta_in_valid   (meta_in_valid),
    .meta_in_ready   (meta_in_ready),
    .meta_in_data    (meta_in_data),
    .wbq_valid       (wbq_valid),
    .wbq_ready       (wbq_ready),
    .wbq_block       (wbq_block),
    .wbq_first       (wbq_first),
    .wbq_count       (wbq_count),
    .look_distance   (look_distance),
    .look_valid      (look_valid),
    .look_block      (look_block),
    .res_valid       (res_valid),
    .res_block       (res_block),
    .res_first       (res_first),
    .res_count       (res_count),
    .res_source      (res_source),
    .res_merge       (res_merge),
    .res_counter     (res_counter),
    .rq_free         (rq_free),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_block        (rq_block),
    .rq_first        (rq_first),
    .rq_count        (rq_count),
    .rq_source       (rq_source),
    .rq_merge        (rq_merge),
    .rq_counter      (rq_counter)
  );

  // Sector buffer
  logic         sb_pop;
  logic [127:0] sb_pop_data;

  pwe_sector_buffer u_sector_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .drop        (drop),
    .push_valid  (sb_push_valid),
    .push_ready  (sb_push_ready),
    .push_data   (sb_push_data),
    .free        (sb_free),
    .pop         (sb_pop),
    .pop_data    (sb_pop_data)
  );

  // Metadata assembly
  logic         meta_req_valid;
  logic         meta_req_ready;
  logic [33:0]  meta_req_block;
  logic         meta_req_merge;
  logic         stage_write;
  logic [2:0]   stage_index;
  logic [63:0]  stage_word;
  logic [15:0]  stage_mask;
  logic         stage_free;

  pwe_meta_assembly u_meta_assembly (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .meta_base       (meta_base),
    .halted          (halted),
    .drop            (drop),
    .meta_flush_req  (meta_flush_req),
    .meta_flush_done (meta_flush_done),
    .meta_idle       (meta_idle),
    .meta_dropped    (meta_dropped),
    .in_valid        (meta_in_valid),
    .in_ready        (meta_in_ready),
    .in_data         (meta_in_data),
    .req_valid       (meta_req_valid),
    .req_ready       (meta_req_ready),
    .req_block       (meta_req_block),
    .req_merge       (meta_req_merge),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_word      (stage_word),
    .stage_mask      (stage_mask),
    .stage_free      (stage_free)
  );

  // Counter cache
  logic         fill_valid;
  logic         fill_ready;
  logic [39:0]  fill_addr;
  logic [FILL_INDEX_WIDTH-1:0] fill_index;
  logic [FILL_REGISTERS-1:0]   fill_cancel;
  logic         fill_beat_valid;
  logic [FILL_INDEX_WIDTH-1:0] fill_beat_index;
  logic [127:0] fill_beat_data;
  logic         fill_beat_error;
  logic         cwb_free;
  logic         cwb_beat_valid;
  logic [39:0]  cwb_addr;
  logic [127:0] cwb_beat_data;

  pwe_counter_cache u_counter_cache (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (core_rst_n),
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
    .wbq_ready        (wbq_ready),
    .wbq_block        (wbq_block),
    .wbq_first        (wbq_first),
    .wbq_count        (wbq_count),
    .look_distance    (look_distance),
    .look_valid       (look_valid),
    .look_block       (look_block),
    .meta_valid       (meta_req_valid),
    .meta_ready       (meta_req_ready),
    .meta_block       (meta_req_block),
    .meta_merge       (meta_req_merge),
    .rq_free          (rq_free),
    .res_valid        (res_valid),
    .res_block        (res_block),
    .res_first        (res_first),
    .res_count        (res_count),
    .res_source       (res_source),
    .res_merge        (res_merge),
    .res_counter      (res_counter),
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

  // Keystream
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_source;
  logic [33:0]  desc_block;
  logic [1:0]   desc_first;
  logic [2:0]   desc_count;
  logic         desc_merge;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;

  pwe_keystream u_keystream (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .halted      (halted),
    .key_load    (key_load),
    .key_value   (key_value),
    .key_ready   (key_ready),
    .ks_idle     (ks_idle),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_block    (rq_block),
    .rq_first    (rq_first),
    .rq_count    (rq_count),
    .rq_source   (rq_source),
    .rq_merge    (rq_merge),
    .rq_counter  (rq_counter),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_source (desc_source),
    .desc_block  (desc_block),
    .desc_first  (desc_first),
    .desc_count  (desc_count),
    .desc_merge  (desc_merge),
    .ks_valid    (ks_valid),
    .ks_ready    (ks_ready),
    .ks_data     (ks_data)
  );

  // Write-out and AXI
  logic         unit_awvalid;
  logic         unit_wvalid;
  logic         unit_bready;
  logic         unit_arvalid;
  logic         unit_rready;

  pwe_writeout u_writeout (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .halted          (halted),
    .wo_idle         (wo_idle),
    .wo_quiet        (wo_quiet),
    .wo_error        (wo_error),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_source     (desc_source),
    .desc_block      (desc_block),
    .desc_first      (desc_first),
    .desc_count      (desc_count),
    .desc_merge      (desc_merge),
    .ks_valid        (ks_valid),
    .ks_ready        (ks_ready),
    .ks_data         (ks_data),
    .sb_pop          (sb_pop),
    .sb_pop_data     (sb_pop_data),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_word      (stage_word),
    .stage_mask      (stage_mask),
    .stage_free      (stage_free),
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
    .axi_awvalid     (unit_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (unit_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (unit_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (unit_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (unit_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // Gate the handshake outputs with the port resets
  assign cmp_sec_ready = unit_sec_ready & port_rst_n;
  assign cmp_meta_ready = unit_meta_ready & port_rst_n;
  assign axi_awvalid = unit_awvalid & port_rst_n;
  assign axi_wvalid = unit_wvalid & port_rst_n;
  assign axi_bready = unit_bready & port_rst_n;
  assign axi_arvalid = unit_arvalid & port_rst_n;
  assign axi_rready = unit_rready & port_rst_n;
  assign fence_ack = unit_fence_ack & fence_rst_n;

  // Scan outputs are stitched after synthesis
  assign scan_out = 16'h0000;

endmodule
