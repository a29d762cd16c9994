// Control bench

`timescale 1ps / 1ps

module pwe_control_tb;
  import pwe_pkg::*;

  localparam int CORE_HALF = 455;
  localparam int RESET_CYCLES = 4;
  localparam int EXPANSION_CYCLES = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CORE_HALF) clk = !clk;

  // Design under test
  logic         fence_req;
  logic         fence_ack;
  logic         commit_req;
  logic         commit_take;
  logic         commit_refuse;
  logic [127:0] commit_key;
  logic [7:0]   commit_key_id;
  logic [39:0]  commit_counter_base;
  logic [39:0]  commit_meta_base;
  logic [15:0]  core_status;
  logic [15:0]  core_dropped;
  logic         hold_streams;
  logic         halted;
  logic         drop;
  logic         close_open;
  logic         meta_flush_req;
  logic         meta_flush_done;
  logic         cc_flush_req;
  logic         cc_flush_invalidate;
  logic         cc_flush_done;
  logic         key_load;
  logic [127:0] key_value;
  logic         key_ready;
  logic [7:0]   key_id;
  logic [39:0]  counter_base;
  logic [39:0]  meta_base;
  logic         ingress_idle;
  logic         cc_idle;
  logic         ks_idle;
  logic         wo_idle;
  logic         meta_idle;
  logic         wo_quiet;
  logic         wo_error;
  logic [6:0]   ingress_dropped;
  logic [5:0]   meta_dropped;

  pwe_control u_control (
    .scan_en             (1'b0),
    .clk                 (clk),
    .rst_n               (rst_n),
    .fence_req           (fence_req),
    .fence_ack           (fence_ack),
    .commit_req          (commit_req),
    .commit_take         (commit_take),
    .commit_refuse       (commit_refuse),
    .commit_key          (commit_key),
    .commit_key_id       (commit_key_id),
    .commit_counter_base (commit_counter_base),
    .commit_meta_base    (commit_meta_base),
    .core_status         (core_status),
    .core_dropped        (core_dropped),
    .hold_streams        (hold_streams),
    .halted              (halted),
    .drop                (drop),
    .close_open          (close_open),
    .meta_flush_req      (meta_flush_req),
    .meta_flush_done     (meta_flush_done),
    .cc_flush_req        (cc_flush_req),
    .cc_flush_invalidate (cc_flush_invalidate),
    .cc_flush_done       (cc_flush_done),
    .key_load            (key_load),
    .key_value           (key_value),
    .key_ready           (key_ready),
    .key_id              (key_id),
    .counter_base        (counter_base),
    .meta_base           (meta_base),
    .ingress_idle        (ingress_idle),
    .cc_idle             (cc_idle),
    .ks_idle             (ks_idle),
    .wo_idle             (wo_idle),
    .meta_idle           (meta_idle),
    .wo_quiet            (wo_quiet),
    .wo_error            (wo_error),
    .ingress_dropped     (ingress_dropped),
    .meta_dropped        (meta_dropped)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("ERROR: watchdog expired");
    $fatal(1, "pwe_control_tb: watchdog");
  end

  // Unit models: each unit stays busy for a number of cycles; work flows downstream
  int  busy_ingress;
  int  busy_meta;
  int  busy_cc;
  int  busy_ks;
  int  busy_wo;
  int  outstanding;
  int  meta_flush_delay;
  int  cc_flush_delay;
  int  expansion_left;
  bit  traffic = 1'b0;
  bit  stuck_on_halt = 1'b0;

  assign ingress_idle = busy_ingress == 0;
  assign meta_idle = busy_meta == 0;
  assign cc_idle = busy_cc == 0;
  assign ks_idle = busy_ks == 0;
  assign wo_idle = busy_wo == 0;
  assign wo_quiet = outstanding == 0 && busy_wo == 0;

  function automatic int later(input int current, input int minimum, input int maximum);
    int value;
    value = minimum + $urandom_range(0, maximum - minimum);
    return current > value ? current : value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_ingress <= 0;
      busy_meta <= 0;
      busy_cc <= 0;
      busy_ks <= 0;
      busy_wo <= 0;
      outstanding <= 0;
      meta_flush_done <= 1'b0;
      cc_flush_done <= 1'b0;
      meta_flush_delay <= 0;
      cc_flush_delay <= 0;
      key_ready <= 1'b0;
      expansion_left <= 0;
    end else begin
      // Accept new work while the streams are open
      if (traffic && !hold_streams && $urandom_range(0, 3) == 0) begin
        busy_ingress <= later(busy_ingress, 1, 12);
        busy_meta <= later(busy_meta, 1, 8);
        busy_cc <= later(busy_cc, 2, 16);
        busy_ks <= later(busy_ks, 4, 24);
        busy_wo <= later(busy_wo, 6, 30);
        outstanding <= outstanding + 1;
      end else begin
        if (busy_ingress > 0 && !(halted && stuck_on_halt)) busy_ingress <= busy_ingress - 1;
        if (busy_meta > 0 && !(halted && stuck_on_halt)) busy_meta <= busy_meta - 1;
        if (busy_cc > 0) busy_cc <= busy_cc - 1;
        if (busy_ks > 0) busy_ks <= busy_ks - 1;
        if (busy_wo > 0) busy_wo <= busy_wo - 1;
        if (outstanding > 0 && $urandom_range(0, 5) == 0) outstanding <= outstanding - 1;
      end

      // Discard undispatched work
      if (drop) begin
        busy_ingress <= 0;
        busy_meta <= 0;
      end

      // Metadata flush closes lines, which makes more writebacks
      if (meta_flush_req && !meta_flush_done) begin
        if (meta_flush_delay == 0) begin
          meta_flush_delay <= $urandom_range(1, 12);
          busy_cc <= later(busy_cc, 2, 10);
          busy_ks <= later(busy_ks, 4, 20);
          busy_wo <= later(busy_wo, 6, 24);
          outstanding <= outstanding + 2;
        end else if (meta_flush_delay == 1) begin
          meta_flush_done <= 1'b1;
        end else begin
          meta_flush_delay <= meta_flush_delay - 1;
        end
      end
      if (!meta_flush_req) begin
        meta_flush_done <= 1'b0;
        meta_flush_delay <= 0;
      end

      // Counter flush writes dirty lines
      if (cc_flush_req && !cc_flush_done) begin
        if (cc_flush_delay == 0) begin
          cc_flush_delay <= $urandom_range(1, 20);
          busy_wo <= later(busy_wo, 4, 16);
          outstanding <= outstanding + 3;
        end else if (cc_flush_delay == 1) begin
          cc_flush_done <= 1'b1;
        end else begin
          cc_flush_delay <= cc_flush_delay - 1;
        end
      end
      if (!cc_flush_req) begin
        cc_flush_done <= 1'b0;
        cc_flush_delay <= 0;
      end

      // Key expansion
      if (key_load) begin
        key_ready <= 1'b0;
        expansion_left <= EXPANSION_CYCLES;
      end else if (expansion_left > 1) begin
        expansion_left <= expansion_left - 1;
      end else if (expansion_left == 1) begin
        expansion_left <= 0;
        key_ready <= 1'b1;
      end
    end
  end

  // Dropped counts, valid in the cycle of drop
  bit dropped_max = 1'b0;

  always @(posedge clk) begin
    ingress_dropped <= dropped_max ? 7'h7f : 7'($urandom);
    meta_dropped <= dropped_max ? 6'h3f : 6'($urandom);
  end

  // Configuration transfer model: the request falls after a take or a refusal
  int take_count = 0;
  int refuse_count = 0;

  always @(posedge clk) begin
    if (commit_take || commit_refuse) begin
      commit_req <= 1'b0;
    end
    if (commit_take) take_count <= take_count + 1;
    if (commit_refuse) refuse_count <= refuse_count + 1;
  end

  task automatic request_commit(input logic [127:0] key, input logic [7:0] id, input logic [39:0] counter,
                                input logic [39:0] meta);
    @(negedge clk);
    commit_key = key;
    commit_key_id = id;
    commit_counter_base = counter;
    commit_meta_base = meta;
    commit_req = 1'b1;
  endtask

  // Reference state kept by the bench
  logic [127:0] taken_key;
  logic [7:0]   taken_key_id;
  logic [39:0]  taken_counter_base;
  logic [39:0]  taken_meta_base;
  logic [127:0] loaded_key;
  logic [7:0]   expect_key_id;
  logic [39:0]  expect_counter_base;
  logic [39:0]  expect_meta_base;
  bit           expect_key_valid;
  bit           expect_halted;
  bit           commit_open;
  bit           fence_open;
  bit           meta_flushed;
  bit           counters_flushed;
  bit           dropped_since_error;
  bit           error_pending;
  int           idle_run;
  int           halt_idle_run;
  int           expect_dropped;
  bit           wo_error_previous;
  bit           fence_req_previous;
  bit           fence_req_older;
  bit           fence_ack_previous;
  bit           key_load_seen;
  bit           meta_flush_previous;
  bit           cc_flush_previous;
  bit           checking = 1'b0;

  // Check the sequence cycle by cycle
  always @(posedge clk) begin
    bit all_idle;
    bit halt_idle;
    all_idle = ingress_idle && cc_idle && ks_idle && wo_idle && meta_idle;
    halt_idle = cc_idle && ks_idle && wo_idle;

    if (!rst_n) begin
      commit_open = 1'b0;
      fence_open = 1'b0;
      meta_flushed = 1'b0;
      counters_flushed = 1'b0;
      dropped_since_error = 1'b0;
      error_pending = 1'b0;
      expect_key_valid = 1'b0;
      expect_halted = 1'b0;
      expect_key_id = KEY_ID_INVALID;
      expect_counter_base = '0;
      expect_meta_base = '0;
      expect_dropped = 0;
      idle_run = 0;
      halt_idle_run = 0;
      key_load_seen = 1'b0;
    end else if (checking) begin
      // Notice a late refusal, reported the cycle after it is decided
      if (commit_open && core_status[STATUS_COMMIT_REFUSED]) begin
        if (!(expect_halted && taken_key_id == expect_key_id)) fail("late refusal without a halt on the same ID");
        if (key_load_seen) fail("late refusal after the key load");
        commit_open = 1'b0;
        meta_flushed = 1'b0;
        counters_flushed = 1'b0;
      end

      // Notice the end of a fence, which releases the streams at the same edge
      if (!fence_ack && fence_ack_previous) begin
        if (fence_req_older) fail("fence_ack fell while fence_req was high");
        fence_open = 1'b0;
        meta_flushed = 1'b0;
        counters_flushed = 1'b0;
      end

      // Outputs in every cycle
      if (halted !== expect_halted) fail($sformatf("halted %b, expected %b", halted, expect_halted));
      if (key_id !== expect_key_id || counter_base !== expect_counter_base || meta_base !== expect_meta_base) begin
        fail("key ID or bases differ from the last applied commit");
      end
      if (core_dropped !== 16'(expect_dropped)) fail($sformatf("dropped %0d, expected %0d", core_dropped, expect_dropped));
      if (core_status[STATUS_KEY_VALID] !== expect_key_valid) fail("KEY_VALID wrong");
      if (core_status[STATUS_HALTED] !== expect_halted) fail("HALTED wrong");
      if (core_status[STATUS_COMMIT_BUSY] !== commit_open) fail("COMMIT_BUSY wrong");
      if (!expect_key_valid && !hold_streams) fail("streams open without a key");
      if (expect_halted && !hold_streams) fail("streams open while halted");
      if ((commit_open || fence_open) && !hold_streams) fail("streams open during a drain");
      if (commit_take && commit_refuse) fail("take and refuse together");
      if ((commit_take || commit_refuse) && !commit_req) fail("take or refuse without a request");
      if (wo_error_previous && !close_open) fail("close_open missing after an error");

      // Metadata flush only after two idle cycles
      if (meta_flush_req && !meta_flush_previous) begin
        if (!(commit_open || fence_open)) fail("metadata flush outside a drain");
        if (idle_run < 2) fail("metadata flush before two idle cycles");
        if (expect_halted) fail("metadata flush while halted");
      end
      if (meta_flush_req && meta_flush_done) meta_flushed = 1'b1;

      // Counter flush only after the metadata flush and two more idle cycles
      if (cc_flush_req && !cc_flush_previous) begin
        if (!meta_flushed) fail("counter flush before the metadata flush");
        if (idle_run < 2) fail("counter flush before two idle cycles");
        if (expect_halted) fail("counter flush while halted");
        if (cc_flush_invalidate !== commit_open) fail("cc_flush_invalidate differs from a commit");
      end
      if (cc_flush_req && cc_flush_done) counters_flushed = 1'b1;
      if (meta_flush_req && cc_flush_req) fail("both flushes at once");

      // Drop only while halted and idle
      if (drop) begin
        if (!expect_halted) fail("drop while not halted");
        if (halt_idle_run < 2) fail("drop before the keystream, write-out and counter cache were idle");
        dropped_since_error = 1'b1;
        error_pending = 1'b0;
        expect_dropped = expect_dropped + int'(ingress_dropped) + int'(meta_dropped);
        if (expect_dropped > 65535) expect_dropped = 65535;
      end

      // Key load only once everything is written and collected
      if (key_load) begin
        key_load_seen = 1'b1;
        if (!commit_open) fail("key load without a commit");
        if (!wo_quiet || !halt_idle) fail("key load before the write-out was quiet");
        if (!(counters_flushed || dropped_since_error)) fail("key load before the counter flush");
        if (!close_open) fail("close_open missing before the key load");
        loaded_key = key_value;
        if (key_value !== taken_key) fail("key_value differs from the taken snapshot");
      end

      // Fence acknowledge only after the drain, and released two edges after the request falls
      if (fence_ack && !fence_ack_previous) begin
        if (!fence_open) fail("fence_ack without a fence");
        if (commit_open) fail("fence acknowledged during a commit");
        if (!wo_quiet) fail("fence acknowledged before every response");
        if (!(counters_flushed || dropped_since_error)) fail("fence acknowledged before the counter flush");
      end
      if (fence_ack && fence_ack_previous && !fence_req_older) fail("fence_ack held after fence_req fell");

      // Apply a commit once the key is expanded
      if (commit_open && key_load_seen && key_ready && !key_load) begin
        commit_open = 1'b0;
        expect_key_valid = 1'b1;
        expect_halted = error_pending || wo_error;
        expect_dropped = 0;
        expect_key_id = taken_key_id;
        expect_counter_base = {taken_counter_base[39:6], 6'b000000};
        expect_meta_base = {taken_meta_base[39:6], 6'b000000};
        meta_flushed = 1'b0;
        counters_flushed = 1'b0;
        dropped_since_error = 1'b0;
        key_load_seen = 1'b0;
      end

      // Start of a commit or fence
      if (commit_take) begin
        if (fence_open) fail("commit taken during a fence");
        if (expect_halted && commit_key_id == expect_key_id) fail("same ID taken while halted");
        commit_open = 1'b1;
        taken_key = commit_key;
        taken_key_id = commit_key_id;
        taken_counter_base = commit_counter_base;
        taken_meta_base = commit_meta_base;
        meta_flushed = 1'b0;
        counters_flushed = 1'b0;
      end
      if (commit_refuse && !(expect_halted && commit_key_id == expect_key_id)) fail("refusal without a halt on the same ID");
      if (fence_req && !fence_open) begin
        fence_open = 1'b1;
        if (!commit_open) begin
          meta_flushed = 1'b0;
          counters_flushed = 1'b0;
        end
      end

      // Error halts at once
      if (wo_error) begin
        expect_halted = 1'b1;
        error_pending = 1'b1;
        dropped_since_error = 1'b0;
      end

      idle_run = all_idle ? idle_run + 1 : 0;
      halt_idle_run = halt_idle ? halt_idle_run + 1 : 0;
    end
    wo_error_previous = wo_error && rst_n;
    fence_req_older = fence_req_previous;
    fence_req_previous = fence_req;
    fence_ack_previous = fence_ack;
    meta_flush_previous = meta_flush_req;
    cc_flush_previous = cc_flush_req;
  end

  // fence_ack drops at the first edge of the reset, since the top level gates it with the reset pin
  always @(negedge rst_n) begin
    @(posedge clk);
    #1;
    if (checking && fence_ack !== 1'b0) fail("fence_ack still high after the first edge of reset");
  end

  task automatic reset_core(input int cycles);
    #($urandom_range(1, 2 * CORE_HALF - 1));
    rst_n = 1'b0;
    traffic = 1'b0;
    fence_req = 1'b0;
    commit_req = 1'b0;
    wo_error = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_idle_outputs(input string name);
    if (!hold_streams || halted || drop || meta_flush_req || cc_flush_req || key_load || fence_ack ||
        commit_take || commit_refuse || core_status !== 16'h0000 || core_dropped !== 16'h0000) begin
      fail($sformatf("%s: outputs not idle after reset", name));
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_commit_done(input string name);
    int cycles;
    cycles = 0;
    while ((commit_req || core_status[STATUS_COMMIT_BUSY]) && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 5000) fail($sformatf("%s: commit did not finish", name));
  endtask

  task automatic run_fence(input string name);
    int cycles;
    @(negedge clk);
    fence_req = 1'b1;
    cycles = 0;
    while (!fence_ack && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (!fence_ack) fail($sformatf("%s: no fence_ack", name));
    wait_cycles($urandom_range(0, 5));
    fence_req = 1'b0;
    @(negedge clk);
    if (!fence_ack) fail($sformatf("%s: fence_ack fell before fence_req was sampled", name));
    @(negedge clk);
    if (fence_ack) fail($sformatf("%s: fence_ack did not fall", name));
  endtask

  task automatic pulse_error();
    @(negedge clk);
    wo_error = 1'b1;
    @(negedge clk);
    wo_error = 1'b0;
  endtask

  task automatic expect_status(input string name, input int bit_index, input bit value);
    if (core_status[bit_index] !== value) fail($sformatf("%s: status bit %0d is %b", name, bit_index, core_status[bit_index]));
  endtask

  logic [127:0] key;
  int           takes_before;
  int           refusals_before;
  int           step;

  initial begin
    fence_req = 1'b0;
    commit_req = 1'b0;
    wo_error = 1'b0;
    commit_key = '0;
    commit_key_id = '0;
    commit_counter_base = '0;
    commit_meta_base = '0;

    // Reset from a random state at the minimum length
    $display("pwe_control_tb: reset from a random state");
    wait_cycles($urandom_range(2, 10));
    reset_core(RESET_CYCLES);
    checking = 1'b1;
    check_idle_outputs("power-on");

    // A fence in the first cycle after reset completes without a key
    $display("pwe_control_tb: fence in the first cycle after reset");
    fence_req = 1'b1;
    run_fence("fence without a key");
    check_idle_outputs("after the first fence");

    // A reset while fence_ack is high drops it at once
    $display("pwe_control_tb: reset while fence_ack is high");
    fence_req = 1'b1;
    while (!fence_ack) @(negedge clk);
    reset_core(RESET_CYCLES);
    check_idle_outputs("reset during a fence acknowledge");

    // First commit in the first cycle after a reset
    $display("pwe_control_tb: first commit");
    reset_core(RESET_CYCLES);
    request_commit({4{32'h01234567}}, 8'h05, 40'h12_3456_7891, 40'h00_8000_0040);
    wait_commit_done("first commit");
    if (hold_streams) fail("streams held after the first commit");
    if (loaded_key !== {4{32'h01234567}}) fail("wrong key loaded");

    // Fence with traffic
    $display("pwe_control_tb: fences and commits under traffic");
    traffic = 1'b1;
    for (int i = 0; i < 20; i++) begin
      wait_cycles($urandom_range(5, 60));
      if ($urandom_range(0, 1) == 0) begin
        run_fence("fence under traffic");
      end else begin
        request_commit({4{$urandom}}, 8'(i + 8'h10), {$urandom, 8'h00}, {$urandom, 8'h00});
        wait_commit_done("commit under traffic");
      end
    end

    // Fence during a key change, commit during a fence
    $display("pwe_control_tb: fence during a key change");
    request_commit({4{32'hfeedf00d}}, 8'h40, 40'h00_0000_1000, 40'h00_0000_2000);
    while (!key_load) @(negedge clk);
    fence_req = 1'b1;
    while (!fence_ack) begin
      @(negedge clk);
      if (fence_ack && key_id != 8'h40) fail("fence acknowledged before the key change");
    end
    @(negedge clk);
    fence_req = 1'b0;
    wait_cycles(3);

    $display("pwe_control_tb: commit during a fence");
    fence_req = 1'b1;
    wait_cycles(3);
    takes_before = take_count;
    request_commit({4{32'h0badcafe}}, 8'h41, 40'h00_0000_1000, 40'h00_0000_2000);
    while (!fence_ack) @(negedge clk);
    wait_cycles(20);
    if (take_count != takes_before) fail("commit taken while the fence was held");
    fence_req = 1'b0;
    wait_commit_done("commit after the fence");
    if (key_id != 8'h41) fail("commit after the fence not applied");

    // Error halts, drops and counts
    $display("pwe_control_tb: error halt and fence during the halt");
    stuck_on_halt = 1'b1;
    wait_cycles(30);
    pulse_error();
    traffic = 1'b0;
    wait_cycles(2);
    expect_status("halt", STATUS_HALTED, 1'b1);
    expect_status("halt", STATUS_ERROR, 1'b1);
    fence_req = 1'b1;
    wait_cycles(4);
    expect_status("fence during halt", STATUS_FENCE_ACTIVE, 1'b1);
    run_fence("fence during a halt");
    expect_status("after the fence", STATUS_HALTED, 1'b1);

    $display("pwe_control_tb: commit with the same ID while halted");
    refusals_before = refuse_count;
    request_commit({4{32'h11111111}}, 8'h41, 40'h00_0000_1000, 40'h00_0000_2000);
    wait_commit_done("same ID");
    if (refuse_count != refusals_before + 1) fail("same ID not refused while halted");
    expect_status("refusal", STATUS_COMMIT_REFUSED, 1'b1);
    expect_status("refusal", STATUS_HALTED, 1'b1);

    $display("pwe_control_tb: commit with a new ID leaves the halt");
    request_commit({4{32'h22222222}}, 8'h42, 40'h00_0000_1000, 40'h00_0000_2000);
    wait_commit_done("new ID");
    expect_status("new ID", STATUS_HALTED, 1'b0);
    expect_status("new ID", STATUS_ERROR, 1'b0);
    expect_status("new ID", STATUS_COMMIT_REFUSED, 1'b0);
    if (core_dropped != 0) fail("dropped count not cleared by the commit");

    // Error during a commit drain, while responses are outstanding
    $display("pwe_control_tb: error during a commit drain");
    traffic = 1'b1;
    wait_cycles(40);
    while (wo_quiet) @(negedge clk);
    request_commit({4{32'h33333333}}, 8'h42, 40'h00_0000_1000, 40'h00_0000_2000);
    wait_cycles(3);
    pulse_error();
    wait_commit_done("same ID with a halt in its drain");
    expect_status("late refusal", STATUS_COMMIT_REFUSED, 1'b1);
    expect_status("late refusal", STATUS_HALTED, 1'b1);
    if (key_id != 8'h42) fail("key changed by a refused commit");
    request_commit({4{32'h44444444}}, 8'h43, 40'h00_0000_1000, 40'h00_0000_2000);
    wait_commit_done("new ID after a late refusal");
    expect_status("new ID after a late refusal", STATUS_HALTED, 1'b0);
    wait_cycles(40);
    while (wo_quiet) @(negedge clk);
    request_commit({4{32'h55555555}}, 8'h44, 40'h00_0000_1000, 40'h00_0000_2000);
    wait_cycles(3);
    pulse_error();
    wait_commit_done("new ID with a halt in its drain");
    expect_status("new ID with a halt in its drain", STATUS_HALTED, 1'b0);
    if (key_id != 8'h44) fail("commit with a new ID not applied after a halt in its drain");

    // Saturating dropped count
    $display("pwe_control_tb: saturating dropped count");
    traffic = 1'b0;
    dropped_max = 1'b1;
    for (int i = 0; i < 400; i++) begin
      pulse_error();
      while (!drop) @(negedge clk);
    end
    wait_cycles(3);
    if (core_dropped !== 16'hffff) fail($sformatf("dropped count %h, expected ffff", core_dropped));
    dropped_max = 1'b0;
    request_commit({4{32'h55555555}}, 8'h44, 40'h00_0000_1000, 40'h00_0000_2000);
    wait_commit_done("commit after saturation");

    // Reset in each cycle of a commit and of a fence
    $display("pwe_control_tb: reset in each cycle of a commit and of a fence");
    for (step = 0; step < 90; step++) begin
      traffic = 1'b1;
      wait_cycles($urandom_range(10, 30));
      if (step % 2 == 0) begin
        request_commit({4{$urandom}}, 8'(step + 1), 40'h00_0000_1000, 40'h00_0000_2000);
      end else begin
        @(negedge clk);
        fence_req = 1'b1;
      end
      wait_cycles(step / 2);
      if (step % 3 == 0) pulse_error();
      reset_core(RESET_CYCLES);
      check_idle_outputs("reset in a drain");
      request_commit({4{$urandom}}, 8'h80 + 8'(step), 40'h00_0000_1000, 40'h00_0000_2000);
      wait_commit_done("commit after a reset in a drain");
      if (key_id != 8'h80 + 8'(step)) fail("commit after a reset in a drain not applied");
    end

    // Random mix
    $display("pwe_control_tb: random mix of fences, commits and errors");
    stuck_on_halt = 1'b0;
    for (int i = 0; i < 300; i++) begin
      traffic = $urandom_range(0, 3) != 0;
      wait_cycles($urandom_range(0, 40));
      case ($urandom_range(0, 5))
        0, 1: run_fence("random fence");
        2, 3: begin
          request_commit({4{$urandom}}, 8'($urandom_range(1, 255)), {$urandom, 8'h00}, {$urandom, 8'h00});
          if ($urandom_range(0, 3) == 0) begin
            wait_cycles($urandom_range(0, 30));
            pulse_error();
          end
          wait_commit_done("random commit");
        end
        4: pulse_error();
        default: begin
          stuck_on_halt = $urandom_range(0, 1) == 1;
        end
      endcase
    end
    traffic = 1'b0;
    wait_cycles(200);

    if (errors == 0) begin
      $display("pwe_control_tb: PASS");
    end else begin
      $display("pwe_control_tb: FAIL with %0d errors", errors);
      $fatal(1, "pwe_control_tb failed");
    end
    $finish;
  end

endmodule
