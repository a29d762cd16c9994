// Row store with load enables

module gated_rows (
  input  logic       clk,
  input  logic       rst_n,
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_q && index_q == 2'(i)) begin
        rows[i] <= data_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (write_q) begin
      count <= count + 8'd1;
    end
  end

  assign read_data = rows[read_index];

endmodule
