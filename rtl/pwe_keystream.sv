// Keystream unit

module pwe_keystream #(
  parameter int ENGINES = pwe_pkg::ENGINES,
  parameter int SBOX_TABLE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         halted,

  // Key
  input  logic         key_load,
  input  logic [127:0] key_value,
  output logic         key_ready,
  output logic         ks_idle,

  // Resolved writebacks
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [33:0]  rq_block,
  input  logic [1:0]   rq_first,
  input  logic [2:0]   rq_count,
  input  logic         rq_source,
  input  logic         rq_merge,
  input  logic [55:0]  rq_counter,

  // Descriptors to the write-out
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_source,
  output logic [33:0]  desc_block,
  output logic [1:0]   desc_first,
  output logic [2:0]   desc_count,
  output logic         desc_merge,

  // Keystream to the write-out
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [127:0] ks_data
);

  // Round keys
  logic [10:0][127:0] round_keys;

  pwe_key_schedule #(
    .SBOX_TABLE (SBOX_TABLE)
  ) u_key_schedule (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .key_load   (key_load),
    .key_value  (key_value),
    .key_ready  (key_ready),
    .round_keys (round_keys)
  );

  // Engine handshake
  logic [ENGINES-1:0]        engine_load_ready;
  logic [ENGINES-1:0]        engine_ready_next;
  logic [ENGINES-1:0]        engine_idle_next;
  logic [ENGINES-1:0]        engine_load;
  logic [ENGINES-1:0]        engine_out_valid;
  logic [ENGINES-1:0]        engine_out_take;
  logic [ENGINES-1:0][127:0] engine_out_data;
  logic [ENGINES-1:0]        dispatch_engine;
  logic [ENGINES-1:0]        dispatch_engine_next;
  logic [ENGINES-1:0]        collect_engine;

  // Dispatch register
  logic         dispatch_valid;
  logic         dispatch_valid_next;
  logic         dispatch_source;
  logic [35:0]  dispatch_address;
  logic [55:0]  dispatch_counter;
  logic [127:0] dispatch_block;
  logic         target_ready;
  logic         target_ready_next;
  logic         dispatch_leave;
  logic         dispatch_free;
  logic         dispatch_open;

  assign target_ready = |(dispatch_engine & engine_load_ready);
  assign dispatch_leave = dispatch_valid & ~halted & target_ready;
  assign dispatch_free = ~dispatch_valid | dispatch_leave;
  assign dispatch_open = dispatch_free & ~halted & key_ready;
  assign dispatch_block = {7'd0, dispatch_source, 24'd0, dispatch_address, 4'd0, dispatch_counter};

  // Partly dispatched writeback, holding its next job
  logic        current_valid;
  logic        current_valid_next;
  logic [33:0] current_block;
  logic [1:0]  current_sector;
  logic [2:0]  current_remaining;
  logic        current_source;
  logic        current_previous;
  logic [55:0] current_counter;
  logic [55:0] current_job_counter;

  // Decrement the counter for a merge's first four jobs. A bit flips when every bit below it is clear, found by a
  // prefix OR in three levels of four-input gates. Each level is kept as a net, because synthesis otherwise folds the
  // tree into a chain of about 22 gates, as it does with the adder for "- 1".
  logic [55:0] lower_set [4];

  assign lower_set[0] = {current_counter[54:0], 1'b0};

  for (genvar level = 0; level < 3; level++) begin : g_lower
    localparam int STEP = 4 ** level;

    (* keep *)
    logic [55:0] spread;

    assign spread = lower_set[level] | (lower_set[level] << STEP) | (lower_set[level] << (2 * STEP))
                  | (lower_set[level] << (3 * STEP));
    assign lower_set[level + 1] = spread;
  end

  assign current_job_counter = current_counter ^ ({56{current_previous}} & ~lower_set[3]);

  // Descriptor register and its skid register
  logic        head_valid;
  logic        head_valid_next;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_source;
  logic [33:0] skid_block;
  logic [1:0]  skid_first;
  logic [2:0]  skid_count;
  logic        skid_merge;
  logic        desc_pop;

  // Take a writeback when the dispatch register, the current writeback and the skid register are all free. The flag
  // is registered from their next state, so rq_ready leaves this unit two gates after its flops.
  logic rq_open;
  logic rq_open_next;
  logic rq_take;
  logic take_direct;
  logic take_current;

  assign rq_ready = rq_open & key_ready & ~halted;
  assign rq_take = rq_valid & rq_ready;
  assign take_direct = rq_take & ~rq_merge;
  assign take_current = dispatch_open & current_valid;

  // Work out the next state of the dispatcher
  assign dispatch_engine_next = dispatch_leave ? {dispatch_engine[ENGINES-2:0], dispatch_engine[ENGINES-1]} : dispatch_engine;
  assign target_ready_next = |(dispatch_engine_next & engine_ready_next);
  assign desc_pop = desc_valid & desc_ready;

  always_comb begin
    dispatch_valid_next = (dispatch_valid & ~dispatch_leave) | take_direct | take_current;
    current_valid_next = current_valid;
    if (take_current) begin
      current_valid_next = current_remaining != 3'd0;
    end else if (rq_take) begin
      current_valid_next = rq_merge | (rq_count != 3'd1);
    end
    head_valid_next = rq_take | skid_valid | (head_valid & ~desc_pop);
    skid_valid_next = skid_valid ? ~desc_pop : (head_valid & ~desc_pop & rq_take);
    if (halted) begin
      dispatch_valid_next = 1'b0;
      current_valid_next = 1'b0;
      head_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end
  end

  assign rq_open_next = (~dispatch_valid_next | target_ready_next) & ~current_valid_next & ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      current_valid <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      rq_open <= 1'b1;
      dispatch_engine <= ENGINES'(1);
    end else begin
      dispatch_valid <= dispatch_valid_next;
      current_valid <= current_valid_next;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      rq_open <= rq_open_next;
      dispatch_engine <= dispatch_engine_next;
    end
  end

  // Load the dispatch register whenever it frees. Its valid bit tells whether a job came with the data, so neither
  // rq_valid nor a merge reaches the gate's enable. A merge waits a cycle in the current writeback, so the decrement
  // to its previous counter starts from a register.
  logic dispatch_clock;

  pwe_clock_gate u_dispatch_gate (
    .clk     (clk),
    .enable  (dispatch_free),
    .scan_en (scan_en),
    .gclk    (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    if (current_valid) begin
      dispatch_source <= current_source;
      dispatch_address <= {current_block, current_sector};
      dispatch_counter <= current_job_counter;
    end else begin
      dispatch_source <= rq_source;
      dispatch_address <= {rq_block, rq_first};
      dispatch_counter <= rq_counter;
    end
  end

  // Split the writeback into sector jobs. A merge decrypts sectors 0 to 3 under the previous counter before it
  // encrypts them under the new one.
  logic current_clock;

  pwe_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (rq_ready & ~take_current),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_block <= rq_block;
    current_source <= rq_source;
    current_counter <= rq_counter;
  end

  always_ff @(posedge clk) begin
    if (take_current) begin
      current_sector <= current_sector + 2'd1;
      current_remaining <= current_remaining - 3'd1;
      current_previous <= current_previous & (current_sector != 2'd3);
    end else if (rq_ready) begin
      if (rq_merge) begin
        current_sector <= rq_first;
        current_remaining <= 3'd7;
        current_previous <= 1'b1;
      end else begin
        current_sector <= rq_first + 2'd1;
        current_remaining <= rq_count - 3'd2;
        current_previous <= 1'b0;
      end
    end
  end

  // Pass the descriptor on from a register
  assign desc_valid = head_valid & ~halted;

  logic desc_clock;

  pwe_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (!head_valid || desc_pop),
    .scan_en (scan_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    if (skid_valid) begin
      desc_source <= skid_source;
      desc_block <= skid_block;
      desc_first <= skid_first;
      desc_count <= skid_count;
      desc_merge <= skid_merge;
    end else begin
      desc_source <= rq_source;
      desc_block <= rq_block;
      desc_first <= rq_first;
      desc_count <= rq_count;
      desc_merge <= rq_merge;
    end
  end

  // Leave the skid register on the plain clock
  // Its hold select is the descriptor's data select, which stays, and it loads in every cycle that it is empty, so a
  // gate would add area and save little clock power.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_source <= rq_source;
      skid_block <= rq_block;
      skid_first <= rq_first;
      skid_count <= rq_count;
      skid_merge <= rq_merge;
    end
  end

  // Engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign engine_load[e] = dispatch_leave & dispatch_engine[e];
    assign engine_out_take[e] = ks_valid & ks_ready & collect_engine[e];

    pwe_aes_engine #(
      .SBOX_TABLE (SBOX_TABLE)
    ) u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .round_keys      (round_keys),
      .key_ready       (key_ready),
      .load_ready      (engine_load_ready[e]),
      .load_ready_next (engine_ready_next[e]),
      .idle_next       (engine_idle_next[e]),
      .load            (engine_load[e]),
      .block           (dispatch_block),
      .out_valid       (engine_out_valid[e]),
      .out_take        (engine_out_take[e]),
      .out_data        (engine_out_data[e])
    );
  end

  // Collect the keystream in the same order
  always_comb begin
    ks_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      ks_data = ks_data | ({128{collect_engine[e]}} & engine_out_data[e]);
    end
  end

  assign ks_valid = |(collect_engine & engine_out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_engine <= ENGINES'(1);
    end else if (ks_valid & ks_ready) begin
      collect_engine <= {collect_engine[ENGINES-2:0], collect_engine[ENGINES-1]};
    end
  end

  // Register the idle flag from the next state of every stage
  logic idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~dispatch_valid_next & ~current_valid_next & ~head_valid_next & (&engine_idle_next);
    end
  end

  assign ks_idle = idle;

endmodule
