// AES-128 key schedule

module pwe_key_schedule #(
  parameter int SBOX_TABLE = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               key_load,
  input  logic [127:0]       key_value,
  output logic               key_ready,
  output logic [10:0][127:0] round_keys
);

  // Expansion control
  logic       expanding;
  logic [3:0] index;
  logic [7:0] round_constant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
      index <= 4'd0;
      key_ready <= 1'b0;
    end else if (key_load) begin
      expanding <= 1'b1;
      index <= 4'd1;
      key_ready <= 1'b0;
    end else if (expanding) begin
      expanding <= index != 4'd10;
      index <= index + 4'd1;
      key_ready <= index == 4'd10;
    end
  end

  // Double the round constant in GF(2^8) each step
  always_ff @(posedge clk) begin
    if (key_load) begin
      round_constant <= 8'h01;
    end else if (expanding) begin
      round_constant <= {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
    end
  end

  // Gate the store outside expansion
  logic store_clock;

  pwe_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (key_load | expanding),
    .scan_en (scan_en),
    .gclk    (store_clock)
  );

  // Expand the newest round key
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] substituted;
  logic [31:0] next0;
  logic [31:0] next1;
  logic [31:0] next2;
  logic [31:0] next3;

  assign {word0, word1, word2, word3} = round_keys[10];

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    pwe_aes_sbox #(
      .TABLE (SBOX_TABLE)
    ) u_sbox (
      .value      (word3[31 - 8 * i -: 8]),
      .substitute (substituted[31 - 8 * i -: 8])
    );
  end

  assign next0 = word0 ^ {substituted[23:0], substituted[31:24]} ^ {round_constant, 24'h000000};
  assign next1 = word1 ^ next0;
  assign next2 = word2 ^ next1;
  assign next3 = word3 ^ next2;

  // Shift the store down one entry per step. The newest key enters at entry 10, so after ten steps entry i holds
  // round key i.
  always_ff @(posedge store_clock) begin
    round_keys[10] <= key_load ? key_value : {next0, next1, next2, next3};
    for (int i = 0; i < 10; i++) begin
      round_keys[i] <= round_keys[i + 1];
    end
  end

endmodule
