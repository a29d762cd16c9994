// Ring node and configuration transfer bench

`timescale 1ps / 1ps

module pwe_ring_tb;
  import pwe_pkg::*;

  localparam int RING_HALF = 2000;
  localparam int CORE_HALF = 455;
  localparam int RESET_RING_CYCLES = 4;

  // Clocks and reset pins
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic rst_pin_n = 1'b0;
  logic scan_mode = 1'b0;

  initial begin
    #($urandom_range(1, 2 * CORE_HALF));
    forever #(CORE_HALF) clk = !clk;
  end

  // Ring clock, whose next rise a case can delay to set its phase against clk
  longint ring_next_rise;

  initial begin
    ring_next_rise = longint'($urandom_range(1, 2 * RING_HALF));
    forever begin
      #(ring_next_rise - $time);
      ring_clk = 1'b1;
      ring_next_rise = $time + longint'(2 * RING_HALF);
      #(RING_HALF);
      ring_clk = 1'b0;
    end
  end

  // Design under test
  logic         ring_rst_n;
  logic         core_rst_n;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic         reg_commit_write;
  logic [127:0] reg_key;
  logic [7:0]   reg_key_id;
  logic [39:0]  reg_counter_base;
  logic [39:0]  reg_meta_base;
  logic [15:0]  ring_status;
  logic [15:0]  ring_dropped;
  logic         commit_req;
  logic         commit_take;
  logic         commit_refuse;
  logic [127:0] commit_key;
  logic [7:0]   commit_key_id;
  logic [39:0]  commit_counter_base;
  logic [39:0]  commit_meta_base;
  logic [15:0]  core_status;
  logic [15:0]  core_dropped;

  pwe_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_pin_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_rst_n)
  );

  pwe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_pin_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  pwe_ring_node u_ring_node (
    .scan_en          (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .reg_commit_write (reg_commit_write),
    .reg_key          (reg_key),
    .reg_key_id       (reg_key_id),
    .reg_counter_base (reg_counter_base),
    .reg_meta_base    (reg_meta_base),
    .status           (ring_status),
    .dropped          (ring_dropped)
  );

  pwe_config_sync u_config_sync (
    .scan_en             (1'b0),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .core_rst_async_n    (rst_pin_n),
    .reg_commit_write    (reg_commit_write),
    .reg_key             (reg_key),
    .reg_key_id          (reg_key_id),
    .reg_counter_base    (reg_counter_base),
    .reg_meta_base       (reg_meta_base),
    .ring_status         (ring_status),
    .ring_dropped        (ring_dropped),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .commit_req          (commit_req),
    .commit_take         (commit_take),
    .commit_refuse       (commit_refuse),
    .commit_key          (commit_key),
    .commit_key_id       (commit_key_id),
    .commit_counter_base (commit_counter_base),
    .commit_meta_base    (commit_meta_base),
    .core_status         (core_status),
    .core_dropped        (core_dropped)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Watchdog
  initial begin
    #200ms;
    $display("ERROR: watchdog expired");
    $fatal(1, "pwe_ring_tb: watchdog");
  end

  // Core model: takes or refuses a commit after a programmable delay
  int           take_delay = 2;
  int           apply_cycles = 20;
  bit           force_refuse = 1'b0;
  bit           never_refuse = 1'b0;
  bit           halt_request = 1'b0;
  bit           hold_decision = 1'b0;
  logic [15:0]  core_dropped_value = 16'h0000;
  int           wait_count;
  int           apply_left;
  bit           core_halted;
  bit           core_key_valid;
  bit           core_busy;
  bit           core_refused;
  int           take_count = 0;
  logic [127:0] core_key;
  logic [7:0]   core_key_id;
  logic [39:0]  core_counter_base;
  logic [39:0]  core_meta_base;
  logic [127:0] held_key;
  logic [7:0]   held_key_id;
  logic [39:0]  held_counter_base;
  logic [39:0]  held_meta_base;
  logic         commit_req_previous;
  logic         decide;

  assign decide = commit_req && wait_count >= take_delay && !hold_decision;
  assign commit_refuse = decide && (force_refuse ||
                                    (!never_refuse && core_halted && core_key_valid && commit_key_id == core_key_id));
  assign commit_take = decide && !commit_refuse;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_count <= 0;
      apply_left <= 0;
      core_key_valid <= 1'b0;
      core_busy <= 1'b0;
      core_refused <= 1'b0;
      core_halted <= 1'b0;
      commit_req_previous <= 1'b0;
    end else begin
      wait_count <= commit_req ? wait_count + 1 : 0;
      commit_req_previous <= commit_req;
      if (commit_req && !commit_req_previous) begin
        held_key <= commit_key;
        held_key_id <= commit_key_id;
        held_counter_base <= commit_counter_base;
        held_meta_base <= commit_meta_base;
      end
      if (commit_req && commit_req_previous) begin
        if (commit_key !== held_key || commit_key_id !== held_key_id ||
            commit_counter_base !== held_counter_base || commit_meta_base !== held_meta_base) begin
          fail("snapshot changed while commit_req was high");
        end
      end
      if (halt_request) begin
        core_halted <= 1'b1;
      end
      if (commit_take) begin
        take_count <= take_count + 1;
        core_key <= commit_key;
        core_key_id <= commit_key_id;
        core_counter_base <= commit_counter_base;
        core_meta_base <= commit_meta_base;
        core_busy <= 1'b1;
        core_refused <= 1'b0;
        apply_left <= apply_cycles;
      end
      if (commit_refuse) begin
        core_refused <= 1'b1;
      end
      if (core_busy && !commit_take) begin
        if (apply_left == 0) begin
          core_busy <= 1'b0;
          core_key_valid <= 1'b1;
          core_halted <= 1'b0;
        end else begin
          apply_left <= apply_left - 1;
        end
      end
    end
  end

  always_comb begin
    core_status = '0;
    core_status[STATUS_KEY_VALID] = core_key_valid;
    core_status[STATUS_COMMIT_BUSY] = core_busy;
    core_status[STATUS_COMMIT_REFUSED] = core_refused;
    core_status[STATUS_HALTED] = core_halted;
    core_status[STATUS_ERROR] = core_halted;
  end

  assign core_dropped = core_dropped_value;

  // Count commit writes that the ring takes
  int commit_writes = 0;

  always @(posedge ring_clk) begin
    if (reg_commit_write) begin
      commit_writes <= commit_writes + 1;
    end
  end

  // Ring words queued for the driver, with their expected output
  typedef struct {
    bit          valid;
    bit          first;
    logic [15:0] data;
    logic [15:0] expect_data;
    bit          check_data;
    int          read_id;
    bit          reset_pin;
  } word_t;

  word_t       transmit_queue[$];
  word_t       history_older;
  word_t       history_newer;
  bit          edge_older = 1'b0;
  bit          edge_newer = 1'b0;
  bit          checking = 1'b0;
  logic [15:0] read_result[int];
  int          next_read_id = 1;

  // Register model
  logic [127:0] model_key;
  logic [7:0]   model_key_id;
  logic [39:0]  model_counter_base;
  logic [39:0]  model_meta_base;

  function automatic void model_clear();
    model_key = '0;
    model_key_id = '0;
    model_counter_base = '0;
    model_meta_base = '0;
  endfunction

  function automatic word_t idle_word(input bit reset_pin);
    word_t entry;
    entry.valid = 1'b0;
    entry.first = 1'b0;
    entry.data = 16'h0000;
    entry.expect_data = 16'h0000;
    entry.check_data = 1'b0;
    entry.read_id = 0;
    entry.reset_pin = reset_pin;
    return entry;
  endfunction

  // Record whether the ring logic was out of reset at each edge
  always @(posedge ring_clk) begin
    edge_older <= edge_newer;
    edge_newer <= ring_rst_n;
  end

  // Drive one word per cycle and check the word driven two cycles before
  always @(negedge ring_clk) begin
    word_t current;
    bit    survived;

    survived = history_older.valid && edge_older && edge_newer && ring_rst_n;
    if (checking) begin
      if (ring_out_valid !== survived) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, survived));
      end else if (survived) begin
        if (ring_out_first !== history_older.first) begin
          fail("ring_out_first differs");
        end
        if (history_older.check_data && ring_out_data !== history_older.expect_data) begin
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, history_older.expect_data));
        end
      end
    end
    if (survived && history_older.read_id != 0) begin
      read_result[history_older.read_id] = ring_out_data;
    end

    if (transmit_queue.size() > 0) begin
      current = transmit_queue.pop_front();
    end else begin
      current = idle_word(ring_rst_pin_n);
    end
    ring_rst_pin_n = current.reset_pin;
    ring_in_valid = current.valid;
    ring_in_first = current.first;
    ring_in_data = current.data;
    history_older = history_newer;
    history_newer = current;
  end

  // Check in every ring cycle that STATUS never shows a key beside a core reset
  bit status_both_previous = 1'b0;

  always @(posedge ring_clk) begin
    bit both;
    both = checking && ring_status[STATUS_KEY_VALID] && ring_status[STATUS_CORE_RESET];
    if (both && !status_both_previous) begin
      fail($sformatf("STATUS %h shows KEY_VALID and CORE_RESET together", ring_status));
    end
    status_both_previous = both;
  end

  // Check that the ring output drops together with the ring reset
  always @(negedge ring_rst_n) begin
    #1;
    if (checking && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid still high after the ring reset asserted");
    end
  end

  task automatic push_word(input bit first, input logic [15:0] data, input logic [15:0] expect_data,
                           input bit check_data, input int read_id);
    word_t entry;
    entry.valid = 1'b1;
    entry.first = first;
    entry.data = data;
    entry.expect_data = expect_data;
    entry.check_data = check_data;
    entry.read_id = read_id;
    entry.reset_pin = 1'b1;
    transmit_queue.push_back(entry);
  endtask

  task automatic push_idle(input int cycles, input bit reset_pin);
    repeat (cycles) transmit_queue.push_back(idle_word(reset_pin));
  endtask

  task automatic drain();
    while (transmit_queue.size() > 0) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
  endtask

  function automatic logic [15:0] header(input logic [3:0] node, input bit write, input logic [10:0] register);
    return {node, write, register};
  endfunction

  // Expected read value of a register with a known content
  function automatic logic [15:0] model_read(input logic [10:0] register);
    logic [15:0] value;
    value = 16'h0000;
    if (register[10:3] == 8'h00) begin
      value = model_key[16 * register[2:0] +: 16];
    end
    case (register)
      REG_KEY_ID: value = {8'h00, model_key_id};
      REG_COUNTER_BASE0: value = model_counter_base[15:0];
      REG_COUNTER_BASE1: value = model_counter_base[31:16];
      REG_COUNTER_BASE2: value = {8'h00, model_counter_base[39:32]};
      REG_META_BASE0: value = model_meta_base[15:0];
      REG_META_BASE1: value = model_meta_base[31:16];
      REG_META_BASE2: value = {8'h00, model_meta_base[39:32]};
      default: ;
    endcase
    return value;
  endfunction

  function automatic void model_write(input logic [10:0] register, input logic [15:0] data);
    if (register[10:3] == 8'h00) begin
      model_key[16 * register[2:0] +: 16] = data;
    end
    case (register)
      REG_KEY_ID: model_key_id = data[7:0];
      REG_COUNTER_BASE0: model_counter_base[15:0] = data;
      REG_COUNTER_BASE1: model_counter_base[31:16] = data;
      REG_COUNTER_BASE2: model_counter_base[39:32] = data[7:0];
      REG_META_BASE0: model_meta_base[15:0] = data;
      REG_META_BASE1: model_meta_base[31:16] = data;
      REG_META_BASE2: model_meta_base[39:32] = data[7:0];
      default: ;
    endcase
  endfunction

  task automatic queue_write(input logic [3:0] node, input logic [10:0] register, input logic [15:0] data);
    push_word(1'b1, header(node, 1'b1, register), header(node, 1'b1, register), 1'b1, 0);
    push_word(1'b0, data, data, 1'b1, 0);
    if (node == RING_NODE) begin
      model_write(register, data);
    end
  endtask

  // Queue a read; STATUS and DROPPED are captured without a model
  task automatic queue_read(input logic [10:0] register, output int read_id);
    bit known;
    known = register != REG_STATUS && register != REG_DROPPED;
    read_id = next_read_id;
    next_read_id++;
    push_word(1'b1, header(RING_NODE, 1'b0, register), header(RING_NODE, 1'b0, register), 1'b1, 0);
    push_word(1'b0, 16'hbeef, model_read(register), known, read_id);
  endtask

  task automatic read_register(input logic [10:0] register, output logic [15:0] value);
    int read_id;
    queue_read(register, read_id);
    drain();
    if (!read_result.exists(read_id)) begin
      fail($sformatf("read of register %h returned nothing", register));
      value = 16'h0000;
    end else begin
      value = read_result[read_id];
    end
  endtask

  task automatic read_all();
    int read_id;
    for (int r = 0; r < 20; r++) begin
      queue_read(11'(r), read_id);
    end
    drain();
  endtask

  task automatic write_register(input logic [10:0] register, input logic [15:0] data);
    queue_write(RING_NODE, register, data);
    drain();
  endtask

  task automatic write_config(input logic [127:0] key, input logic [7:0] key_id, input logic [39:0] counter_base,
                              input logic [39:0] meta_base);
    for (int i = 0; i < 8; i++) begin
      queue_write(RING_NODE, REG_KEY0 + 11'(i), key[16 * i +: 16]);
    end
    queue_write(RING_NODE, REG_KEY_ID, {8'h00, key_id});
    queue_write(RING_NODE, REG_COUNTER_BASE0, counter_base[15:0]);
    queue_write(RING_NODE, REG_COUNTER_BASE1, counter_base[31:16]);
    queue_write(RING_NODE, REG_COUNTER_BASE2, {8'h00, counter_base[39:32]});
    queue_write(RING_NODE, REG_META_BASE0, meta_base[15:0]);
    queue_write(RING_NODE, REG_META_BASE1, meta_base[31:16]);
    queue_write(RING_NODE, REG_META_BASE2, {8'h00, meta_base[39:32]});
    drain();
  endtask

  task automatic read_status(output logic [15:0] status);
    read_register(REG_STATUS, status);
  endtask

  // Poll STATUS until COMMIT_BUSY reads 0
  task automatic wait_idle(output logic [15:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[STATUS_COMMIT_BUSY] && polls < 200) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_COMMIT_BUSY]) begin
      fail("COMMIT_BUSY stuck");
    end
  endtask

  // Commit and check the outcome: 0 refused, 1 applied, 2 either
  localparam int REFUSED = 0;
  localparam int APPLIED = 1;
  localparam int EITHER = 2;

  task automatic expect_commit(input string name, input int outcome);
    logic [15:0] status;
    int          takes_before;
    bit          taken;
    takes_before = take_count;
    write_register(REG_CONTROL, 16'h0001);
    wait_idle(status);
    taken = take_count != takes_before;
    if (taken) begin
      if (outcome == REFUSED) begin
        fail($sformatf("%s: commit not refused (status %h)", name, status));
      end else if (status[STATUS_COMMIT_REFUSED] || !status[STATUS_KEY_VALID] || status[STATUS_CORE_RESET]) begin
        fail($sformatf("%s: commit taken but status %h", name, status));
      end else if (core_key !== model_key || core_key_id !== model_key_id ||
                   core_counter_base !== model_counter_base || core_meta_base !== model_meta_base) begin
        fail($sformatf("%s: core received a different configuration", name));
      end
    end else begin
      if (outcome == APPLIED) begin
        fail($sformatf("%s: commit not applied (status %h)", name, status));
      end else if (!status[STATUS_COMMIT_REFUSED]) begin
        fail($sformatf("%s: commit dropped without COMMIT_REFUSED (status %h)", name, status));
      end
    end
    $display("  %s: %s", name, taken ? "applied" : "refused");
  endtask

  task automatic core_reset_pulse();
    rst_pin_n = 1'b0;
    #(RESET_RING_CYCLES * 2 * RING_HALF);
    rst_pin_n = 1'b1;
  endtask

  // Let the ring see core status sampled after a change in the core
  task automatic settle();
    repeat (30) @(negedge ring_clk);
  endtask

  // Both resets together, at the minimum length
  task automatic both_resets_pulse();
    ring_rst_pin_n = 1'b0;
    rst_pin_n = 1'b0;
    #(RESET_RING_CYCLES * 2 * RING_HALF);
    ring_rst_pin_n = 1'b1;
    rst_pin_n = 1'b1;
    model_clear();
    settle();
  endtask

  // Queue a commit request without waiting for it
  task automatic queue_commit();
    push_word(1'b1, header(RING_NODE, 1'b1, REG_CONTROL), header(RING_NODE, 1'b1, REG_CONTROL), 1'b1, 0);
    push_word(1'b0, 16'h0001, 16'h0001, 1'b1, 0);
  endtask

  // Move the next ring_clk rise to phase ps after a clk rise, a whole number of ring periods on, and return that clk rise
  task automatic align_ring(input int phase, output longint origin);
    longint target;
    @(posedge clk);
    origin = $time;
    @(posedge ring_clk);
    #1;
    target = origin + longint'(phase);
    while (target < ring_next_rise) target += longint'(2 * RING_HALF);
    ring_next_rise = target;
  endtask

  // Let the core model decide a held commit at a clk rise a fixed time after the aligned clocks, then pull the core
  // reset pin 300 ps after that rise
  localparam int DECISION_CYCLES = 16;
  localparam int RESET_AFTER_DECISION = 300;

  task automatic decide_then_core_reset(input int phase, input bit refuse, input string name);
    longint origin;
    longint decision;
    hold_decision = 1'b1;
    force_refuse = refuse;
    queue_commit();
    @(posedge clk iff commit_req);
    align_ring(phase, origin);
    decision = origin + longint'(DECISION_CYCLES * 2 * CORE_HALF);
    #(decision - longint'(CORE_HALF) - $time);
    hold_decision = 1'b0;
    #(CORE_HALF - 1);
    if (refuse ? !commit_refuse : !commit_take) begin
      fail($sformatf("%s: the core model did not %s the commit at %0d ps", name, refuse ? "refuse" : "take", decision));
    end
    #(1 + RESET_AFTER_DECISION);
    rst_pin_n = 1'b0;
    force_refuse = 1'b0;
    #(RESET_RING_CYCLES * 2 * RING_HALF);
    rst_pin_n = 1'b1;
  endtask

  logic [127:0] key_a;
  logic [127:0] key_b;
  logic [127:0] key_c;
  logic [127:0] key_first;
  logic [127:0] key_second;
  logic [15:0]  value;
  logic [15:0]  status;
  int           outcome_count[2];

  initial begin
    ring_rst_pin_n = 1'b1;
    rst_pin_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    history_older = idle_word(1'b1);
    history_newer = idle_word(1'b1);
    model_clear();
    key_a = {$urandom, $urandom, $urandom, $urandom};
    key_b = {$urandom, $urandom, $urandom, $urandom};
    key_c = {$urandom, $urandom, $urandom, $urandom};

    // Power-on from a random state: both resets for exactly the minimum length, at a random phase
    $display("pwe_ring_tb: both resets at the minimum length from a random state");
    #($urandom_range(1, 20000));
    ring_rst_pin_n = 1'b0;
    rst_pin_n = 1'b0;
    #(RESET_RING_CYCLES * 2 * RING_HALF);
    ring_rst_pin_n = 1'b1;
    rst_pin_n = 1'b1;
    checking = 1'b1;
    settle();
    read_status(status);
    if (status !== 16'h0010) fail($sformatf("status after power-on %h, expected 0010", status));
    read_all();

    // Reset synchronizer
    $display("pwe_ring_tb: reset synchronizer");
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    #1;
    if (ring_rst_n !== 1'b0) fail("ring reset not asserted at once");
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    @(posedge ring_clk);
    #1;
    if (ring_rst_n !== 1'b0) fail("ring reset released after one edge");
    @(posedge ring_clk);
    #1;
    if (ring_rst_n !== 1'b1) fail("ring reset not released after two edges");
    scan_mode = 1'b1;
    ring_rst_pin_n = 1'b0;
    #1;
    if (ring_rst_n !== 1'b0) fail("scan mode does not pass an asserted reset pin");
    ring_rst_pin_n = 1'b1;
    #1;
    if (ring_rst_n !== 1'b1) fail("scan mode does not pass a released reset pin");
    scan_mode = 1'b0;
    #1;
    if (ring_rst_n !== 1'b0) fail("asynchronous assertion lost in scan mode");
    drain();

    // Words in the two cycles after the ring reset are discarded, the third is taken
    $display("pwe_ring_tb: first access after the ring reset");
    write_register(REG_KEY_ID, 16'h0033);
    push_idle(RESET_RING_CYCLES, 1'b0);
    model_clear();
    push_word(1'b1, header(RING_NODE, 1'b1, REG_KEY_ID), 16'h0000, 1'b0, 0);
    push_word(1'b0, 16'h00aa, 16'h0000, 1'b0, 0);
    queue_write(RING_NODE, REG_KEY_ID, 16'h0055);
    drain();
    read_register(REG_KEY_ID, value);
    if (value !== 16'h0055) fail($sformatf("first write after reset read back %h", value));

    // Register map
    $display("pwe_ring_tb: register map");
    for (int r = 0; r < 20; r++) begin
      if (11'(r) != REG_CONTROL) begin
        queue_write(RING_NODE, 11'(r), 16'($urandom));
      end
    end
    queue_write(RING_NODE, 11'h7ff, 16'hffff);
    queue_write(RING_NODE, 11'h013, 16'hffff);
    read_all();
    read_register(11'h7ff, value);
    if (value !== 16'h0000) fail("unmapped register does not read 0");
    read_register(REG_CONTROL, value);
    if (value !== 16'h0000) fail("CONTROL does not read 0");

    // Frames for other nodes, orphan words and gaps
    $display("pwe_ring_tb: frames for other nodes and broken frames");
    write_config(key_a, 8'h11, 40'h12_3456_7800, 40'h00_8000_0000);
    queue_write(4'h2, REG_KEY0, 16'h1234);
    push_word(1'b1, header(4'h2, 1'b0, REG_KEY_ID), header(4'h2, 1'b0, REG_KEY_ID), 1'b1, 0);
    push_word(1'b0, 16'h4321, 16'h4321, 1'b1, 0);
    push_word(1'b0, 16'h7777, 16'h7777, 1'b1, 0);
    push_word(1'b0, header(RING_NODE, 1'b1, REG_KEY0), header(RING_NODE, 1'b1, REG_KEY0), 1'b1, 0);
    push_word(1'b0, 16'habcd, 16'habcd, 1'b1, 0);
    push_word(1'b1, header(RING_NODE, 1'b1, REG_KEY0 + 11'd1), header(RING_NODE, 1'b1, REG_KEY0 + 11'd1), 1'b1, 0);
    push_word(1'b1, header(RING_NODE, 1'b0, REG_KEY_ID), header(RING_NODE, 1'b0, REG_KEY_ID), 1'b1, 0);
    push_word(1'b0, 16'h9999, {8'h00, model_key_id}, 1'b1, 0);
    push_word(1'b1, header(RING_NODE, 1'b1, REG_META_BASE0), header(RING_NODE, 1'b1, REG_META_BASE0), 1'b1, 0);
    push_idle(3, 1'b1);
    push_word(1'b0, 16'h4000, 16'h4000, 1'b1, 0);
    model_write(REG_META_BASE0, 16'h4000);
    read_all();

    // Commit and its refusal rules
    $display("pwe_ring_tb: commit rules");
    expect_commit("first commit", APPLIED);
    write_config(key_c, 8'h00, 40'h12_3456_7800, 40'h00_8000_0000);
    expect_commit("key ID 0", REFUSED);
    write_config(key_a, 8'h12, 40'h12_3456_7800, 40'h00_8000_0000);
    expect_commit("same key under a new ID", REFUSED);
    write_register(REG_KEY_ID, 16'h0011);
    write_register(REG_COUNTER_BASE1, 16'h0001);
    expect_commit("same key with a new counter base", REFUSED);
    write_config(key_a, 8'h11, 40'h12_3456_783f, 40'h00_8000_0000);
    expect_commit("same key, base differing in bits 5:0 only", APPLIED);
    write_config(key_b, 8'h11, 40'h12_3456_7800, 40'h00_9000_0000);
    expect_commit("same ID with a new key", APPLIED);

    // Commit while a transfer is in flight
    take_delay = 400;
    write_config(key_c, 8'h21, 40'h12_3456_7800, 40'h00_9000_0000);
    write_register(REG_CONTROL, 16'h0001);
    write_register(REG_CONTROL, 16'h0001);
    take_delay = 2;
    wait_idle(status);
    if (!status[STATUS_COMMIT_REFUSED] || core_key_id != 8'h21) begin
      fail($sformatf("commit during a transfer: status %h", status));
    end
    $display("  commit during a transfer: refused, the first one applied");

    // A core refusal is not remembered as committed
    force_refuse = 1'b1;
    write_config(key_a, 8'h22, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("refused by the core", REFUSED);
    force_refuse = 1'b0;
    write_config(key_a, 8'h23, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("key the core refused, under a new ID", APPLIED);

    // Halted core
    halt_request = 1'b1;
    repeat (2) @(posedge clk);
    halt_request = 1'b0;
    settle();
    read_status(status);
    if (!status[STATUS_HALTED]) fail("HALTED not reported");
    never_refuse = 1'b1;
    expect_commit("same ID while halted, refused by the ring", REFUSED);
    never_refuse = 1'b0;
    write_config(key_b, 8'h24, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("new ID while halted", APPLIED);
    settle();
    read_status(status);
    if (status[STATUS_HALTED]) fail("HALTED not cleared by the commit");

    // Dropped count transfer
    core_dropped_value = 16'h1234;
    settle();
    read_register(REG_DROPPED, value);
    if (value !== 16'h1234) fail($sformatf("DROPPED reads %h", value));
    core_dropped_value = 16'h0000;

    // Ring reset alone in mid-traffic
    $display("pwe_ring_tb: ring reset alone in mid-traffic");
    for (int i = 0; i < 8; i++) begin
      int read_id;
      queue_read(REG_KEY_ID, read_id);
    end
    repeat ($urandom_range(2, 9)) @(negedge ring_clk);
    #($urandom_range(1, 2 * RING_HALF - 1));
    transmit_queue.delete();
    ring_rst_pin_n = 1'b0;
    #(RESET_RING_CYCLES * 2 * RING_HALF);
    ring_rst_pin_n = 1'b1;
    model_clear();
    drain();
    read_all();
    read_status(status);
    if (!status[STATUS_KEY_VALID] || status[STATUS_CORE_RESET]) fail($sformatf("status after ring reset %h", status));
    write_config(key_b, 8'h25, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("last key kept across a ring reset", REFUSED);
    write_config(key_b, 8'h24, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("same configuration again", APPLIED);

    // Core reset alone, with the status read while the core is still in reset
    $display("pwe_ring_tb: core reset alone");
    rst_pin_n = 1'b0;
    settle();
    read_status(status);
    if (status !== 16'h0010) fail($sformatf("status during a core reset %h, expected 0010", status));
    rst_pin_n = 1'b1;
    settle();
    read_status(status);
    if (status[STATUS_KEY_VALID] || !status[STATUS_CORE_RESET]) fail($sformatf("status after core reset %h", status));
    read_register(REG_KEY_ID, value);
    if (value !== 16'h0024) fail("ring registers lost in a core reset");
    expect_commit("same ID after a core reset", REFUSED);
    write_config(key_c, 8'h30, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("new ID after a core reset", APPLIED);

    // Both resets together forget the last commit
    $display("pwe_ring_tb: both resets together");
    #($urandom_range(1, 2 * RING_HALF - 1));
    ring_rst_pin_n = 1'b0;
    rst_pin_n = 1'b0;
    #(RESET_RING_CYCLES * 2 * RING_HALF);
    ring_rst_pin_n = 1'b1;
    rst_pin_n = 1'b1;
    model_clear();
    settle();
    write_config(key_c, 8'h31, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("previous key under a new ID after both resets", APPLIED);

    // Core reset in each cycle of a transfer
    $display("pwe_ring_tb: core reset in each cycle of a transfer");
    outcome_count[0] = 0;
    outcome_count[1] = 0;
    for (int step = 0; step < 64; step++) begin
      logic [7:0] id;
      bit         cancelled;
      bit         taken;
      int         takes_before;
      id = 8'h40 + 8'(step);
      take_delay = step % 4;
      write_config({32'(step), 96'h0}, id, 40'h00_0000_0000, 40'h00_9000_0000);
      takes_before = take_count;
      push_word(1'b1, header(RING_NODE, 1'b1, REG_CONTROL), header(RING_NODE, 1'b1, REG_CONTROL), 1'b1, 0);
      push_word(1'b0, 16'h0001, 16'h0001, 1'b1, 0);
      while (transmit_queue.size() > 0) @(negedge ring_clk);
      #(step * (2 * CORE_HALF + 37));
      core_reset_pulse();
      wait_idle(status);
      settle();
      read_status(status);
      cancelled = status[STATUS_COMMIT_REFUSED];
      outcome_count[cancelled]++;
      if (!status[STATUS_CORE_RESET] || status[STATUS_KEY_VALID] || status[STATUS_COMMIT_BUSY]) begin
        fail($sformatf("step %0d: status %h after a core reset", step, status));
      end
      taken = take_count != takes_before;
      if (!cancelled && !taken) begin
        fail($sformatf("step %0d: transfer acknowledged without a take", step));
      end
      // A take cut off by the reset may or may not have reached the ring; either answer is safe
      write_config({32'(step), 96'h1}, id, 40'h00_0000_0000, 40'h00_9000_0000);
      if (!taken) begin
        expect_commit("cancelled ID again", APPLIED);
      end else if (!cancelled) begin
        expect_commit("acknowledged ID after the reset", REFUSED);
      end else begin
        expect_commit("ID taken just before the reset", EITHER);
      end
      write_config({32'(step), 96'h2}, id + 8'h80, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("new ID after the reset", APPLIED);
    end
    take_delay = 2;
    $display("  %0d cancelled, %0d acknowledged before the reset", outcome_count[1], outcome_count[0]);
    if (outcome_count[0] == 0 || outcome_count[1] == 0) fail("core reset sweep missed an outcome");

    // Ring reset in each cycle of a transfer
    $display("pwe_ring_tb: ring reset in each cycle of a transfer");
    outcome_count[0] = 0;
    outcome_count[1] = 0;
    for (int step = 0; step < 56; step++) begin
      logic [127:0] key;
      logic [7:0]   id;
      int           writes_before;
      int           takes_before;
      bit           recorded;
      key = {32'(step), 96'h3};
      id = 8'h10 + 8'(step);
      take_delay = step % 6;
      write_config(key, id, 40'h00_0000_0000, 40'h00_9000_0000);
      takes_before = take_count;
      writes_before = commit_writes;
      push_word(1'b1, header(RING_NODE, 1'b1, REG_CONTROL), header(RING_NODE, 1'b1, REG_CONTROL), 1'b1, 0);
      push_word(1'b0, 16'h0001, 16'h0001, 1'b1, 0);
      while (transmit_queue.size() > 0) @(negedge ring_clk);
      #(step * (2 * CORE_HALF + 37) / 2);
      ring_rst_pin_n = 1'b0;
      #(RESET_RING_CYCLES * 2 * RING_HALF);
      ring_rst_pin_n = 1'b1;
      model_clear();
      drain();
      wait_idle(status);
      recorded = commit_writes != writes_before;
      outcome_count[recorded]++;
      if (take_count != takes_before && !recorded) fail("the core took a commit the ring never accepted");
      if (take_count != takes_before && core_key !== key) fail("the core took a different key");
      if (status[STATUS_CORE_RESET]) fail("ring reset set CORE_RESET");
      write_config(key, id + 8'h40, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit(recorded ? "key accepted before the ring reset, new ID" : "key lost in the ring reset, new ID",
                    recorded ? REFUSED : APPLIED);
    end
    take_delay = 2;
    $display("  %0d accepted, %0d lost before the ring reset", outcome_count[1], outcome_count[0]);
    if (outcome_count[0] == 0 || outcome_count[1] == 0) fail("ring reset sweep missed an outcome");

    // Ring reset after the core takes a commit that follows a core reset. Up to 4 ns after the take the acknowledge has not
    // passed the ring's synchronizer, so the ring reset hides it, while the core still applies the commit.
    $display("pwe_ring_tb: ring reset after the core takes a commit that follows a core reset");
    outcome_count[0] = 0;
    outcome_count[1] = 0;
    for (int step = 0; step < 16; step++) begin
      logic [127:0] key;
      logic [7:0]   id;
      int           delay;
      int           takes_before;
      key = {32'(step), 96'h4};
      id = 8'h90 + 8'(step);
      delay = 1 + step * (4 * RING_HALF - 2) / 15;
      take_delay = step % 3;

      // Reset the core and check that the last ID is refused
      core_reset_pulse();
      settle();
      read_status(status);
      if ((status & 16'h0013) !== 16'h0010) fail($sformatf("step %0d: status %h after a core reset", step, status));
      if (step > 0) expect_commit("previous ID after a core reset", REFUSED);

      // Commit a new ID and reset the ring that long after the take
      write_config(key, id, 40'h00_0000_0000, 40'h00_9000_0000);
      takes_before = take_count;
      push_word(1'b1, header(RING_NODE, 1'b1, REG_CONTROL), header(RING_NODE, 1'b1, REG_CONTROL), 1'b1, 0);
      push_word(1'b0, 16'h0001, 16'h0001, 1'b1, 0);
      @(posedge clk iff commit_take);
      #(delay);
      ring_rst_pin_n = 1'b0;
      #(RESET_RING_CYCLES * 2 * RING_HALF);
      ring_rst_pin_n = 1'b1;
      model_clear();
      drain();
      wait_idle(status);
      settle();
      read_status(status);
      outcome_count[delay < 2 * RING_HALF]++;

      // Expect the applied key without the core reset, and the same ID accepted again
      if (take_count == takes_before || core_key !== key) fail($sformatf("step %0d: the core did not take the commit", step));
      if (!status[STATUS_KEY_VALID] || status[STATUS_CORE_RESET] || status[STATUS_COMMIT_BUSY]) begin
        fail($sformatf("step %0d: status %h after a ring reset %0d ps after the take, expected 0001", step, status, delay));
      end
      write_config(key, id, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("same ID, applied since the core reset", APPLIED);
    end
    take_delay = 2;
    $display("  %0d ring resets within one ring cycle of the take, %0d later", outcome_count[1], outcome_count[0]);

    // Ring reset at each quarter ring cycle after the ring output shows the CONTROL data word. The ring node takes the
    // commit at the edge that samples that word, so every trial commits a request that was accepted.
    $display("pwe_ring_tb: ring reset in each quarter ring cycle after a commit is accepted");
    key_first = {$urandom, $urandom, $urandom, $urandom};
    key_second = {$urandom, $urandom, $urandom, $urandom};
    write_config(key_first, 8'd52, 40'h12_3456_7800, 40'h00_8000_0000);
    expect_commit("first key under ID 52", APPLIED);
    outcome_count[0] = 0;
    outcome_count[1] = 0;
    for (int quarter = 0; quarter < 40; quarter++) begin
      logic [127:0] last_key;
      logic [7:0]   last_id;
      int           writes_before;
      int           takes_before;
      int           errors_before;
      int           offset;
      int           length;
      bit           applied;
      string        outcome;
      errors_before = errors;
      take_delay = 3 * (quarter % 4);
      offset = $urandom_range(1, RING_HALF / 2 - 1);
      length = RESET_RING_CYCLES * 2 * RING_HALF + $urandom_range(0, 2 * RING_HALF);

      // Request the second key and reset the ring that long after the CONTROL word leaves
      write_config(key_second, 8'd53, 40'h12_3456_7800, 40'h00_8000_0000);
      takes_before = take_count;
      writes_before = commit_writes;
      queue_commit();
      @(negedge ring_clk iff (ring_out_valid && !ring_out_first && ring_out_data == 16'h0001));
      @(posedge ring_clk);
      #(quarter * RING_HALF / 2 + offset);
      ring_rst_pin_n = 1'b0;
      #(length);
      ring_rst_pin_n = 1'b1;
      model_clear();
      drain();
      wait_idle(status);
      applied = take_count != takes_before;
      outcome_count[applied]++;
      outcome = "applied";
      if (!applied) begin
        outcome = "not taken by the core";
      end
      $display("pwe_ring_tb: ring reset %0d quarter cycles and %0d ps after the CONTROL word, %0d ps long: STATUS %h, %s",
               quarter, offset, length, status, outcome);

      // Hold STATUS to what the core did
      if (commit_writes == writes_before) begin
        fail($sformatf("quarter %0d: the ring node did not take the CONTROL write before the ring reset", quarter));
      end
      if (applied && (status[STATUS_COMMIT_REFUSED] || core_key !== key_second || core_key_id !== 8'd53)) begin
        fail($sformatf("quarter %0d: the core took the commit, but STATUS %h, core key ID %0d", quarter, status,
                       core_key_id));
      end
      if (!applied && (!status[STATUS_COMMIT_REFUSED] || core_key !== key_first || core_key_id !== 8'd52)) begin
        fail($sformatf("quarter %0d: the core never took the commit, but STATUS %h shows it applied", quarter, status));
      end
      if (!applied) begin
        fail($sformatf("quarter %0d: a commit the ring node had accepted was lost in the ring reset", quarter));
      end

      // Read again once the core status has reached the ring after the release
      settle();
      read_status(status);
      if (!status[STATUS_KEY_VALID] || status[STATUS_CORE_RESET] || status[STATUS_COMMIT_BUSY] ||
          status[STATUS_COMMIT_REFUSED] == applied) begin
        fail($sformatf("quarter %0d: STATUS %h after a ring reset alone, with the commit %s", quarter, status, outcome));
      end

      // Probe the last committed configuration through the commit rules
      last_key = applied ? key_second : key_first;
      last_id = applied ? 8'd53 : 8'd52;
      write_config(last_key, 8'd54, 40'h12_3456_7800, 40'h00_8000_0000);
      expect_commit("last key applied, under ID 54", REFUSED);
      write_config(last_key, last_id, 40'h12_3456_7800, 40'h00_8000_0000);
      expect_commit("last configuration applied, again", APPLIED);
      if (applied) begin
        write_config(key_first, 8'd52, 40'h12_3456_7800, 40'h00_8000_0000);
        expect_commit("first key under ID 52 again", APPLIED);
      end

      // Start the next trial from the first key, after both resets if this one went wrong
      if (errors != errors_before) begin
        $display("pwe_ring_tb: quarter %0d failed, both resets before the next trial", quarter);
        both_resets_pulse();
        write_config(key_first, 8'd52, 40'h12_3456_7800, 40'h00_8000_0000);
        expect_commit("first key under ID 52 after both resets", APPLIED);
      end
    end
    take_delay = 2;
    $display("  %0d applied, %0d not taken by the core", outcome_count[1], outcome_count[0]);

    // Core reset 300 ps after the core refuses a commit, at 16 phases of ring_clk against clk
    $display("pwe_ring_tb: core reset just after a core refusal, at each phase of ring_clk");
    write_config(128'd11, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
    expect_commit("key 11 under ID 7", APPLIED);
    for (int phase = 0; phase < 16; phase++) begin
      int takes_before;
      int errors_before;
      errors_before = errors;
      write_config(128'd22, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
      takes_before = take_count;
      decide_then_core_reset(250 * phase, 1'b1, $sformatf("refusal at phase %0d ps", 250 * phase));
      settle();
      wait_idle(status);
      $display("pwe_ring_tb: core refusal, core reset, ring_clk phase %0d ps: STATUS %h", 250 * phase, status);
      if (take_count != takes_before) begin
        fail($sformatf("phase %0d ps: the core model took a commit that it was to refuse", 250 * phase));
      end
      if (!status[STATUS_COMMIT_REFUSED] || !status[STATUS_CORE_RESET] || status[STATUS_KEY_VALID]) begin
        fail($sformatf("phase %0d ps: STATUS %h after a refusal and a core reset, expected 0014", 250 * phase, status));
      end

      // Expect key 11 under ID 7 still recorded
      write_config(128'd11, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("ID 7 after the core reset", REFUSED);
      write_config(128'd11, 8'd8, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("key 11 under ID 8", REFUSED);
      write_config(128'd22, 8'd9, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("refused key 22 under ID 9", APPLIED);
      write_config(128'd11, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("key 11 under ID 7 again", APPLIED);
      if (errors != errors_before) begin
        $display("pwe_ring_tb: phase %0d ps failed, both resets before the next trial", 250 * phase);
        both_resets_pulse();
        write_config(128'd11, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
        expect_commit("key 11 under ID 7 after both resets", APPLIED);
      end
    end

    // Core reset 300 ps after the core takes a commit, at the same 16 phases
    $display("pwe_ring_tb: core reset just after a core take, at each phase of ring_clk");
    for (int phase = 0; phase < 16; phase++) begin
      int takes_before;
      int errors_before;
      errors_before = errors;
      write_config(128'd22, 8'd8, 40'h00_0000_0000, 40'h00_9000_0000);
      takes_before = take_count;
      decide_then_core_reset(250 * phase, 1'b0, $sformatf("take at phase %0d ps", 250 * phase));
      settle();
      wait_idle(status);
      $display("pwe_ring_tb: core take, core reset, ring_clk phase %0d ps: STATUS %h", 250 * phase, status);
      if (take_count == takes_before || core_key !== 128'd22 || core_key_id !== 8'd8) begin
        fail($sformatf("phase %0d ps: the core model did not take key 22 under ID 8", 250 * phase));
      end
      if (status[STATUS_COMMIT_REFUSED] || !status[STATUS_CORE_RESET] || status[STATUS_KEY_VALID]) begin
        fail($sformatf("phase %0d ps: STATUS %h after a take and a core reset, expected 0010", 250 * phase, status));
      end

      // Expect key 22 under ID 8 recorded
      write_config(128'd22, 8'd8, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("ID 8 after the core reset", REFUSED);
      write_config(128'd22, 8'd9, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("key 22 under ID 9", REFUSED);
      write_config(128'd11, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
      expect_commit("key 11 under ID 7 again", APPLIED);
      if (errors != errors_before) begin
        $display("pwe_ring_tb: phase %0d ps failed, both resets before the next trial", 250 * phase);
        both_resets_pulse();
        write_config(128'd11, 8'd7, 40'h00_0000_0000, 40'h00_9000_0000);
        expect_commit("key 11 under ID 7 after both resets", APPLIED);
      end
    end

    drain();
    if (errors == 0) begin
      $display("pwe_ring_tb: PASS");
    end else begin
      $display("pwe_ring_tb: FAIL with %0d errors", errors);
      $fatal(1, "pwe_ring_tb failed");
    end
    $finish;
  end

endmodule
