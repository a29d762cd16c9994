// Engine control

module pwe_control
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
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

  // One-hot state
  // Each state is a flop of its own, so the state outputs leave the unit straight from a register and the idle inputs from the
  // other units reach each next-state bit through few gates.
  localparam int IDLE = 0;
  localparam int DRAIN = 1;
  localparam int META_FLUSH = 2;
  localparam int SETTLE = 3;
  localparam int COUNTER_FLUSH = 4;
  localparam int QUIET = 5;
  localparam int HALT_WAIT = 6;
  localparam int DROP = 7;
  localparam int KEY_LOAD = 8;
  localparam int KEY_WAIT = 9;
  localparam int FENCE_DONE = 10;
  localparam int STATES = 11;

  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;

  // Fence port register
  logic fence_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_request <= 1'b0;
    end else begin
      fence_request <= fence_req;
    end
  end

  // Engine state
  logic              key_valid;
  logic              halt;
  logic              drop_pending;
  logic              error_seen;
  logic              refused;
  logic              fence_active;
  logic              commit_active;
  logic              settled_previous;
  logic [STATES-1:0] state_previous;
  logic [15:0]       dropped_count;
  logic [127:0]      pending_key;
  logic [7:0]        pending_key_id;
  logic [39:6]       pending_counter_base;
  logic [39:6]       pending_meta_base;
  logic [7:0]        current_key_id;
  logic [39:6]       current_counter_base;
  logic [39:6]       current_meta_base;
  logic              compare_halt_n;
  logic [7:0]        compare_key_id_n;

  // Check idleness. While halted, the ingress and metadata units keep their work until the drop, so they are left out.
  logic all_idle;
  logic settled;
  logic settled_twice;

  assign all_idle = ingress_idle && cc_idle && ks_idle && wo_idle && meta_idle;
  assign settled = halt ? ks_idle && wo_idle && cc_idle : all_idle;
  assign settled_twice = settled && settled_previous && state == state_previous;

  // Treat an error in this cycle like a halt already raised, so no flush or key load starts with it
  logic drop_due;
  logic draining;
  logic proceed;

  assign drop_due = drop_pending || wo_error;
  assign draining = state[IDLE] || state[DRAIN] || state[META_FLUSH] || state[SETTLE] || state[COUNTER_FLUSH] || state[QUIET];
  assign proceed = !drop_due;

  // Compare key IDs for a refusal
  logic same_id_halted;
  logic pending_id_halted;

  assign same_id_halted = !compare_halt_n && commit_key_id == ~compare_key_id_n;
  assign pending_id_halted = !compare_halt_n && pending_key_id == ~compare_key_id_n;

  // Decide the steps of fences, commits and halts
  logic start_fence;
  logic take;
  logic refuse;
  logic quiet_done;
  logic late_refuse;
  logic load_key;
  logic start_drop;
  logic apply;
  logic end_fence;

  assign start_fence = state[IDLE] && proceed && fence_request;
  assign take = state[IDLE] && proceed && !fence_request && commit_req && !same_id_halted;
  assign refuse = state[IDLE] && proceed && !fence_request && commit_req && same_id_halted;
  assign quiet_done = state[QUIET] && proceed && settled_twice && wo_quiet;
  assign late_refuse = quiet_done && !fence_active && pending_id_halted;
  assign load_key = quiet_done && !fence_active && !pending_id_halted;
  assign start_drop = state[HALT_WAIT] && settled_twice;
  assign apply = state[KEY_WAIT] && key_ready;
  assign end_fence = state[FENCE_DONE] && !fence_request;

  // Find the next state
  // A drain entered during a halt skips the flushes, since the drop discarded that work. key_ready falls in the cycle after
  // key_load.
  always_comb begin
    state_next = '0;
    state_next[IDLE] = state[IDLE] && proceed && !fence_request && !take || late_refuse || apply || end_fence ||
                       state[DROP] && !fence_active && !commit_active;
    state_next[DRAIN] = start_fence || take || state[DRAIN] && proceed && !halt && !settled_twice;
    state_next[META_FLUSH] = state[DRAIN] && proceed && !halt && settled_twice ||
                             state[META_FLUSH] && proceed && !meta_flush_done;
    state_next[SETTLE] = state[META_FLUSH] && proceed && meta_flush_done || state[SETTLE] && proceed && !settled_twice;
    state_next[COUNTER_FLUSH] = state[SETTLE] && proceed && settled_twice || state[COUNTER_FLUSH] && proceed && !cc_flush_done;
    state_next[QUIET] = state[DRAIN] && proceed && halt || state[COUNTER_FLUSH] && proceed && cc_flush_done ||
                        state[QUIET] && proceed && !(settled_twice && wo_quiet) || state[DROP] && (fence_active || commit_active);
    state_next[HALT_WAIT] = draining && drop_due || state[HALT_WAIT] && !settled_twice;
    state_next[DROP] = start_drop;
    state_next[KEY_LOAD] = load_key;
    state_next[KEY_WAIT] = state[KEY_LOAD] || state[KEY_WAIT] && !key_ready;
    state_next[FENCE_DONE] = quiet_done && fence_active || state[FENCE_DONE] && fence_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATES'(1) << IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Remember the last cycle's state and idleness
  // Comparing the registered state, not state_next, keeps the idle inputs off a second pass through the next-state logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_previous <= 1'b0;
      state_previous <= STATES'(1) << IDLE;
    end else begin
      settled_previous <= settled;
      state_previous <= state;
    end
  end

  // Track the operation in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_active <= 1'b0;
      commit_active <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (start_fence) begin
        fence_active <= 1'b1;
      end else if (end_fence) begin
        fence_active <= 1'b0;
      end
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
  logic pending_clock;

  pwe_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_key <= commit_key;
    pending_key_id <= commit_key_id;
    pending_counter_base <= commit_counter_base[39:6];
    pending_meta_base <= commit_meta_base[39:6];
  end

  // Switch to the new key once it is expanded
  // The inverted key ID for the refusal checks loads with it. Synthesis merges a plain copy with current_key_id, whose
  // long nets to the other units would then sit on the path into the snapshot registers.
  logic current_clock;

  pwe_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (!rst_n || apply),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      current_key_id <= KEY_ID_INVALID;
      current_counter_base <= '0;
      current_meta_base <= '0;
      compare_key_id_n <= ~KEY_ID_INVALID;
    end else begin
      key_valid <= 1'b1;
      current_key_id <= pending_key_id;
      current_counter_base <= pending_counter_base;
      current_meta_base <= pending_meta_base;
      compare_key_id_n <= ~pending_key_id;
    end
  end

  // Keep an inverted copy of the halt for the refusal checks, for the same reason
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_halt_n <= 1'b1;
    end else if (wo_error) begin
      compare_halt_n <= 1'b0;
    end else if (apply && !drop_pending) begin
      compare_halt_n <= 1'b1;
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
      close_open <= wo_error || load_key;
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
      end else if (state[DROP]) begin
        drop_pending <= 1'b0;
      end
    end
  end

  // Count dropped writebacks, saturating
  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped_count} + {10'b0, ingress_dropped} + {11'b0, meta_dropped};

  logic dropped_clock;

  pwe_clock_gate u_dropped_gate (
    .clk     (clk),
    .enable  (!rst_n || apply || state[DROP]),
    .scan_en (scan_en),
    .gclk    (dropped_clock)
  );

  always_ff @(posedge dropped_clock) begin
    if (!rst_n || apply) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  // Hold the streams as soon as a fence or commit is seen, so that none slips in between the key change and a waiting fence
  assign hold_streams = !state[IDLE] || !key_valid || halt || fence_request || commit_req;

  // Drive the units
  assign halted = halt;
  assign drop = state[DROP];
  assign meta_flush_req = state[META_FLUSH];
  assign cc_flush_req = state[COUNTER_FLUSH];
  assign cc_flush_invalidate = commit_active;
  assign key_load = state[KEY_LOAD];
  assign key_value = pending_key;
  assign key_id = current_key_id;
  assign counter_base = {current_counter_base, 6'b000000};
  assign meta_base = {current_meta_base, 6'b000000};
  assign commit_take = take;
  assign commit_refuse = refuse;

  // Leave fence_ack ungated, because the top level gates it with a port reset of its own
  assign fence_ack = state[FENCE_DONE];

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
