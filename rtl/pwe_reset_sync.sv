// Reset synchronizer

module pwe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  // The flops are kept, because synthesis would otherwise merge the synchronizers that share one reset pin.
  (* keep *)
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Let the tester drive reset directly in scan mode
  assign rst_sync_n = scan_mode ? rst_async_n : second_stage;

endmodule
