// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int EXTRA_BITS = 64;
  localparam realtime PERIOD = 10.0;
  localparam realtime RING_LAG = 2.5;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Netlist under test
  pwe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cmp_sec_valid  (1'b0),
    .cmp_sec_ready  (),
    .cmp_sec_addr   (40'h0),
    .cmp_sec_data   (128'h0),
    .cmp_meta_valid (1'b0),
    .cmp_meta_ready (),
    .cmp_meta_data  (32'h0),
    .axi_awvalid    (),
    .axi_awready    (1'b0),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_wvalid     (),
    .axi_wready     (1'b0),
    .axi_wdata      (),
    .axi_wlast      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .axi_bresp      (2'b00),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      (128'h0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .fence_req      (1'b0),
    .fence_ack      (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (16'h0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, clocks, polarity and flop taps from the chain list
  `include "scan_chains.svh"

  localparam int SHIFTS = LONGEST + EXTRA_BITS;

  // Read the polarity after one flop
  function automatic logic parity_at(input int chain, input int position);
    logic [LONGEST-1:0] parity;

    parity = chain_parity(chain);
    return parity[position];
  endfunction

  // Run both shift clocks at 10 ns
  // ring_clk lags clk by a quarter period, so a flop of the wrong clock in a chain moves its bits one shift early.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_LAG);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Fill each chain's pattern from its own LFSR
  logic [SHIFTS-1:0] pattern [CHAINS];
  int                first_known [CHAINS];
  int                first_wrong [CHAINS];
  int                wrong_bits [CHAINS];
  int                broken_position [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;

      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int n = 0; n < SHIFTS; n++) begin
        pattern[chain][n] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
      first_known[chain] = -1;
      first_wrong[chain] = -1;
      wrong_bits[chain] = 0;
      broken_position[chain] = -1;
    end
  end

  // Wait for the falling edge of one domain's clock
  task automatic wait_fall(input int domain);
    if (domain == 0) begin
      @(negedge clk);
    end else begin
      @(negedge ring_clk);
    end
  endtask

  // Drive the next bit into every chain of a domain
  task automatic drive(input int domain, input int n);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain(chain) == domain) begin
        scan_in[chain] = pattern[chain][n];
      end
    end
  endtask

  // Compare one chain's output after a shift
  // Before the chain's length in shifts the output still holds the unknown start state, so a known value there means a
  // shorter path.
  task automatic check_output(input int chain, input int shifts);
    int    length;
    logic  expected;
    string arrival;

    length = chain_length(chain);
    if (shifts < length) begin
      if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
        first_known[chain] = shifts;
        $display("chain %0d: scan_out[%0d] known after %0d shifts, before the chain's %0d", chain, chain, shifts, length);
      end
    end else begin
      expected = pattern[chain][shifts - length] ^ parity_at(chain, length - 1);
      if (scan_out[chain] !== expected) begin
        wrong_bits[chain]++;
        if (first_wrong[chain] < 0) begin
          first_wrong[chain] = shifts - length;
          $display("chain %0d: bit %0d read %b at scan_out[%0d] after %0d shifts, expected %b", chain, shifts - length,
                   scan_out[chain], chain, shifts, expected);
        end
      end
      if (shifts == length) begin
        arrival = "wrong";
        if (scan_out[chain] === expected && first_known[chain] < 0) begin
          arrival = "as expected";
        end
        $display("chain %0d on %s: first bit at scan_out[%0d] after %0d shifts, %s", chain, chain_clock(chain), chain,
                 length, arrival);
      end
    end
  endtask

  // Read every flop of one chain after the last shift
  // After SHIFTS shifts the flop at position p holds pattern bit SHIFTS-1-p, inverted once per inverting flop up to it.
  task automatic check_flops(input int chain);
    logic expected;

    for (int position = 0; position < chain_length(chain) && broken_position[chain] < 0; position++) begin
      expected = pattern[chain][SHIFTS - 1 - position] ^ parity_at(chain, position);
      if (flop_output(chain, position) !== expected) begin
        broken_position[chain] = position;
        $display("chain %0d: flop at position %0d holds %b, expected %b", chain, position, flop_output(chain, position),
                 expected);
      end
    end
  endtask

  // Shift one domain's chains
  task automatic shift_domain(input int domain);
    drive(domain, 0);
    for (int n = 0; n < SHIFTS; n++) begin
      wait_fall(domain);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain) begin
          check_output(chain, n + 1);
        end
      end
      if (n + 1 < SHIFTS) begin
        drive(domain, n + 1);
      end
      if (domain == 0 && (n + 1) % 100 == 0) begin
        $display("shift %0d of %0d", n + 1, SHIFTS);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain(chain) == domain) begin
        check_flops(chain);
      end
    end
  endtask

  // Flush every chain and report each one
  initial begin
    int failed;

    $display("Shifting %0d chains, %0d shifts at %0.1f ns", CHAINS, SHIFTS, PERIOD);
    #1;
    fork
      shift_domain(0);
      shift_domain(1);
    join
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic  passed;
      string polarity;

      passed = first_known[chain] < 0 && wrong_bits[chain] == 0 && broken_position[chain] < 0;
      polarity = "in-phase";
      if (parity_at(chain, chain_length(chain) - 1)) begin
        polarity = "inverting";
      end
      $display("SCAN CHAIN %0d clock %s length %0d %s wrong_bits %0d first_wrong_bit %0d broken_position %0d %s", chain,
               chain_clock(chain), chain_length(chain), polarity, wrong_bits[chain], first_wrong[chain],
               broken_position[chain], passed ? "PASS" : "FAIL");
      if (!passed) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
