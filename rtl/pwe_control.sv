// Engine control

module pwe_control
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Fence
  input  logic         fence_req,
  output logic         fence_ack,

  // Commit transfer
  input  logic         commit_req,
  output logic         commit_take,
  output logic         commit_refuse,
  input  logic [127:0] commit_key,
  input  logic [7:0]   commit_key_id,
  // Both bases are 64-byte aligned, so bits 5:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  commit_counter_base,
  input  logic [39:0]  commit_meta_base,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  core_status,
  output logic [15:0]  core_dropped,

  // Unit control
  output logic         hold_streams,
  output logic         halted,
  output logic         drop,
  output logic         close_open,
  output logic         meta_flush_req,
  input  logic         meta_flush_done,
  output logic         cc_flush_req,
  output logic         cc_flush_invalidate,
  input  logic         cc_flush_done,
  output logic         key_load,
  output logic [127:0] key_value,
  input  logic         key_ready,
  output logic [7:0]   key_id,
  output logic [39:0]  counter_base,
  output logic [39:0]  meta_base,

  // Unit state
  input  logic         ingress_idle,
  input  logic         cc_idle,
  input  logic         ks_idle,
  input  logic         wo_idle,
  input  logic         meta_idle,
  input  logic         wo_quiet,
  input  logic         wo_error,
  input  logic [6:0]   ingress_dropped,
  input  logic [5:0]   meta_dropped
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    META_FLUSH,
    SETTLE,
    COUNTER_FLUSH,
    QUIET,
    HALT_WAIT,
    DROP,
    KEY_LOAD,
    KEY_WAIT,
    FENCE_DONE
  } state_t;

  state_t state;
  state_t state_next;

  // Fence port register
  logic fence_request;
  logic fence_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_request <= 1'b0;
    end else begin
      fence_request <= fence_req;
    end
  end

  // Engine state
  logic         key_valid;
  logic         halt;
  logic         drop_pending;
  logic         error_seen;
  logic         refused;
  logic         fence_active;
  logic         commit_active;
  logic         idle_seen;
  logic [15:0]  dropped_count;
  logic [127:0] pending_key;
  logic [7:0]   pending_key_id;
  logic [39:6]  pending_counter_base;
  logic [39:6]  pending_meta_base;
  logic [7:0]   current_key_id;
  logic [39:6]  current_counter_base;
  logic [39:6]  current_meta_base;

  // Check idleness. While halted, the ingress and metadata units keep their work until the drop, so they are left out.
  logic all_idle;
  logic settled;
  logic settled_twice;

  assign all_idle = ingress_idle && cc_idle && ks_idle && wo_idle && meta_idle;
  assign settled = halt ? ks_idle && wo_idle && cc_idle : all_idle;
  assign settled_twice = settled && idle_seen;

  // Treat an error in this cycle like a halt already raised, so no flush or key load starts with it
  logic drop_due;

  assign drop_due = drop_pending || wo_error;

  // Sequence fences, commits and halts
  logic start_fence;
  logic take;
  logic refuse;
  logic late_refuse;
  logic apply;
  logic end_fence;

  always_comb begin
    state_next = state;
    start_fence = 1'b0;
    take = 1'b0;
    refuse = 1'b0;
    late_refuse = 1'b0;
    apply = 1'b0;
    end_fence = 1'b0;

    case (state)
      IDLE: begin
        if (drop_due) begin
          state_next = HALT_WAIT;
        end else if (fence_request) begin
          start_fence = 1'b1;
          state_next = DRAIN;
        end else if (commit_req) begin
          if (halt && commit_key_id == current_key_id) begin
            refuse = 1'b1;
          end else begin
            take = 1'b1;
            state_next = DRAIN;
          end
        end
      end

      // A drain entered during a halt skips the flushes, since the drop discarded that work
      DRAIN: begin
        if (drop_due) begin
          state_next = HALT_WAIT;
        end else if (halt) begin
          state_next = QUIET;
        end else if (settled_twice) begin
          state_next = META_FLUSH;
        end
      end

      META_FLUSH: begin
        if (drop_due) begin
          state_next = HALT_WAIT;
        end else if (meta_flush_done) begin
          state_next = SETTLE;
        end
      end

      SETTLE: begin
        if (drop_due) begin
          state_next = HALT_WAIT;
        end else if (settled_twice) begin
          state_next = COUNTER_FLUSH;
        end
      end

      COUNTER_FLUSH: begin
        if (drop_due) begin
          state_next = HALT_WAIT;
        end else if (cc_flush_done) begin
          state_next = QUIET;
        end
      end

      QUIET: begin
        if (drop_due) begin
          state_next = HALT_WAIT;
        end else if (settled_twice && wo_quiet) begin
          if (fence_active) begin
            state_next = FENCE_DONE;
          end else if (halt && pending_key_id == current_key_id) begin
            late_refuse = 1'b1;
            state_next = IDLE;
          end else begin
            state_next = KEY_LOAD;
          end
        end
      end

      HALT_WAIT: begin
        if (settled_twice) begin
          state_next = DROP;
        end
      end

      DROP: begin
        if (fence_active || commit_active) begin
          state_next = QUIET;
        end else begin
          state_next = IDLE;
        end
      end

      // key_ready falls in the cycle after key_load
      KEY_LOAD: begin
        state_next = KEY_WAIT;
      end

      KEY_WAIT: begin
        if (key_ready) begin
          apply = 1'b1;
          state_next = IDLE;
        end
      end

      FENCE_DONE: begin
        if (!fence_request) begin
          end_fence = 1'b1;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Count idle cycles within one state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= settled && state_next == state;
    end
  end

  // Track the operation in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_active <= 1'b0;
      commit_active <= 1'b0;
      fence_acknowledge <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (start_fence) begin
        fence_active <= 1'b1;
      end else if (end_fence) begin
        fence_active <= 1'b0;
      end
      fence_acknowledge <= state_next == FENCE_DONE;
      if (take) begin
        commit_active <= 1'b1;
      end else if (apply || late_refuse) begin
        commit_active <= 1'b0;
      end
      if (refuse || late_refuse) begin
        refused <= 1'b1;
      end else if (take) begin
        refused <= 1'b0;
      end
    end
  end

  // Copy the snapshot when the commit is taken
  always_ff @(posedge clk) begin
    if (take) begin
      pending_key <= commit_key;
      pending_key_id <= commit_key_id;
      pending_counter_base <= commit_counter_base[39:6];
      pending_meta_base <= commit_meta_base[39:6];
    end
  end

  // Switch to the new key once it is expanded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      current_key_id <= KEY_ID_INVALID;
      current_counter_base <= '0;
      current_meta_base <= '0;
    end else if (apply) begin
      key_valid <= 1'b1;
      current_key_id <= pending_key_id;
      current_counter_base <= pending_counter_base;
      current_meta_base <= pending_meta_base;
    end
  end

  // Halt on an error response and leave it with an applied commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt <= 1'b0;
      error_seen <= 1'b0;
      drop_pending <= 1'b0;
      close_open <= 1'b0;
    end else begin
      close_open <= wo_error || state_next == KEY_LOAD;
      // An error after the drain keeps the halt, because its drop is still to come
      if (wo_error) begin
        halt <= 1'b1;
        error_seen <= 1'b1;
      end else if (apply && !drop_pending) begin
        halt <= 1'b0;
        error_seen <= 1'b0;
      end
      if (wo_error) begin
        drop_pending <= 1'b1;
      end else if (state == DROP) begin
        drop_pending <= 1'b0;
      end
    end
  end

  // Count dropped writebacks, saturating
  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped_count} + {10'b0, ingress_dropped} + {11'b0, meta_dropped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (apply) begin
      dropped_count <= '0;
    end else if (state == DROP) begin
      dropped_count <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  // Hold the streams as soon as a fence or commit is seen, so that none slips in between the key change and a waiting fence
  assign hold_streams = state != IDLE || !key_valid || halt || fence_request || commit_req;

  // Drive the units
  assign halted = halt;
  assign drop = state == DROP;
  assign meta_flush_req = state == META_FLUSH;
  assign cc_flush_req = state == COUNTER_FLUSH;
  assign cc_flush_invalidate = commit_active;
  assign key_load = state == KEY_LOAD;
  assign key_value = pending_key;
  assign key_id = current_key_id;
  assign counter_base = {current_counter_base, 6'b000000};
  assign meta_base = {current_meta_base, 6'b000000};
  assign commit_take = take;
  assign commit_refuse = refuse;
  assign fence_ack = fence_acknowledge && rst_n;

  // Report status
  always_comb begin
    core_status = '0;
    core_status[STATUS_KEY_VALID] = key_valid;
    core_status[STATUS_COMMIT_BUSY] = commit_active;
    core_status[STATUS_COMMIT_REFUSED] = refused;
    core_status[STATUS_HALTED] = halt;
    core_status[STATUS_FENCE_ACTIVE] = fence_active || fence_request;
    core_status[STATUS_ERROR] = error_seen;
  end

  assign core_dropped = dropped_count;

endmodule
