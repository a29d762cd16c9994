// Keystream unit testbench

`timescale 1ps/1ps

module pwe_keystream_tb #(
  parameter int ENGINES = 3,
  parameter int SBOX_TABLE = 1
);

  typedef struct packed {
    logic [33:0] block;
    logic [1:0]  first;
    logic [2:0]  count;
    logic        source;
    logic        merge;
    logic [55:0] counter;
  } writeback_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  // Device under test
  logic         scan_en = 1'b0;
  logic         halted = 1'b0;
  logic         key_load = 1'b0;
  logic [127:0] key_value = '0;
  logic         key_ready;
  logic         ks_idle;
  logic         rq_valid = 1'b0;
  logic         rq_ready;
  writeback_t   rq = '0;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic         desc_source;
  logic [33:0]  desc_block;
  logic [1:0]   desc_first;
  logic [2:0]   desc_count;
  logic         desc_merge;
  logic         ks_valid;
  logic         ks_ready = 1'b0;
  logic [127:0] ks_data;

  pwe_keystream #(
    .ENGINES    (ENGINES),
    .SBOX_TABLE (SBOX_TABLE)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .halted      (halted),
    .key_load    (key_load),
    .key_value   (key_value),
    .key_ready   (key_ready),
    .ks_idle     (ks_idle),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_block    (rq.block),
    .rq_first    (rq.first),
    .rq_count    (rq.count),
    .rq_source   (rq.source),
    .rq_merge    (rq.merge),
    .rq_counter  (rq.counter),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_source (desc_source),
    .desc_block  (desc_block),
    .desc_first  (desc_first),
    .desc_count  (desc_count),
    .desc_merge  (desc_merge),
    .ks_valid    (ks_valid),
    .ks_ready    (ks_ready),
    .ks_data     (ks_data)
  );

  // Standalone engine for the standard's vectors
  logic               vector_key_load = 1'b0;
  logic [127:0]       vector_key = '0;
  logic               vector_key_ready;
  logic               vector_key_settled = 1'b0;
  logic [10:0][127:0] vector_round_keys;
  logic               vector_load_ready;
  logic               vector_load = 1'b0;
  logic [127:0]       vector_block = '0;
  logic               vector_out_valid;
  logic               vector_out_take = 1'b0;
  logic [127:0]       vector_out_data;

  pwe_key_schedule #(
    .SBOX_TABLE (SBOX_TABLE)
  ) u_vector_schedule (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .key_load   (vector_key_load),
    .key_value  (vector_key),
    .key_ready  (vector_key_ready),
    .round_keys (vector_round_keys)
  );

  always @(posedge clk) begin
    vector_key_settled <= vector_key_ready;
  end

  pwe_aes_engine #(
    .SBOX_TABLE (SBOX_TABLE)
  ) u_vector_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .round_keys  (vector_round_keys),
    .key_ready   (vector_key_ready),
    .load_ready      (vector_load_ready),
    .load_ready_next (),
    .idle_next       (),
    .load        (vector_load),
    .block       (vector_block),
    .out_valid   (vector_out_valid),
    .out_take    (vector_out_take),
    .out_data    (vector_out_data)
  );

  // Standalone clock gate
  logic gate_enable = 1'b0;
  logic gate_scan = 1'b0;
  logic gate_clock;
  int   gate_edges = 0;

  pwe_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (gate_scan),
    .gclk    (gate_clock)
  );

  always @(posedge gate_clock) begin
    gate_edges <= gate_edges + 1;
  end

  // Reference AES-128
  logic [7:0] model_sbox [256];

  function automatic logic [7:0] model_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] value = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ value;
      end
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // Build the S-box from the field inverse and the affine step
  task automatic build_model_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse = 8'h00;
      logic [7:0] result;
      for (int y = 1; y < 256; y++) begin
        if (model_multiply(8'(x), 8'(y)) == 8'h01) begin
          inverse = 8'(y);
        end
      end
      for (int i = 0; i < 8; i++) begin
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      end
      model_sbox[x] = result ^ 8'h63;
    end
  endtask

  function automatic logic [127:0] model_encrypt(input logic [127:0] key, input logic [127:0] plain);
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] word [176];
    logic [7:0] rcon = 8'h01;
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      word[i] = key[127 - 8 * i -: 8];
      state[i] = plain[127 - 8 * i -: 8];
    end
    for (int i = 16; i < 176; i += 4) begin
      logic [7:0] t [4];
      for (int j = 0; j < 4; j++) begin
        t[j] = word[i - 4 + j];
      end
      if (i % 16 == 0) begin
        logic [7:0] first = t[0];
        t[0] = model_sbox[t[1]] ^ rcon;
        t[1] = model_sbox[t[2]];
        t[2] = model_sbox[t[3]];
        t[3] = model_sbox[first];
        rcon = {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
      end
      for (int j = 0; j < 4; j++) begin
        word[i + j] = word[i - 16 + j] ^ t[j];
      end
    end
    for (int i = 0; i < 16; i++) begin
      state[i] = state[i] ^ word[i];
    end
    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) begin
        state[i] = model_sbox[state[i]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          shifted[4 * c + r] = state[4 * ((c + r) % 4) + r];
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          if (round == 10) begin
            state[4 * c + r] = shifted[4 * c + r];
          end else begin
            state[4 * c + r] = model_multiply(shifted[4 * c + r], 8'h02) ^ model_multiply(shifted[4 * c + (r + 1) % 4], 8'h03)
                             ^ shifted[4 * c + (r + 2) % 4] ^ shifted[4 * c + (r + 3) % 4];
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        state[i] = state[i] ^ word[16 * round + i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[127 - 8 * i -: 8] = state[i];
    end
    return result;
  endfunction

  // Form the AES input block of a sector job
  function automatic logic [127:0] job_block(input logic source, input logic [35:0] sector, input logic [55:0] counter);
    return {7'd0, source, 24'd0, sector, 4'd0, counter};
  endfunction

  // Scoreboard
  int           errors = 0;
  int           cycle = 0;
  logic [127:0] current_key = '0;
  writeback_t   pending [$];
  writeback_t   expected_desc [$];
  logic [127:0] expected_ks [$];
  logic [35:0]  expected_sector [$];
  int           rq_gap_percent = 0;
  int           desc_stall_percent = 0;
  int           ks_stall_percent = 0;
  int           rq_taken = 0;
  int           ks_taken = 0;
  int           first_rq_cycle = -1;
  int           first_ks_cycle = -1;
  int           ks_cycles [$];
  int           loads = 0;
  int           descs_taken = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Queue a writeback and its expected keystream
  task automatic push_writeback(input writeback_t writeback);
    int jobs = writeback.merge ? 8 : int'(writeback.count);
    logic [1:0] sector = writeback.first;
    pending.push_back(writeback);
    expected_desc.push_back(writeback);
    for (int i = 0; i < jobs; i++) begin
      logic [55:0] counter = (writeback.merge && i < 4) ? writeback.counter - 56'd1 : writeback.counter;
      expected_ks.push_back(model_encrypt(current_key, job_block(writeback.source, {writeback.block, sector}, counter)));
      expected_sector.push_back({writeback.block, sector});
      sector = sector + 2'd1;
    end
  endtask

  function automatic writeback_t random_writeback();
    writeback_t writeback;
    writeback.block = {$urandom, $urandom};
    writeback.counter = {$urandom, $urandom};
    writeback.merge = ($urandom % 8) == 0;
    if (writeback.merge) begin
      writeback.source = 1'b1;
      writeback.first = 2'd0;
      writeback.count = 3'd4;
    end else begin
      writeback.source = 1'($urandom);
      writeback.first = 2'($urandom);
      writeback.count = 3'(1 + $urandom % (4 - int'(writeback.first)));
    end
    return writeback;
  endfunction

  // Drive the resolved queue
  always @(posedge clk) begin
    if (!rst_n || halted) begin
      rq_valid <= 1'b0;
    end else if (!rq_valid || rq_ready) begin
      if (pending.size() > 0 && ($urandom % 100) >= rq_gap_percent) begin
        rq_valid <= 1'b1;
        rq <= pending.pop_front();
      end else begin
        rq_valid <= 1'b0;
      end
    end
  end

  // Stall the write-out at random
  always @(posedge clk) begin
    desc_ready <= ($urandom % 100) >= desc_stall_percent;
    ks_ready <= ($urandom % 100) >= ks_stall_percent;
  end

  // Check the handshakes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rq_valid && rq_ready) begin
        rq_taken++;
        if (first_rq_cycle < 0) begin
          first_rq_cycle = cycle;
        end
      end
      if (desc_valid && desc_ready) begin
        descs_taken++;
        if (descs_taken > rq_taken) begin
          fail("descriptor ahead of its writeback");
        end
      end
      if (halted && (desc_valid || rq_ready)) begin
        fail("dispatch while halted");
      end
      if (!key_ready && (desc_valid || rq_ready)) begin
        fail("dispatch without a key");
      end
      if (desc_valid && desc_ready) begin
        writeback_t expected;
        if (expected_desc.size() == 0) begin
          fail("unexpected descriptor");
        end else begin
          expected = expected_desc.pop_front();
          if (desc_block !== expected.block || desc_first !== expected.first || desc_count !== expected.count
              || desc_source !== expected.source || desc_merge !== expected.merge) begin
            fail($sformatf("descriptor %h/%0d/%0d/%0d/%0d, expected %h/%0d/%0d/%0d/%0d", desc_block, desc_first, desc_count,
                 desc_source, desc_merge, expected.block, expected.first, expected.count, expected.source, expected.merge));
          end
        end
      end
      if (ks_valid && ks_ready) begin
        logic [127:0] expected;
        logic [35:0] sector;
        ks_taken++;
        if (first_ks_cycle < 0) begin
          first_ks_cycle = cycle;
        end
        ks_cycles.push_back(cycle);
        if (expected_ks.size() == 0) begin
          fail("unexpected keystream");
        end else begin
          expected = expected_ks.pop_front();
          sector = expected_sector.pop_front();
          if (ks_data !== expected) begin
            fail($sformatf("keystream %h for sector %h, expected %h", ks_data, sector, expected));
          end
        end
      end
    end
  end

  // Check the registered rq_ready and ks_idle against the state they are predicted from
  always @(posedge clk) begin
    if (rst_n) begin
      if (rq_ready !== (dut.dispatch_free && !dut.current_valid && !dut.skid_valid && key_ready && !halted)) begin
        fail($sformatf("rq_ready %b disagrees with the dispatcher state", rq_ready));
      end
      if (ks_idle !== (!dut.dispatch_valid && !dut.current_valid && !dut.head_valid && (&dut.engine_load_ready)
                       && !(|dut.engine_out_valid))) begin
        fail($sformatf("ks_idle %b disagrees with the unit state", ks_idle));
      end
    end
  end

  // Check that jobs go to the engines strictly in turn
  always @(posedge clk) begin
    if (rst_n && dut.engine_load != '0) begin
      if (dut.engine_load != ENGINES'(1) << (loads % ENGINES)) begin
        fail($sformatf("load pattern %b for job %0d", dut.engine_load, loads));
      end
      loads++;
    end
  end

  // Drive and sample the design at the falling edge. Verilator commits the nonblocking assignments of an initial
  // block before the design's flops at the same rising edge, so driving there would race the clock gates.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((pending.size() > 0 || expected_ks.size() > 0 || rq_valid || !ks_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles, %0d keystreams outstanding", limit, expected_ks.size()));
    end
  endtask

  // Load a key and check the expansion time
  task automatic load_key(input logic [127:0] key);
    @(negedge clk);
    key_load = 1'b1;
    key_value = key;
    current_key = key;
    @(negedge clk);
    key_load = 1'b0;
    key_value = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 1; i < 11; i++) begin
      if (key_ready) begin
        fail($sformatf("key ready %0d cycles after the load edge, expected 11", i));
      end
      @(negedge clk);
    end
    @(negedge clk);
    if (!key_ready) begin
      fail("key not ready 11 cycles after the load edge");
    end
  endtask

  // Test the clock gate
  task automatic test_clock_gate();
    int baseline;
    $display("test clock_gate: enable, scan enable and mid-cycle changes");
    @(negedge clk);
    gate_enable = 1'b0;
    gate_scan = 1'b0;
    baseline = gate_edges;
    wait_cycles(5);
    if (gate_edges != baseline) begin
      fail("gated clock ran while disabled");
    end
    gate_enable = 1'b1;
    baseline = gate_edges;
    wait_cycles(5);
    if (gate_edges != baseline + 5) begin
      fail($sformatf("gated clock gave %0d edges, expected 5", gate_edges - baseline));
    end
    gate_enable = 1'b0;
    gate_scan = 1'b1;
    baseline = gate_edges;
    wait_cycles(3);
    if (gate_edges != baseline + 3) begin
      fail($sformatf("scan enable gave %0d edges, expected 3", gate_edges - baseline));
    end
    gate_scan = 1'b0;
    baseline = gate_edges;
    @(posedge clk);
    #100 gate_enable = 1'b1;
    @(negedge clk);
    if (gate_edges != baseline) begin
      fail("enable rising in the high phase clipped a pulse through");
    end
    @(posedge clk);
    @(posedge clk);
    #100 gate_enable = 1'b0;
    @(negedge clk);
    if (gate_edges != baseline + 2) begin
      fail($sformatf("enable falling in the high phase gave %0d edges, expected 2", gate_edges - baseline));
    end
  endtask

  // Test the standard's vectors on a standalone engine
  task automatic run_vector(input string name, input logic [127:0] key, input logic [127:0] plain, input logic [127:0] cipher);
    int waited = 0;
    if (model_encrypt(key, plain) !== cipher) begin
      fail($sformatf("reference model fails %s", name));
    end
    @(negedge clk);
    vector_key_load = 1'b1;
    vector_key = key;
    @(negedge clk);
    vector_key_load = 1'b0;
    wait_cycles(2);
    while (!vector_key_settled) begin
      @(negedge clk);
    end
    vector_load = 1'b1;
    vector_block = plain;
    @(negedge clk);
    vector_load = 1'b0;
    while (!vector_out_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (waited != 10) begin
      fail($sformatf("%s took %0d cycles after the load, expected 10", name, waited));
    end
    if (vector_out_data !== cipher) begin
      fail($sformatf("%s gives %h, expected %h", name, vector_out_data, cipher));
    end
    vector_out_take = 1'b1;
    @(negedge clk);
    vector_out_take = 1'b0;
  endtask

  // Test the latency of an isolated job
  task automatic test_isolated();
    writeback_t writeback = random_writeback();
    $display("test isolated: one sector, no stalls");
    rq_gap_percent = 0;
    desc_stall_percent = 0;
    ks_stall_percent = 0;
    wait_cycles(2);
    first_rq_cycle = -1;
    first_ks_cycle = -1;
    writeback.merge = 1'b0;
    writeback.count = 3'd1;
    push_writeback(writeback);
    wait_drained(100);
    $display("  taken at edge %0d, keystream presented after edge %0d", first_rq_cycle, first_ks_cycle - 1);
    if (first_ks_cycle - 1 - first_rq_cycle != 11) begin
      fail($sformatf("keystream %0d edges after the dispatch register, expected 11", first_ks_cycle - 1 - first_rq_cycle));
    end
  endtask

  // Test a merge writeback
  task automatic test_merge();
    writeback_t writeback = random_writeback();
    int baseline = ks_taken;
    $display("test merge: eight jobs, previous counter first");
    writeback.merge = 1'b1;
    writeback.source = 1'b1;
    writeback.first = 2'd0;
    writeback.count = 3'd4;
    push_writeback(writeback);
    writeback.counter = 56'd0;
    push_writeback(writeback);
    wait_drained(200);
    if (ks_taken - baseline != 16) begin
      fail($sformatf("two merges gave %0d keystreams, expected 16", ks_taken - baseline));
    end
  endtask

  // Test random traffic with stalls
  task automatic test_random(input int writebacks, input int gap, input int desc_stall, input int ks_stall);
    $display("test random: %0d writebacks, gaps %0d%%, descriptor stalls %0d%%, keystream stalls %0d%%", writebacks, gap,
             desc_stall, ks_stall);
    rq_gap_percent = gap;
    desc_stall_percent = desc_stall;
    ks_stall_percent = ks_stall;
    for (int i = 0; i < writebacks; i++) begin
      push_writeback(random_writeback());
    end
    wait_drained(200 * writebacks);
    rq_gap_percent = 0;
    desc_stall_percent = 0;
    ks_stall_percent = 0;
  endtask

  // Measure the sustained rate over whole turns of the engines
  task automatic test_rate(input int sectors, input int count);
    real rate;
    $display("test rate: %0d sectors in writebacks of %0d, back to back", sectors, count);
    wait_cycles(2);
    ks_cycles.delete();
    for (int i = 0; i < sectors / count; i++) begin
      writeback_t writeback = random_writeback();
      writeback.merge = 1'b0;
      writeback.first = 2'd0;
      writeback.count = 3'(count);
      push_writeback(writeback);
    end
    wait_drained(20 * sectors);
    rate = real'(ks_cycles[sectors - 1] - ks_cycles[ENGINES - 1]) / real'(sectors - ENGINES);
    $display("  %0.3f cycles per sector at %0d engines", rate, ENGINES);
    if (rate > 11.0 / real'(ENGINES) + 0.001) begin
      fail($sformatf("rate %0.3f cycles per sector, expected %0.3f", rate, 11.0 / real'(ENGINES)));
    end
  endtask

  // Test a halt in mid-traffic
  task automatic test_halt();
    int delivered;
    int waited = 0;
    $display("test halt: engines finish, dispatch stops");
    for (int i = 0; i < 12; i++) begin
      writeback_t writeback = random_writeback();
      writeback.merge = 1'b0;
      writeback.first = 2'd0;
      writeback.count = 3'd4;
      push_writeback(writeback);
    end
    wait_cycles(20);
    halted = 1'b1;
    delivered = ks_taken;
    @(negedge clk);
    while (!ks_idle && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!ks_idle) begin
      fail("not idle 40 cycles after the halt");
    end
    $display("  %0d keystreams delivered after the halt, idle after %0d cycles", ks_taken - delivered, waited);
    if (ks_taken == delivered) begin
      fail("no job in flight finished after the halt");
    end
    wait_cycles(10);
    pending.delete();
    expected_desc.delete();
    expected_ks.delete();
    expected_sector.delete();
    halted = 1'b0;
    wait_cycles(2);
  endtask

  // Test a job that waits for the key
  task automatic test_key_change();
    writeback_t writeback = random_writeback();
    $display("test key change: a writeback waits for the expansion");
    @(negedge clk);
    key_load = 1'b1;
    key_value = {$urandom, $urandom, $urandom, $urandom};
    current_key = key_value;
    @(negedge clk);
    key_load = 1'b0;
    push_writeback(writeback);
    wait_cycles(3);
    if (key_ready) begin
      fail("key ready during expansion");
    end
    wait_drained(100);
  endtask

  // Run the tests
  initial begin
    int seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    if (SBOX_TABLE != 0) begin
      $display("keystream bench: %0d engines, table S-box", ENGINES);
    end else begin
      $display("keystream bench: %0d engines, composite-field S-box", ENGINES);
    end
    build_model_sbox();
    if (model_sbox[8'h00] !== 8'h63 || model_sbox[8'h53] !== 8'hed) begin
      fail("reference S-box");
    end

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    $display("test reset: no key, nothing dispatched");
    if (key_ready !== 1'b0 || ks_idle !== 1'b1 || ks_valid !== 1'b0 || desc_valid !== 1'b0) begin
      fail("state after reset");
    end

    test_clock_gate();

    // FIPS-197, Advanced Encryption Standard, Appendix C.1 (AES-128) and Appendix B (Cipher Example)
    $display("test vectors: FIPS-197 Appendix C.1 and Appendix B");
    run_vector("FIPS-197 C.1", 128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff,
               128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    run_vector("FIPS-197 B", 128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734,
               128'h3925841d02dc09fbdc118597196a0b32);

    $display("test key load: the held key and ten expansion cycles");
    load_key({$urandom, $urandom, $urandom, $urandom});

    test_isolated();
    test_merge();
    test_random(60, 30, 20, 40);
    test_random(40, 0, 0, 80);
    test_random(40, 0, 50, 0);
    test_rate(60, 1);
    test_rate(60, 4);
    test_halt();
    test_key_change();
    test_random(30, 10, 10, 30);
    test_isolated();

    wait_cycles(5);
    $display("%0d writebacks, %0d keystreams checked", rq_taken, ks_taken);
    if (errors == 0 && expected_ks.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
