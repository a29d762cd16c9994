// Clock gate as a black box

(* blackbox *)
module pwe_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);
endmodule
