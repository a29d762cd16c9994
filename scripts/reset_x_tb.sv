// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HIGH = 0.454;
  localparam realtime CLK_LOW = 0.455;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RESET_LENGTH = 16.0;
  localparam int IDLE_CYCLES = 400;
  localparam int FENCE_TIMEOUT = 1000;
  localparam logic [15:0] STATUS_READ = 16'h3011;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         fence_req = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [15:0]  ring_in_data = '0;

  logic         cmp_sec_ready;
  logic         cmp_meta_ready;
  logic         axi_awvalid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic         fence_ack;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  // Netlist under test in func mode
  pwe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmp_sec_valid  (1'b0),
    .cmp_sec_ready  (cmp_sec_ready),
    .cmp_sec_addr   (40'h0),
    .cmp_sec_data   (128'h0),
    .cmp_meta_valid (1'b0),
    .cmp_meta_ready (cmp_meta_ready),
    .cmp_meta_data  (32'h0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'b00),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (128'h0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .fence_req      (fence_req),
    .fence_ack      (fence_ack),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // Run the clocks at their func periods
  // ring_clk starts 1.3 ns late, so its edges drift against clk's as between asynchronous clocks.
  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Watch the outputs once the first reset is released
  // Core outputs are sampled at clk's falling edge and ring outputs at ring_clk's, half a cycle after they change.
  bit    watching = 1'b0;
  string phase = "start";
  int    failures = 0;
  int    phase_failures = 0;
  int    core_samples = 0;
  int    ring_samples = 0;
  int    data_samples = 0;
  int    ring_words = 0;

  // Count an unknown sample of one output
  localparam int OUTPUTS = 17;

  string output_names [OUTPUTS];
  int    output_failures [OUTPUTS];

  task automatic check_known(input int index, input string name, input logic [127:0] value, input bit unknown);
    output_names[index] = name;
    if (!unknown) return;
    output_failures[index]++;
    failures++;
    phase_failures++;
    if (phase_failures <= 10) begin
      $display("UNKNOWN %s = %0h at %0.3f ns in %s", name, value, $realtime, phase);
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      core_samples++;
      check_known(0, "cmp_sec_ready", cmp_sec_ready, $isunknown(cmp_sec_ready));
      check_known(1, "cmp_meta_ready", cmp_meta_ready, $isunknown(cmp_meta_ready));
      check_known(2, "axi_awvalid", axi_awvalid, $isunknown(axi_awvalid));
      check_known(3, "axi_wvalid", axi_wvalid, $isunknown(axi_wvalid));
      check_known(4, "axi_wlast", axi_wlast, $isunknown(axi_wlast));
      check_known(5, "axi_bready", axi_bready, $isunknown(axi_bready));
      check_known(6, "axi_arvalid", axi_arvalid, $isunknown(axi_arvalid));
      check_known(7, "axi_rready", axi_rready, $isunknown(axi_rready));
      check_known(8, "fence_ack", fence_ack, $isunknown(fence_ack));
      if (axi_awvalid === 1'b1) begin
        data_samples++;
        check_known(9, "axi_awaddr", axi_awaddr, $isunknown(axi_awaddr));
        check_known(10, "axi_awlen", axi_awlen, $isunknown(axi_awlen));
      end
      if (axi_wvalid === 1'b1) begin
        data_samples++;
        check_known(11, "axi_wdata", axi_wdata, $isunknown(axi_wdata));
      end
      if (axi_arvalid === 1'b1) begin
        data_samples++;
        check_known(12, "axi_araddr", axi_araddr, $isunknown(axi_araddr));
        check_known(13, "axi_arlen", axi_arlen, $isunknown(axi_arlen));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      ring_samples++;
      check_known(14, "ring_out_valid", ring_out_valid, $isunknown(ring_out_valid));
      check_known(15, "ring_out_first", ring_out_first, $isunknown(ring_out_first));
      if (ring_out_valid === 1'b1) begin
        data_samples++;
        ring_words++;
        check_known(16, "ring_out_data", ring_out_data, $isunknown(ring_out_data));
      end
    end
  end

  // Start a check and report the one before it
  task automatic begin_phase(input string name);
    if (watching) begin
      string unknown_outputs;

      unknown_outputs = "";
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_failures[index] > 0) begin
          unknown_outputs = {unknown_outputs, " ", output_names[index]};
        end
      end
      if (unknown_outputs.len() > 0) begin
        unknown_outputs = {", unknown:", unknown_outputs};
      end
      $display("CHECK %s: %0d core and %0d ring samples, %0d with a valid, %0d failed: %s%s", phase, core_samples, ring_samples,
               data_samples, phase_failures, phase_failures == 0 ? "pass" : "FAIL", unknown_outputs);
    end
    phase = name;
    phase_failures = 0;
    core_samples = 0;
    ring_samples = 0;
    data_samples = 0;
    ring_words = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      output_failures[index] = 0;
    end
    $display("Checking %s from %0.3f ns", name, $realtime);
  endtask

  // Assert the chosen resets for their minimum length
  // Both pins fall and rise between clock edges, since a reset is asynchronous to either clock.
  task automatic pulse_reset(input bit core, input bit ring);
    #0.21;
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Let the design idle, then raise a fence and read STATUS over the ring
  // Nothing is held after a reset, so the fence must complete on its own, and the status read makes the ring drive its
  // data word.
  task automatic idle_and_access();
    int cycles;

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    fence_req = 1'b1;
    cycles = 0;
    while (fence_ack !== 1'b1 && cycles < FENCE_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (fence_ack === 1'b1) begin
      $display("fence_ack rose %0d cycles after fence_req", cycles);
    end else begin
      $display("FAIL fence_ack = %b %0d cycles after fence_req in %s, expected 1", fence_ack, FENCE_TIMEOUT, phase);
      failures++;
      phase_failures++;
    end
    @(negedge clk);
    fence_req = 1'b0;
    $display("Reading STATUS over the ring");
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_first <= 1'b1;
    ring_in_data <= STATUS_READ;
    @(posedge ring_clk);
    ring_in_first <= 1'b0;
    ring_in_data <= 16'h0000;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (8) @(posedge ring_clk);
    if (ring_words != 2) begin
      $display("FAIL %0d words left the ring after a two-word STATUS read in %s, expected 2", ring_words, phase);
      failures++;
      phase_failures++;
    end
    repeat (50) @(posedge clk);
  endtask

  // Run each reset from the unknown start, alone and together
  initial begin
    $display("Starting from the unknown state: clk %0.3f ns, ring_clk %0.1f ns, resets held %0.1f ns", CLK_HIGH + CLK_LOW,
             RING_PERIOD, RESET_LENGTH);
    #(RESET_LENGTH + 0.21);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    begin_phase("both resets from the unknown start");
    watching = 1'b1;
    idle_and_access();

    begin_phase("rst_n alone");
    pulse_reset(1'b1, 1'b0);
    idle_and_access();

    begin_phase("ring_rst_n alone");
    pulse_reset(1'b0, 1'b1);
    idle_and_access();

    begin_phase("both resets together");
    pulse_reset(1'b1, 1'b1);
    idle_and_access();

    begin_phase("end");
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d failed samples", failures);
    end
    $finish;
  end

endmodule
