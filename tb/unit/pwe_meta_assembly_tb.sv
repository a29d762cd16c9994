// Metadata assembly unit testbench

module pwe_meta_assembly_tb;

  // Clock, reset and control
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [39:0]  meta_base = 40'h7f_0000_0000;
  logic         halted = 1'b0;
  logic         drop = 1'b0;
  logic         meta_flush_req = 1'b0;
  logic         meta_flush_done;
  logic         meta_idle;
  logic [5:0]   meta_dropped;

  always #5 clk = ~clk;

  // Unit connections
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [31:0]  in_data = '0;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic [33:0]  req_block;
  logic         req_merge;
  logic         stage_write;
  logic [2:0]   stage_index;
  logic [63:0]  stage_word;
  logic [15:0]  stage_mask;
  logic         stage_free;

  pwe_meta_assembly u_meta_assembly (
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .meta_base       (meta_base),
    .halted          (halted),
    .drop            (drop),
    .meta_flush_req  (meta_flush_req),
    .meta_flush_done (meta_flush_done),
    .meta_idle       (meta_idle),
    .meta_dropped    (meta_dropped),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_block       (req_block),
    .req_merge       (req_merge),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_word      (stage_word),
    .stage_mask      (stage_mask),
    .stage_free      (stage_free)
  );

  // Error counting
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Stop a hung run
  initial begin
    #20_000_000;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $fatal(1, "pwe_meta_assembly_tb timed out");
  end

  // Reference and memory model, indexed by entry number
  logic [31:0]  expected_entry [int];
  logic [31:0]  memory_entry [int];
  logic [31:0]  pending_entry [int][$];

  // Staging register model of the write-out
  typedef enum int {STAGE_EMPTY, STAGE_FILLING, STAGE_STAGED, STAGE_WRITING} stage_state_t;

  stage_state_t stage_state = STAGE_EMPTY;
  logic [63:0]  stage_rows [8];
  logic [15:0]  staged_mask;
  int           stage_rows_written = 0;
  int           release_delay = 0;
  int           release_max = 20;
  int           req_percent = 100;
  int           lines_written = 0;
  int           full_lines_written = 0;
  int           accepted_entries = 0;
  int           last_line = -1;
  int           last_merge = -1;

  // Drive stage_free from a register, as the write-out does
  // A blocking update at the edge would reach the unit's gated flops, whose clocks rise a step after clk.
  logic         stage_free_q = 1'b1;

  assign stage_free = stage_free_q;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      stage_state = STAGE_EMPTY;
      stage_rows_written = 0;
    end else begin
      check_edge();
    end
    stage_free_q <= stage_state == STAGE_EMPTY;
  end

  // Check the outputs of one edge out of reset
  task automatic check_edge();

    // Count accepted entries and update the reference
    if (in_valid && in_ready) begin
      if (halted) begin
        fail("entry accepted while halted");
      end
      expected_entry[int'(in_data[31:8])] = in_data;
      pending_entry[int'(in_data[31:8])].push_back(in_data);
      accepted_entries++;
    end

    // Nothing moves out of an idle unit
    if (meta_idle && !halted && (req_valid || stage_write)) begin
      fail("meta_idle while a line is being written");
    end

    // Capture staging writes in order
    if (stage_write) begin
      if (stage_state == STAGE_STAGED || stage_state == STAGE_WRITING) begin
        fail("stage_write into an occupied staging register");
      end
      if (int'(stage_index) != stage_rows_written) begin
        fail($sformatf("stage_index %0d, expected %0d", stage_index, stage_rows_written));
      end
      if (stage_rows_written != 0 && stage_mask != staged_mask) begin
        fail("stage_mask changed within a line");
      end
      stage_rows[stage_index] = stage_word;
      staged_mask = stage_mask;
      stage_rows_written++;
      stage_state = (stage_rows_written == 8) ? STAGE_STAGED : STAGE_FILLING;
    end else if (stage_state == STAGE_FILLING) begin
      fail("gap between staging writes");
    end

    // Take the line request and write the line to memory
    if (req_valid && req_ready) begin
      if (stage_state != STAGE_STAGED) begin
        fail("line request before its eight rows were staged");
      end else begin
        write_line();
      end
      stage_state = STAGE_WRITING;
      release_delay = $urandom_range(0, release_max);
    end else if (stage_state == STAGE_WRITING) begin
      if (release_delay == 0) begin
        stage_state = STAGE_EMPTY;
        stage_rows_written = 0;
      end else begin
        release_delay--;
      end
    end
  endtask

  // Retire a written entry and every older value it replaced, so each accepted entry is written once
  task automatic retire_entry(input int entry, input logic [31:0] word);
    int position;
    logic [31:0] receipts [$];
    position = -1;
    if (pending_entry.exists(entry)) begin
      receipts = pending_entry[entry];
      for (int j = 0; j < receipts.size(); j++) begin
        if (receipts[j] == word) begin
          position = j;
          break;
        end
      end
    end
    if (position < 0) begin
      fail($sformatf("entry %h value %h written without a pending receipt", entry, word));
    end else begin
      for (int j = 0; j <= position; j++) begin
        void'(pending_entry[entry].pop_front());
      end
    end
  endtask

  // Check one staged line and merge its present entries into memory
  task automatic write_line();
    int line;
    logic [31:0] word;
    line = int'(req_block - meta_base[39:6]);
    if (line < 0 || line >= (1 << 20)) begin
      fail($sformatf("req_block %h outside the metadata region", req_block));
      return;
    end
    if (req_merge != (staged_mask != 16'hffff)) begin
      fail($sformatf("req_merge %0d with mask %h", req_merge, staged_mask));
    end
    if (staged_mask == 16'd0) begin
      fail("line written with an empty mask");
    end
    for (int i = 0; i < 16; i++) begin
      if (staged_mask[i]) begin
        word = i[0] ? stage_rows[i / 2][63:32] : stage_rows[i / 2][31:0];
        if (int'(word[31:12]) != line || int'(word[11:8]) != i) begin
          fail($sformatf("line %h slot %0d holds entry %h", line, i, word[31:8]));
        end
        memory_entry[16 * line + i] = word;
        retire_entry(16 * line + i, word);
      end
    end
    lines_written++;
    if (staged_mask == 16'hffff) begin
      full_lines_written++;
    end
    last_line = line;
    last_merge = int'(req_merge);
  endtask

  // Counter cache acceptance
  always @(posedge clk) begin
    #1;
    req_ready <= $urandom_range(1, 100) <= req_percent;
  end

  // Entry source
  logic [31:0]  entry_plan [$];
  int           gap_percent = 0;
  logic         entry_taken = 1'b0;

  always @(posedge clk) begin
    entry_taken = in_valid && in_ready;
  end

  always @(posedge clk) begin
    #1;
    if (in_valid && entry_taken) begin
      in_valid = 1'b0;
    end
    if (!in_valid && entry_plan.size() != 0 && $urandom_range(1, 100) > gap_percent) begin
      in_valid = 1'b1;
      in_data = entry_plan.pop_front();
    end
  end

  // Number the values of each entry, so a written value names exactly one receipt
  logic [7:0]   entry_version [int];

  function automatic logic [31:0] entry_word(input int entry);
    if (!entry_version.exists(entry)) begin
      entry_version[entry] = 8'($urandom());
    end
    entry_version[entry] = entry_version[entry] + 8'd1;
    return {24'(entry), entry_version[entry]};
  endfunction

  // Directed test tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_plan_empty();
    int timeout;
    timeout = 0;
    while ((entry_plan.size() != 0 || in_valid) && timeout < 200000) begin
      wait_cycles(1);
      timeout++;
    end
    if (timeout >= 200000) begin
      fail("entries not taken");
    end
  endtask

  task automatic flush(input bit wait_idle = 1'b1);
    int timeout;
    wait_plan_empty();
    timeout = 0;
    while (wait_idle && !meta_idle && timeout < 100000) begin
      wait_cycles(1);
      timeout++;
    end
    meta_flush_req = 1'b1;
    timeout = 0;
    while (!meta_flush_done && timeout < 100000) begin
      wait_cycles(1);
      timeout++;
    end
    if (timeout >= 100000) begin
      fail("flush did not finish");
    end
    if (u_meta_assembly.open_count_q != 6'd0) begin
      fail("lines open after the flush");
    end
    wait_cycles(3);
    if (!meta_flush_done || !meta_idle) begin
      fail("flush done or idle not held");
    end
    meta_flush_req = 1'b0;
    wait_cycles(1);
    if (meta_flush_done) begin
      fail("flush done held after the request fell");
    end
    while (stage_state != STAGE_EMPTY) begin
      wait_cycles(1);
    end
  endtask

  task automatic check_memory(input string name);
    int checked;
    checked = 0;
    foreach (expected_entry[e]) begin
      if (!memory_entry.exists(e)) begin
        fail($sformatf("%s: entry %h never written", name, e));
      end else if (memory_entry[e] != expected_entry[e]) begin
        fail($sformatf("%s: entry %h is %h, expected %h", name, e, memory_entry[e], expected_entry[e]));
      end
      checked++;
    end
    foreach (memory_entry[e]) begin
      if (!expected_entry.exists(e)) begin
        fail($sformatf("%s: entry %h written but never received", name, e));
      end
    end
    foreach (pending_entry[e]) begin
      if (pending_entry[e].size() != 0) begin
        fail($sformatf("%s: entry %h received but never written", name, e));
      end
    end
    $display("pwe_meta_assembly_tb: %s, %0d entries checked, %0d lines written (%0d full)", name, checked, lines_written,
             full_lines_written);
  endtask

  // Test sequence
  initial begin
    int start_cycle;
    int line;

    $display("pwe_meta_assembly_tb: reset");
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(3);
    if (!meta_idle || meta_dropped != 6'd0 || req_valid || stage_write) begin
      fail("not idle after reset");
    end

    // Entries in order fill whole lines
    $display("pwe_meta_assembly_tb: sequential entries");
    start_cycle = cycle;
    for (int e = 0; e < 16 * 40; e++) begin
      entry_plan.push_back(entry_word(e));
    end
    wait_plan_empty();
    while (!meta_idle) begin
      wait_cycles(1);
    end
    $display("pwe_meta_assembly_tb: %0d entries in %0d cycles", 16 * 40, cycle - start_cycle);
    if (lines_written != 40) begin
      fail($sformatf("%0d full lines written before the flush, expected 40", lines_written));
    end
    flush();
    if (full_lines_written != 40 || lines_written != 40) begin
      fail("sequential entries did not give 40 full lines");
    end
    check_memory("sequential");

    // Column order opens a 33rd line, so the least recently used line is evicted
    $display("pwe_meta_assembly_tb: column order with eviction");
    lines_written = 0;
    full_lines_written = 0;
    for (int k = 0; k < 45; k++) begin
      entry_plan.push_back(entry_word(16 * (100 + k) + 3));
    end
    wait_plan_empty();
    while (!meta_idle) begin
      wait_cycles(1);
    end
    if (lines_written < 13) begin
      fail($sformatf("only %0d lines evicted for 45 open lines", lines_written));
    end
    flush();
    check_memory("column order");

    // The tree picks the least recently used line, and a touched line is never the victim
    $display("pwe_meta_assembly_tb: eviction order");
    lines_written = 0;
    for (int k = 0; k < 32; k++) begin
      entry_plan.push_back(entry_word(16 * (300 + k)));
    end
    entry_plan.push_back(entry_word(16 * 400));
    wait_plan_empty();
    wait_cycles(40);
    if (lines_written != 1 || last_line != 300 || last_merge != 1) begin
      fail($sformatf("first eviction wrote line %0d (%0d lines), expected line 300", last_line, lines_written));
    end
    flush();
    check_memory("eviction order");

    // Touching slot 0 again turns the tree to slot 16
    lines_written = 0;
    for (int k = 0; k < 32; k++) begin
      entry_plan.push_back(entry_word(16 * (300 + k) + 1));
    end
    entry_plan.push_back(entry_word(16 * 300 + 2));
    entry_plan.push_back(entry_word(16 * 400 + 1));
    wait_plan_empty();
    wait_cycles(40);
    if (lines_written != 1 || last_line != 316) begin
      fail($sformatf("eviction after a touch wrote line %0d (%0d lines), expected line 316", last_line, lines_written));
    end
    flush();
    check_memory("eviction after a touch");

    // Rewrites of one entry and of one row keep the last value
    $display("pwe_meta_assembly_tb: rewrites");
    for (int i = 0; i < 6; i++) begin
      entry_plan.push_back(entry_word(16 * 500 + 4));
      entry_plan.push_back(entry_word(16 * 500 + 5));
    end
    flush();
    check_memory("rewrites");

    // An entry for a line that is being written waits and reopens the line
    $display("pwe_meta_assembly_tb: entry to a closing line");
    lines_written = 0;
    req_percent = 0;
    for (int e = 16 * 800; e < 16 * 801; e++) begin
      entry_plan.push_back(entry_word(e));
    end
    wait_plan_empty();
    wait_cycles(20);
    if (!req_valid) begin
      fail("full line not requested");
    end
    entry_plan.push_back(entry_word(16 * 800 + 3));
    entry_plan.push_back(entry_word(16 * 801 + 3));
    wait_cycles(20);
    req_percent = 100;
    flush();
    if (lines_written != 3) begin
      fail($sformatf("%0d lines written, expected line 800 twice and line 801", lines_written));
    end
    check_memory("entry to a closing line");

    // Back-pressure from the staging register and the counter cache
    $display("pwe_meta_assembly_tb: slow write-out");
    release_max = 200;
    req_percent = 10;
    for (int e = 16 * 600; e < 16 * 610; e++) begin
      entry_plan.push_back(entry_word(e));
    end
    for (int k = 0; k < 40; k++) begin
      entry_plan.push_back(entry_word(16 * (700 + k) + 9));
    end
    flush();
    check_memory("slow write-out");
    release_max = 20;
    req_percent = 100;

    // Random entries with flushes
    $display("pwe_meta_assembly_tb: random entries");
    gap_percent = 30;
    for (int round = 0; round < 40; round++) begin
      release_max = $urandom_range(0, 40);
      req_percent = $urandom_range(20, 100);
      for (int i = 0; i < 500; i++) begin
        line = 1000 + $urandom_range(0, 59);
        entry_plan.push_back(entry_word(16 * line + $urandom_range(0, 15)));
      end
      if ($urandom_range(0, 3) == 0) begin
        flush(1'($urandom()));
      end else begin
        wait_plan_empty();
      end
      if (round % 10 == 9) begin
        $display("pwe_meta_assembly_tb: %0d entries accepted, %0d lines written", accepted_entries, lines_written);
      end
    end
    flush();
    check_memory("random");
    gap_percent = 0;

    // Halt stops the input and drop discards the open lines
    $display("pwe_meta_assembly_tb: halt and drop");
    for (int k = 0; k < 5; k++) begin
      entry_plan.push_back(entry_word(16 * (2000 + k) + 7));
    end
    wait_plan_empty();
    wait_cycles(10);
    halted = 1'b1;
    entry_plan.push_back(entry_word(16 * 2100));
    wait_cycles(10);
    if (in_ready) begin
      fail("in_ready high while halted");
    end
    if (!meta_idle) begin
      fail("not idle while halted with only open lines");
    end
    drop = 1'b1;
    #1;
    if (meta_dropped != 6'd5) begin
      fail($sformatf("meta_dropped %0d, expected 5", meta_dropped));
    end
    $display("pwe_meta_assembly_tb: meta_dropped %0d", meta_dropped);
    wait_cycles(1);
    drop = 1'b0;
    for (int k = 0; k < 5; k++) begin
      expected_entry.delete(16 * (2000 + k) + 7);
      pending_entry.delete(16 * (2000 + k) + 7);
    end
    meta_flush_req = 1'b1;
    wait_cycles(3);
    if (!meta_flush_done) begin
      fail("flush while halted after a drop did not finish");
    end
    meta_flush_req = 1'b0;
    in_valid = 1'b0;
    entry_plan.delete();
    halted = 1'b0;
    wait_cycles(2);
    entry_plan.push_back(entry_word(16 * 2000 + 8));
    flush();
    check_memory("after drop");

    // Summary
    $display("pwe_meta_assembly_tb: %0d entries accepted, %0d lines written", accepted_entries, lines_written);
    if (errors != 0) begin
      $fatal(1, "FAIL pwe_meta_assembly_tb: %0d errors", errors);
    end
    $display("PASS pwe_meta_assembly_tb");
    $finish;
  end

endmodule
