// Configuration transfer

module pwe_config_sync
  import pwe_pkg::*;
(
  // Ring side
  input  logic         ring_clk,
  input  logic         scan_en,
  input  logic         ring_rst_n,
  input  logic         core_rst_async_n,
  input  logic         reg_commit_write,
  input  logic [127:0] reg_key,
  input  logic [7:0]   reg_key_id,
  input  logic [39:0]  reg_counter_base,
  input  logic [39:0]  reg_meta_base,
  output logic [15:0]  ring_status,
  output logic [15:0]  ring_dropped,

  // Core side
  input  logic         clk,
  input  logic         rst_n,
  output logic         commit_req,
  input  logic         commit_take,
  input  logic         commit_refuse,
  output logic [127:0] commit_key,
  output logic [7:0]   commit_key_id,
  output logic [39:0]  commit_counter_base,
  output logic [39:0]  commit_meta_base,
  input  logic [15:0]  core_status,
  input  logic [15:0]  core_dropped
);

  // Handshake flops of both sides
  logic transfer_request;
  logic transfer_ack;
  logic transfer_refused;
  logic status_request;
  logic status_ack;

  // Synchronize into the ring domain
  logic core_reset_seen;
  logic ack_seen;
  logic status_request_seen;

  // The core reset synchronizer has no reset of its own, so it still sees the core reset while the ring is in reset.
  logic core_reset_pin_seen_n;

  pwe_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_rst_async_n),
    .q     (core_reset_pin_seen_n)
  );

  assign core_reset_seen = !core_reset_pin_seen_n;

  // Clear the commit handshake only when both resets are asserted, so a commit in transfer survives a ring reset
  logic both_resets;

  assign both_resets = !ring_rst_n && core_reset_seen;

  pwe_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (!both_resets),
    .d     (transfer_ack),
    .q     (ack_seen)
  );

  pwe_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // Synchronize into the core domain
  logic request_seen;
  logic status_ack_seen;

  // The core answers a request even in reset, so this synchronizer and the acknowledge ignore rst_n
  pwe_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (transfer_request),
    .q     (request_seen)
  );

  pwe_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // Ring side state
  logic         transfer_start;
  logic         ack_previous;
  logic         core_reset_flag;
  logic         refused;
  logic         last_valid;
  logic [127:0] last_key;
  logic [7:0]   last_key_id;
  logic [39:6]  last_counter_base;
  logic [127:0] snapshot_key;
  logic [7:0]   snapshot_key_id;
  logic [39:0]  snapshot_counter_base;
  logic [39:0]  snapshot_meta_base;
  logic [15:0]  status_captured;
  logic [15:0]  dropped_captured;
  logic         status_valid;
  logic [1:0]   status_wait;

  // Read the core status taken since the last core reset
  logic core_halted;
  logic core_key_valid;
  logic core_reset_since_commit;

  assign core_halted = status_valid && status_captured[STATUS_HALTED];
  assign core_key_valid = status_valid && status_captured[STATUS_KEY_VALID];

  // Hide the flag in the cycle before the core's key clears it
  assign core_reset_since_commit = core_reset_flag && !core_key_valid;

  // Check the commit rules
  logic transfer_busy;
  logic same_id;
  logic same_key;
  logic same_counter_base;
  logic refuse;
  logic accept;

  assign transfer_busy = transfer_start || transfer_request || ack_seen;
  assign same_id = reg_key_id == last_key_id;
  assign same_key = reg_key == last_key;
  assign same_counter_base = reg_counter_base[39:6] == last_counter_base;

  always_comb begin
    refuse = 1'b0;
    if (reg_key_id == KEY_ID_INVALID) begin
      refuse = 1'b1;
    end
    if (transfer_busy) begin
      refuse = 1'b1;
    end
    if (last_valid && same_id && (core_reset_since_commit || core_reset_seen || core_halted)) begin
      refuse = 1'b1;
    end
    if (last_valid && same_key && (!same_id || !same_counter_base)) begin
      refuse = 1'b1;
    end
  end

  assign accept = reg_commit_write && !refuse;

  // Classify the acknowledge
  logic ack_rise;
  logic acknowledged;
  logic core_refused;

  assign ack_rise = ack_seen && !ack_previous;
  assign acknowledged = ack_rise && !transfer_refused;
  assign core_refused = ack_rise && transfer_refused;

  // Load the snapshot
  // The snapshot and the held status words keep their hold selects and plain clocks, because the sign-off's crossing
  // table names them as the held words between the clocks.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      snapshot_key <= reg_key;
      snapshot_key_id <= reg_key_id;
      snapshot_counter_base <= reg_counter_base;
      snapshot_meta_base <= reg_meta_base;
    end
  end

  // Raise the request one cycle after the snapshot settles, and drop it when the core has answered
  always_ff @(posedge ring_clk) begin
    if (both_resets) begin
      transfer_start <= 1'b0;
      transfer_request <= 1'b0;
      ack_previous <= 1'b0;
    end else begin
      transfer_start <= accept;
      ack_previous <= ack_seen;
      if (transfer_start) begin
        transfer_request <= 1'b1;
      end else if (ack_seen) begin
        transfer_request <= 1'b0;
      end
    end
  end

  // Remember the configuration that the core applied
  logic last_clock;

  pwe_clock_gate u_last_gate (
    .clk     (ring_clk),
    .enable  (acknowledged),
    .scan_en (scan_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_key <= snapshot_key;
    last_key_id <= snapshot_key_id;
    last_counter_base <= snapshot_counter_base[39:6];
  end

  // Forget it only when both resets are asserted together
  always_ff @(posedge ring_clk) begin
    if (both_resets) begin
      last_valid <= 1'b0;
    end else if (acknowledged) begin
      last_valid <= 1'b1;
    end
  end

  // Flag a core reset since the last committed configuration.
  // A key in the core status also clears the flag. That key is never older than the reset, because the core drops its key and
  // status_valid falls with core_reset_seen.
  always_ff @(posedge ring_clk) begin
    if (core_reset_seen) begin
      core_reset_flag <= 1'b1;
    end else if (acknowledged || core_key_valid) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Keep the refusal until the next accepted commit
  always_ff @(posedge ring_clk) begin
    if (both_resets) begin
      refused <= 1'b0;
    end else if (accept) begin
      refused <= 1'b0;
    end else if (reg_commit_write || core_refused) begin
      refused <= 1'b1;
    end
  end

  // Capture the core status
  logic status_capture;

  assign status_capture = status_request_seen && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

  logic [15:0] status_hold;
  logic [15:0] dropped_hold;
  logic        captured_clock;

  pwe_clock_gate u_captured_gate (
    .clk     (ring_clk),
    .enable  (status_capture),
    .scan_en (scan_en),
    .gclk    (captured_clock)
  );

  always_ff @(posedge captured_clock) begin
    status_captured <= status_hold;
    dropped_captured <= dropped_hold;
  end

  // Discard status taken before or during a core reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_reset_seen) begin
      status_valid <= 1'b0;
    end else if (status_capture) begin
      status_valid <= 1'b1;
    end
  end

  // Stay busy until the ring holds status sampled after the acknowledge.
  // The first capture after the acknowledge may carry an older sample, so two are counted.
  always_ff @(posedge ring_clk) begin
    if (core_reset_seen) begin
      status_wait <= 2'd0;
    end else if (ack_rise) begin
      status_wait <= 2'd2;
    end else if (status_capture && status_wait != 2'd0) begin
      status_wait <= status_wait - 2'd1;
    end
  end

  // Assemble the ring status
  logic [15:0] core_view;

  assign core_view = status_valid ? status_captured : 16'h0000;

  always_comb begin
    ring_status = '0;
    ring_status[STATUS_KEY_VALID] = core_view[STATUS_KEY_VALID];
    ring_status[STATUS_COMMIT_BUSY] = transfer_busy || status_wait != 2'd0 || core_view[STATUS_COMMIT_BUSY];
    ring_status[STATUS_COMMIT_REFUSED] = refused || core_view[STATUS_COMMIT_REFUSED];
    ring_status[STATUS_HALTED] = core_view[STATUS_HALTED];
    ring_status[STATUS_CORE_RESET] = core_reset_since_commit;
    ring_status[STATUS_FENCE_ACTIVE] = core_view[STATUS_FENCE_ACTIVE];
    ring_status[STATUS_ERROR] = core_view[STATUS_ERROR];
  end

  assign ring_dropped = status_valid ? dropped_captured : 16'h0000;

  // Answer the request on the core side, in reset as a refusal.
  // Only the refusal flag reads rst_n when the core takes, so a reset that falls at that edge yields one consistent outcome,
  // and the flag then holds until the ring node drops the request.
  logic answer;

  assign answer = request_seen && !transfer_ack && (commit_take || commit_refuse || !rst_n);

  always_ff @(posedge clk) begin
    if (answer) begin
      transfer_ack <= 1'b1;
    end else if (!request_seen) begin
      transfer_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!transfer_ack) begin
      transfer_refused <= !(commit_take && rst_n);
    end
  end

  // Pass the snapshot as held data, stable while commit_req is high
  assign commit_req = request_seen && !transfer_ack;
  assign commit_key = snapshot_key;
  assign commit_key_id = snapshot_key_id;
  assign commit_counter_base = snapshot_counter_base;
  assign commit_meta_base = snapshot_meta_base;

  // Hold the core status for the ring
  logic status_load;

  assign status_load = !status_request && !status_ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= core_status;
      dropped_hold <= core_dropped;
    end
  end

endmodule
