// Register ring node

module pwe_ring_node
  import pwe_pkg::*;
(
  input  logic         ring_clk,
  input  logic         scan_en,
  input  logic         ring_rst_n,

  // Ring words
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  // Registers
  output logic         reg_commit_write,
  output logic [127:0] reg_key,
  output logic [7:0]   reg_key_id,
  output logic [39:0]  reg_counter_base,
  output logic [39:0]  reg_meta_base,
  input  logic [15:0]  status,
  input  logic [15:0]  dropped
);

  // Input word
  logic        in_valid;
  logic        in_first;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_first;
      in_data <= ring_in_data;
    end
  end

  // Track the header of the current frame
  logic        header_pending;
  logic        header_write;
  logic [10:0] header_register;

  logic        header_clock;

  pwe_clock_gate u_header_gate (
    .clk     (ring_clk),
    .enable  (!ring_rst_n || in_valid),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (!ring_rst_n) begin
      header_pending <= 1'b0;
      header_write <= 1'b0;
      header_register <= '0;
    end else begin
      header_pending <= in_first && in_data[15:12] == RING_NODE;
      header_write <= in_data[11];
      header_register <= in_data[10:0];
    end
  end

  // Decode a data word addressed to this node
  logic frame_hit;
  logic write_hit;
  logic read_hit;

  assign frame_hit = in_valid && !in_first && header_pending;
  assign write_hit = frame_hit && header_write;
  assign read_hit = frame_hit && !header_write;

  // Write registers
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] key;
  logic [39:0]  counter_base;
  logic [39:0]  meta_base;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]   key_id;
  logic         commit_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_write <= 1'b0;
    end else begin
      commit_write <= write_hit && header_register == REG_CONTROL && in_data[0];
    end
  end

  // Gate each key word on its write and on the reset
  for (genvar word = 0; word < 8; word++) begin : g_key_word
    logic word_clock;

    pwe_clock_gate u_gate (
      .clk     (ring_clk),
      .enable  (!ring_rst_n || write_hit && header_register == REG_KEY0 + 11'(word)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!ring_rst_n) begin
        key[16 * word +: 16] <= '0;
      end else begin
        key[16 * word +: 16] <= in_data;
      end
    end
  end

  // Gate the key ID
  logic key_id_clock;

  pwe_clock_gate u_key_id_gate (
    .clk     (ring_clk),
    .enable  (!ring_rst_n || write_hit && header_register == REG_KEY_ID),
    .scan_en (scan_en),
    .gclk    (key_id_clock)
  );

  always_ff @(posedge key_id_clock) begin
    if (!ring_rst_n) begin
      key_id <= '0;
    end else begin
      key_id <= in_data[7:0];
    end
  end

  // Gate each part of the two bases
  for (genvar part = 0; part < 3; part++) begin : g_base_part
    localparam int LOW = 16 * part;
    localparam int WIDTH = part == 2 ? 8 : 16;

    logic counter_clock;
    logic meta_clock;

    pwe_clock_gate u_counter_gate (
      .clk     (ring_clk),
      .enable  (!ring_rst_n || write_hit && header_register == REG_COUNTER_BASE0 + 11'(part)),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    pwe_clock_gate u_meta_gate (
      .clk     (ring_clk),
      .enable  (!ring_rst_n || write_hit && header_register == REG_META_BASE0 + 11'(part)),
      .scan_en (scan_en),
      .gclk    (meta_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!ring_rst_n) begin
        counter_base[LOW +: WIDTH] <= '0;
      end else begin
        counter_base[LOW +: WIDTH] <= in_data[WIDTH-1:0];
      end
    end

    always_ff @(posedge meta_clock) begin
      if (!ring_rst_n) begin
        meta_base[LOW +: WIDTH] <= '0;
      end else begin
        meta_base[LOW +: WIDTH] <= in_data[WIDTH-1:0];
      end
    end
  end

  // Select the read value
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    for (int word = 0; word < 8; word++) begin
      if (header_register == REG_KEY0 + 11'(word)) begin
        read_value = key[16 * word +: 16];
      end
    end
    case (header_register)
      REG_KEY_ID: read_value = {8'h00, key_id};
      REG_COUNTER_BASE0: read_value = counter_base[15:0];
      REG_COUNTER_BASE1: read_value = counter_base[31:16];
      REG_COUNTER_BASE2: read_value = {8'h00, counter_base[39:32]};
      REG_META_BASE0: read_value = meta_base[15:0];
      REG_META_BASE1: read_value = meta_base[31:16];
      REG_META_BASE2: read_value = {8'h00, meta_base[39:32]};
      REG_STATUS: read_value = status;
      REG_DROPPED: read_value = dropped;
      default: ;
    endcase
  end

  // Output word
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= in_valid;
      ring_out_first <= in_first;
      ring_out_data <= read_hit ? read_value : in_data;
    end
  end

  // Drop the output valid as soon as the ring reset asserts
  assign ring_out_valid = out_valid && ring_rst_n;

  assign reg_commit_write = commit_write;
  assign reg_key = key;
  assign reg_key_id = key_id;
  assign reg_counter_base = counter_base;
  assign reg_meta_base = meta_base;

endmodule
