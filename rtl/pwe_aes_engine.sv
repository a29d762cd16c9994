// AES round engine

module pwe_aes_engine #(
  parameter int SBOX_TABLE = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [10:0][127:0] round_keys,
  input  logic               key_ready,
  output logic               load_ready,
  output logic               load_ready_next,
  output logic               idle_next,
  input  logic               load,
  input  logic [127:0]       block,
  output logic               out_valid,
  input  logic               out_take,
  output logic [127:0]       out_data
);

  // Multiply by x in GF(2^8)
  function automatic logic [7:0] double_byte(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Mix one column
  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = double_byte(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = double_byte(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    mix_column[15:8] = double_byte(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    mix_column[7:0] = double_byte(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  endfunction

  // Round control
  logic [3:0] round;
  logic [3:0] round_next;
  logic       running;
  logic       last;
  logic       finish;
  logic       step;
  logic       out_valid_next;

  assign running = round != 4'd0;
  assign last = round == 4'd10;
  assign finish = last & ~out_valid;
  assign step = running & ~(last & out_valid);

  // Choose the next round
  always_comb begin
    round_next = round;
    if (load) begin
      round_next = 4'd1;
    end else if (finish) begin
      round_next = 4'd0;
    end else if (step) begin
      round_next = round + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round <= 4'd0;
    end else begin
      round <= round_next;
    end
  end

  // Register the load select, which is also the ready flag
  assign load_ready_next = round_next == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b1;
    end else begin
      load_ready <= load_ready_next;
    end
  end

  // Track the output register
  assign out_valid_next = finish | (out_valid & ~out_take);
  assign idle_next = load_ready_next & ~out_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  // Copy round key 0 while idle until the cycle after the store is complete
  logic key_settled;
  logic key_refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_settled <= 1'b0;
    end else begin
      key_settled <= key_ready;
    end
  end

  assign key_refresh = ~key_settled;

  // Gate the state and output clocks
  logic round_enable;
  logic round_clock;
  logic output_clock;

  assign round_enable = load | step | (key_refresh & ~running);

  pwe_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (round_enable),
    .scan_en (scan_en),
    .gclk    (round_clock)
  );

  pwe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  // Register the round key select one-hot, one cycle ahead of its use. Round r adds key r - 1 at the S-box input, so
  // an idle engine holds key 0 and round 10 leaves key 0 behind for the next block.
  logic [3:0]  select_next;
  logic [10:0] key_select;

  always_comb begin
    if (round_next == 4'd0 || round_next == 4'd10) begin
      select_next = 4'd0;
    end else begin
      select_next = round_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_select <= 11'd1;
    end else begin
      key_select <= 11'd1 << select_next;
    end
  end

  // Select the next round key
  logic [127:0] next_key;

  always_comb begin
    next_key = '0;
    for (int i = 0; i < 11; i++) begin
      next_key = next_key | ({128{key_select[i]}} & round_keys[i]);
    end
  end

  // Round datapath
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] keyed;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;

  // Add the round key ahead of the S-boxes. The S-box input is then no bare register, so synthesis keeps the state
  // register in front of the table and the load select at the end of the round.
  assign keyed = state ^ round_key;

  // Substitute bytes
  for (genvar i = 0; i < 16; i++) begin : g_sbox
    pwe_aes_sbox #(
      .TABLE (SBOX_TABLE)
    ) u_sbox (
      .value      (keyed[127 - 8 * i -: 8]),
      .substitute (substituted[127 - 8 * i -: 8])
    );
  end

  // Shift rows
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shifted[127 - 8 * (4 * column + row) -: 8] = substituted[127 - 8 * (4 * ((column + row) % 4) + row) -: 8];
      end
    end
  end

  // Mix columns
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      mixed[127 - 32 * column -: 32] = mix_column(shifted[127 - 32 * column -: 32]);
    end
  end

  // Register the state and the next round key. Round 10 writes only the output register, so the state takes the
  // mixed columns in every round and needs no select for the last one.
  always_ff @(posedge round_clock) begin
    state <= load_ready ? block : mixed;
    round_key <= next_key;
  end

  // Register the keystream, adding round key 10 straight from the store, which holds still while any engine runs
  always_ff @(posedge output_clock) begin
    out_data <= shifted ^ round_keys[10];
  end

endmodule
