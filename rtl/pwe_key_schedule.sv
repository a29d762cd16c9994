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

  // Register the load and the key on entry, so the control state reaches no more than these flops
  logic         key_start;
  logic [127:0] key_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_start <= 1'b0;
    end else begin
      key_start <= key_load;
    end
  end

  always_ff @(posedge clk) begin
    if (key_load) begin
      key_hold <= key_value;
    end
  end

  // Expansion control
  // key_ready falls at the load edge, and the expansion starts one edge later from the held key.
  logic       expanding;
  logic [3:0] index;
  logic [7:0] round_constant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
      index <= 4'd0;
      key_ready <= 1'b0;
    end else if (key_load) begin
      expanding <= 1'b0;
      key_ready <= 1'b0;
    end else if (key_start) begin
      expanding <= 1'b1;
      index <= 4'd1;
    end else if (expanding) begin
      expanding <= index != 4'd10;
      index <= index + 4'd1;
      key_ready <= index == 4'd10;
    end
  end

  // Double the round constant in GF(2^8) each step
  always_ff @(posedge clk) begin
    if (key_start) begin
      round_constant <= 8'h01;
    end else if (expanding) begin
      round_constant <= {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
    end
  end

  // Gate the store outside expansion
  logic store_clock;

  pwe_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (key_start | expanding),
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

  // Sum the older words beside the S-box instead of after it. The sum of all four is registered with the store, so
  // the word that feeds the S-boxes next is one XOR behind the table. After a step the four new words sum to the old
  // words 3 and 1.
  logic [31:0] rotated;
  logic [31:0] older1;
  logic [31:0] older2;
  logic [31:0] older3;

  assign older1 = word1 ^ word0;
  assign older2 = word2 ^ older1;
  assign rotated = {substituted[23:0], substituted[31:24]} ^ {round_constant, 24'h000000};
  assign next0 = word0 ^ rotated;
  assign next1 = older1 ^ rotated;
  assign next2 = older2 ^ rotated;
  assign next3 = older3 ^ rotated;

  always_ff @(posedge store_clock) begin
    if (key_start) begin
      older3 <= key_hold[127:96] ^ key_hold[95:64] ^ key_hold[63:32] ^ key_hold[31:0];
    end else begin
      older3 <= word3 ^ word1;
    end
  end

  // Shift the store down one entry per step. The newest key enters at entry 10, so after ten steps entry i holds
  // round key i.
  always_ff @(posedge store_clock) begin
    round_keys[10] <= key_start ? key_hold : {next0, next1, next2, next3};
    for (int i = 0; i < 10; i++) begin
      round_keys[i] <= round_keys[i + 1];
    end
  end

endmodule
