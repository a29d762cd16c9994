// Sector buffer

module pwe_sector_buffer
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drop,

  // Push from the ingress
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_data,
  output logic [8:0]   free,

  // Pop from the write-out
  input  logic         pop,
  output logic [127:0] pop_data
);

  // Pointers and free count
  logic [7:0]   write_q;
  logic [7:0]   read_q;
  logic [8:0]   free_q;
  logic         push;

  assign free = free_q;

  // Give the read priority over the write
  assign push_ready = ~pop & (free_q != 9'd0);
  assign push = push_valid & push_ready;

  // Step the free count without an adder
  // Synthesis would share one adder between the two steps and put pop, which arrives late from the write-out, in front
  // of its carry chain.
  logic [8:0]   free_up;
  logic [8:0]   free_down;

  always_comb begin
    logic carry;
    logic borrow;
    carry = 1'b1;
    borrow = 1'b1;
    for (int i = 0; i < 9; i++) begin
      free_up[i] = free_q[i] ^ carry;
      free_down[i] = free_q[i] ^ borrow;
      carry = carry & free_q[i];
      borrow = borrow & ~free_q[i];
    end
  end

  // Step the pointers and the count, with pop and push as late selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 8'd0;
      read_q <= 8'd0;
      free_q <= 9'(SECTOR_DEPTH);
    end else if (drop) begin
      read_q <= write_q;
      free_q <= 9'(SECTOR_DEPTH);
    end else if (pop) begin
      read_q <= read_q + 8'd1;
      free_q <= free_up;
    end else if (push) begin
      write_q <= write_q + 8'd1;
      free_q <= free_down;
    end
  end

  // Share one address between both halves
  logic         sram_enable;
  logic [7:0]   sram_address;

  assign sram_enable = pop | push;
  assign sram_address = pop ? read_q : write_q;

  pwe_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (~pop),
    .addr  (sram_address),
    .wdata (push_data[63:0]),
    .rdata (pop_data[63:0])
  );

  pwe_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (~pop),
    .addr  (sram_address),
    .wdata (push_data[127:64]),
    .rdata (pop_data[127:64])
  );

endmodule
