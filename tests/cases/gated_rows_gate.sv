// Row store with a clock gate a row

module gated_rows (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write,
  input  logic [1:0] write_index,
  input  logic [7:0] write_data,
  input  logic [1:0] read_index,
  output logic [7:0] read_data,
  output logic [7:0] count
);

  logic [7:0] rows [4];
  logic       write_q;
  logic [1:0] index_q;
  logic [7:0] data_q;

  always_ff @(posedge clk) begin
    write_q <= write;
    index_q <= write_index;
    data_q <= write_data;
  end

  // Gate each row
  for (genvar i = 0; i < 4; i++) begin : g_row
    logic row_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_q && index_q == 2'(i)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      rows[i] <= data_q;
    end
  end

  // Gate the count, which the reset loads as well
  logic count_clock;

  pwe_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (!rst_n || write_q),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count <= rst_n ? count + 8'd1 : 8'd0;
  end

  assign read_data = rows[read_index];

endmodule
