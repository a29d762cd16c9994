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

  localparam int POINTER_WIDTH = $clog2(ENGINES);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENGINE = POINTER_WIDTH'(ENGINES - 1);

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
  logic [ENGINES-1:0]        engine_load;
  logic [ENGINES-1:0]        engine_out_valid;
  logic [ENGINES-1:0]        engine_out_take;
  logic [ENGINES-1:0][127:0] engine_out_data;
  logic [POINTER_WIDTH-1:0]  dispatch_engine;
  logic [POINTER_WIDTH-1:0]  collect_engine;

  // Dispatch register
  logic         dispatch_valid;
  logic         dispatch_source;
  logic [35:0]  dispatch_address;
  logic [55:0]  dispatch_counter;
  logic [127:0] dispatch_block;
  logic         dispatch_leave;
  logic         dispatch_free;

  assign dispatch_leave = dispatch_valid & ~halted & engine_load_ready[dispatch_engine];
  assign dispatch_free = ~dispatch_valid | dispatch_leave;
  assign dispatch_block = {7'd0, dispatch_source, 24'd0, dispatch_address, 4'd0, dispatch_counter};

  // Partly dispatched writeback
  logic        current_valid;
  logic [33:0] current_block;
  logic [1:0]  current_sector;
  logic [2:0]  current_remaining;
  logic        current_source;
  logic        current_previous;
  logic [55:0] current_counter;

  // Select the next job
  logic        from_queue;
  logic        job_advance;
  logic [33:0] job_block;
  logic [1:0]  job_sector;
  logic        job_source;
  logic        job_previous;
  logic [55:0] job_base;
  logic [55:0] job_counter;
  logic [2:0]  job_remaining;
  logic        dispatch_open;

  assign dispatch_open = dispatch_free & ~halted & key_ready;
  assign from_queue = ~current_valid;
  assign job_block = from_queue ? rq_block : current_block;
  assign job_sector = from_queue ? rq_first : current_sector;
  assign job_source = from_queue ? rq_source : current_source;
  assign job_previous = from_queue ? rq_merge : current_previous;
  assign job_base = from_queue ? rq_counter : current_counter;
  assign job_remaining = from_queue ? (rq_merge ? 3'd7 : rq_count - 3'd1) : current_remaining - 3'd1;
  assign job_counter = job_base - 56'(job_previous);
  assign job_advance = dispatch_open & (current_valid | (rq_valid & desc_ready));

  // Take a writeback together with its descriptor
  assign rq_ready = dispatch_open & from_queue & desc_ready;
  assign desc_valid = dispatch_open & from_queue & rq_valid;
  assign desc_source = rq_source;
  assign desc_block = rq_block;
  assign desc_first = rq_first;
  assign desc_count = rq_count;
  assign desc_merge = rq_merge;

  // Split the writeback into sector jobs. A merge decrypts sectors 0 to 3 under the previous counter before it
  // encrypts them under the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (halted) begin
      current_valid <= 1'b0;
    end else if (job_advance) begin
      current_valid <= job_remaining != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_advance) begin
      current_block <= job_block;
      current_sector <= job_sector + 2'd1;
      current_remaining <= job_remaining;
      current_source <= job_source;
      current_previous <= job_previous & (job_sector != 2'd3);
      current_counter <= job_base;
    end
  end

  // Load the dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else if (halted) begin
      dispatch_valid <= 1'b0;
    end else if (job_advance) begin
      dispatch_valid <= 1'b1;
    end else if (dispatch_leave) begin
      dispatch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_advance) begin
      dispatch_source <= job_source;
      dispatch_address <= {job_block, job_sector};
      dispatch_counter <= job_counter;
    end
  end

  // Hand jobs to the engines in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_engine <= '0;
    end else if (dispatch_leave) begin
      dispatch_engine <= dispatch_engine == LAST_ENGINE ? '0 : dispatch_engine + 1'b1;
    end
  end

  // Engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign engine_load[e] = dispatch_leave & (dispatch_engine == POINTER_WIDTH'(e));
    assign engine_out_take[e] = ks_valid & ks_ready & (collect_engine == POINTER_WIDTH'(e));

    pwe_aes_engine #(
      .SBOX_TABLE (SBOX_TABLE)
    ) u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .round_keys  (round_keys),
      .key_ready   (key_ready),
      .load_ready  (engine_load_ready[e]),
      .load        (engine_load[e]),
      .block       (dispatch_block),
      .out_valid   (engine_out_valid[e]),
      .out_take    (engine_out_take[e]),
      .out_data    (engine_out_data[e])
    );
  end

  // Collect the keystream in the same order
  assign ks_valid = engine_out_valid[collect_engine];
  assign ks_data = engine_out_data[collect_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_engine <= '0;
    end else if (ks_valid & ks_ready) begin
      collect_engine <= collect_engine == LAST_ENGINE ? '0 : collect_engine + 1'b1;
    end
  end

  // Report idle
  assign ks_idle = ~dispatch_valid & ~current_valid & (&engine_load_ready) & ~|engine_out_valid;

endmodule
