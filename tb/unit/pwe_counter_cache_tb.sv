// Counter cache unit testbench

module pwe_counter_cache_tb;

  localparam logic [39:0] COUNTER_BASE = 40'h7f_ffff_fc25;
  localparam int WATCHDOG_EDGES = 400000;
  localparam int WRITEBACK_LIMIT = 8;
  localparam int HALT_DELAY = 3;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   edge_count = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Unit ports
  logic [7:0]   key_id;
  logic [39:0]  counter_base;
  logic         halted;
  logic         hold_streams;
  logic         drop;
  logic         close_open;
  logic         flush_req;
  logic         flush_invalidate;
  logic         flush_done;
  logic         cc_idle;
  logic         wbq_valid;
  logic         wbq_ready;
  logic [33:0]  wbq_block;
  logic [1:0]   wbq_first;
  logic [2:0]   wbq_count;
  logic [6:0]   look_distance;
  logic         look_valid;
  logic [33:0]  look_block;
  logic         meta_valid;
  logic         meta_ready;
  logic [33:0]  meta_block;
  logic         meta_merge;
  logic [3:0]   rq_free;
  logic         res_valid;
  logic [33:0]  res_block;
  logic [1:0]   res_first;
  logic [2:0]   res_count;
  logic         res_source;
  logic         res_merge;
  logic [55:0]  res_counter;
  logic         fill_valid;
  logic         fill_ready;
  logic [39:0]  fill_addr;
  logic         fill_index;
  logic [1:0]   fill_cancel;
  logic         fill_beat_valid;
  logic         fill_beat_index;
  logic [127:0] fill_beat_data;
  logic         fill_beat_error;
  logic         cwb_free;
  logic         cwb_beat_valid;
  logic [39:0]  cwb_addr;
  logic [127:0] cwb_beat_data;

  pwe_counter_cache dut (
    .scan_en          (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .key_id           (key_id),
    .counter_base     (counter_base),
    .halted           (halted),
    .hold_streams     (hold_streams),
    .drop             (drop),
    .close_open       (close_open),
    .flush_req        (flush_req),
    .flush_invalidate (flush_invalidate),
    .flush_done       (flush_done),
    .cc_idle          (cc_idle),
    .wbq_valid        (wbq_valid),
    .wbq_ready        (wbq_ready),
    .wbq_block        (wbq_block),
    .wbq_first        (wbq_first),
    .wbq_count        (wbq_count),
    .look_distance    (look_distance),
    .look_valid       (look_valid),
    .look_block       (look_block),
    .meta_valid       (meta_valid),
    .meta_ready       (meta_ready),
    .meta_block       (meta_block),
    .meta_merge       (meta_merge),
    .rq_free          (rq_free),
    .res_valid        (res_valid),
    .res_block        (res_block),
    .res_first        (res_first),
    .res_count        (res_count),
    .res_source       (res_source),
    .res_merge        (res_merge),
    .res_counter      (res_counter),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_addr        (fill_addr),
    .fill_index       (fill_index),
    .fill_cancel      (fill_cancel),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_index  (fill_beat_index),
    .fill_beat_data   (fill_beat_data),
    .fill_beat_error  (fill_beat_error),
    .cwb_free         (cwb_free),
    .cwb_beat_valid   (cwb_beat_valid),
    .cwb_addr         (cwb_addr),
    .cwb_beat_data    (cwb_beat_data)
  );

  // Requests and expected results
  typedef struct {
    bit        source;
    bit [33:0] block;
    bit [1:0]  first;
    bit [2:0]  count;
    bit        merge;
    int        gap;
  } item_t;

  typedef struct {
    item_t     item;
    bit [55:0] counter;
    bit        merge;
    bit        continues;
    int        taken_edge;
  } expect_t;

  item_t   data_items[$];
  item_t   meta_items[$];
  int      port_edges[$];
  expect_t expected_data[$];
  expect_t expected_meta[$];

  // Reference counters by block, in acceptance order and in result order
  bit [55:0] accept_counter [bit [33:0]];
  bit [55:0] resolved_counter [bit [33:0]];
  bit        open_valid;
  bit [33:0] open_block;
  int        open_next;
  bit [55:0] open_counter;

  // Counter lines in memory, by line address relative to the base
  bit [7:0][63:0] counter_mem [bit [30:0]];

  // Knobs
  int data_gap_pct = 0;
  int pop_pct = 100;
  int cwb_gate_pct = 100;
  int fill_gate_pct = 100;
  int beat_gap_pct = 0;
  int fill_latency_max = 4;
  int write_latency_min = 0;
  int write_latency_max = 4;
  int rq_depth = 8;
  int error_beat = -1;
  bit stop_holds_fill = 1'b0;
  bit auto_halt = 1'b1;

  // Statistics
  int fills = 0;
  int lines_written = 0;
  int results = 0;
  int last_latency = 0;
  int last_taken_edge = 0;
  int last_result_edge = 0;
  int max_pending = 0;
  int both_ports = 0;

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR [edge %0d] %s", edge_count, message);
  endtask

  function automatic bit [33:0] make_block(int tag, int set, int index);
    return {25'(tag), 6'(set), 3'(index)};
  endfunction

  function automatic bit [30:0] line_of_address(bit [39:0] address);
    bit [33:0] line;
    line = address[39:6] - COUNTER_BASE[39:6];
    return line[30:0];
  endfunction

  // Read a counter from memory as the current key sees it
  function automatic bit [55:0] memory_counter(bit [33:0] block);
    bit [63:0] word;
    word = 64'd0;
    if (counter_mem.exists(block[33:3])) begin
      word = counter_mem[block[33:3]][block[2:0]];
    end
    return (word[63:56] == key_id) ? word[55:0] : 56'd0;
  endfunction

  function automatic bit [55:0] accepted(bit [33:0] block);
    return accept_counter.exists(block) ? accept_counter[block] : memory_counter(block);
  endfunction

  function automatic bit [55:0] resolved(bit [33:0] block);
    return resolved_counter.exists(block) ? resolved_counter[block] : memory_counter(block);
  endfunction

  // Compute the expected result of an accepted request
  task automatic accept(item_t item);
    expect_t entry;
    entry.item = item;
    entry.taken_edge = edge_count;
    entry.continues = 1'b0;
    entry.merge = 1'b0;
    if (!item.source && open_valid && open_block == item.block && open_next == int'(item.first)) begin
      entry.continues = 1'b1;
      entry.counter = open_counter;
      open_next = open_next + int'(item.count);
    end else begin
      entry.counter = accepted(item.block) + 56'd1;
      accept_counter[item.block] = entry.counter;
      entry.merge = item.merge && entry.counter != 56'd1;
      if (!item.source) begin
        open_valid = 1'b1;
        open_block = item.block;
        open_next = int'(item.first) + int'(item.count);
        open_counter = entry.counter;
      end
    end
    if (item.source) begin
      expected_meta.push_back(entry);
    end else begin
      expected_data.push_back(entry);
      port_edges.push_back(edge_count);
    end
    last_taken_edge = edge_count;
  endtask

  function automatic int results_due();
    return expected_data.size() + expected_meta.size();
  endfunction

  function automatic void forget_results();
    expected_data.delete();
    expected_meta.delete();
  endfunction

  // Note the edge at which stage 2 takes each data request, which can follow the port's acceptance
  int stage_edges[$];
  int last_stage_edge = 0;

  always @(posedge clk) begin
    if (rst_n && dut.data_take) begin
      stage_edges.push_back(edge_count);
      last_stage_edge = edge_count;
    end
  end

  // Present requests, and take note of each one taken
  int data_wait = 0;
  int meta_wait = 0;

  always @(posedge clk) begin
    automatic bit data_taken = wbq_valid && wbq_ready;
    automatic bit meta_taken = meta_valid && meta_ready;
    if (!rst_n) begin
      wbq_valid <= 1'b0;
      meta_valid <= 1'b0;
      forget_results();
    end else if (drop) begin
      wbq_valid <= 1'b0;
      meta_valid <= 1'b0;
      data_items.delete();
      meta_items.delete();
      forget_results();
    end else begin
      if (data_taken && meta_taken) begin
        both_ports++;
      end
      if (meta_taken) begin
        accept('{source: 1'b1, block: meta_block, first: 2'd0, count: 3'd4, merge: meta_merge, gap: 0});
      end
      if (data_taken) begin
        accept('{source: 1'b0, block: wbq_block, first: wbq_first, count: wbq_count, merge: 1'b0, gap: 0});
      end
      if (data_taken || !wbq_valid) begin
        wbq_valid <= 1'b0;
        if (data_items.size() != 0) begin
          if (data_wait < data_items[0].gap || chance(data_gap_pct)) begin
            data_wait <= data_wait + 1;
          end else begin
            automatic item_t item = data_items.pop_front();
            data_wait <= 0;
            wbq_valid <= 1'b1;
            wbq_block <= item.block;
            wbq_first <= item.first;
            wbq_count <= item.count;
          end
        end
      end
      if (meta_taken || !meta_valid) begin
        meta_valid <= 1'b0;
        if (meta_items.size() != 0) begin
          if (meta_wait < meta_items[0].gap) begin
            meta_wait <= meta_wait + 1;
          end else begin
            automatic item_t item = meta_items.pop_front();
            meta_wait <= 0;
            meta_valid <= 1'b1;
            meta_block <= item.block;
            meta_merge <= item.merge;
          end
        end
      end
    end
  end

  // Check every result against the reference. Each port keeps its order, but a held data request can let metadata
  // accepted after it go first.
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if ((res_source ? expected_meta.size() : expected_data.size()) == 0) begin
        fail("result without a request");
      end else begin
        automatic expect_t entry = res_source ? expected_meta.pop_front() : expected_data.pop_front();
        results++;
        last_latency = edge_count - entry.taken_edge;
        last_result_edge = edge_count;
        if (res_block != entry.item.block || res_first != entry.item.first || res_count != entry.item.count
            || res_source != entry.item.source) begin
          fail($sformatf("result for block %h sector %0d, expected block %h sector %0d", res_block, res_first,
                         entry.item.block, entry.item.first));
        end else if (!halted) begin
          if (res_counter != entry.counter) begin
            fail($sformatf("block %h sector %0d got counter %0d, expected %0d", res_block, res_first, res_counter,
                           entry.counter));
          end
          if (res_merge != entry.merge) begin
            fail($sformatf("block %h got merge %0d, expected %0d", res_block, res_merge, entry.merge));
          end
          if (!entry.continues) begin
            resolved_counter[res_block] = res_counter;
          end
        end
      end
    end
  end

  // Check the spacing of results for one block
  // A request waits at the read while its block is at edge 2, 3 or 4, a continuing hit at edge 4 included, even though
  // that hit writes nothing. Results for one block are therefore never closer than four edges, outside a halt.
  int last_block_result [bit [33:0]];
  int result_edges[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      last_block_result.delete();
    end else if (res_valid && !halted) begin
      if (last_block_result.exists(res_block) && edge_count - last_block_result[res_block] < 4) begin
        fail($sformatf("results for block %h %0d edges apart, expected at least 4", res_block,
                       edge_count - last_block_result[res_block]));
      end
      last_block_result[res_block] = edge_count;
      result_edges.push_back(edge_count);
    end
  end

  // Resolved queue: count entries, take them out at random, and catch an overflow
  int rq_used = 0;

  assign rq_free = 4'(rq_depth - rq_used);

  always @(posedge clk) begin
    automatic int pops = (rq_used > 0 && chance(pop_pct)) ? 1 : 0;
    if (!rst_n) begin
      rq_used <= 0;
    end else begin
      if (res_valid && rq_used >= rq_depth) begin
        fail("result with the resolved queue full");
      end
      rq_used <= rq_used + (res_valid ? 1 : 0) - pops;
      if (results_due() > max_pending) begin
        max_pending = results_due();
      end
    end
  end

  // Counter line writes: a buffer of one line, then up to eight writes waiting for their response
  int             cwb_beats = 0;
  bit [39:0]      cwb_line_addr;
  bit [7:0][63:0] cwb_line_data;
  bit [30:0]      write_line [WRITEBACK_LIMIT];
  bit [7:0][63:0] write_data [WRITEBACK_LIMIT];
  int             write_due [WRITEBACK_LIMIT];
  int             write_head = 0;
  int             write_used = 0;
  bit             cwb_gate = 1'b1;
  bit             wo_stop = 1'b0;

  assign cwb_free = cwb_beats == 0 && write_used < WRITEBACK_LIMIT && cwb_gate && rst_n;

  // Check a counter line written back against the reference
  task automatic check_line(bit [39:0] address, bit [7:0][63:0] words);
    bit [30:0] line;
    bit [33:0] block;
    line = line_of_address(address);
    if (address[5:0] != 6'd0) begin
      fail($sformatf("counter line address %h not line aligned", address));
    end
    for (int w = 0; w < 8; w++) begin
      block = {line, 3'(w)};
      if (words[w] != {key_id, resolved(block)}) begin
        fail($sformatf("line %h word %0d written as %h, expected counter %0d", line, w, words[w], resolved(block)));
      end
    end
  endtask

  always @(posedge clk) begin
    automatic int pushes = 0;
    automatic int retires = 0;
    if (!rst_n) begin
      cwb_beats <= 0;
      write_head <= 0;
      write_used <= 0;
      cwb_gate <= 1'b1;
    end else begin
      cwb_gate <= chance(cwb_gate_pct);

      // Take the beats of one line, four in a row
      if (cwb_beat_valid) begin
        automatic bit [7:0][63:0] words = cwb_line_data;
        words[2 * cwb_beats] = cwb_beat_data[63:0];
        words[2 * cwb_beats + 1] = cwb_beat_data[127:64];
        cwb_line_data <= words;
        if (cwb_beats == 0) begin
          cwb_line_addr <= cwb_addr;
        end else if (cwb_addr != cwb_line_addr) begin
          fail("counter line address changed between beats");
        end
        if (cwb_beats == 3) begin
          cwb_beats <= 0;
          lines_written++;
          check_line(cwb_addr, words);
          if (!wo_stop) begin
            write_line[(write_head + write_used) % WRITEBACK_LIMIT] <= line_of_address(cwb_addr);
            write_data[(write_head + write_used) % WRITEBACK_LIMIT] <= words;
            write_due[(write_head + write_used) % WRITEBACK_LIMIT] <=
              edge_count + write_latency_min + $urandom_range(write_latency_max - write_latency_min);
            pushes = 1;
          end
        end else begin
          cwb_beats <= cwb_beats + 1;
        end
      end else if (cwb_beats != 0) begin
        fail("gap between counter line beats");
      end

      // Answer the oldest write and store it
      if (write_used != 0 && edge_count >= write_due[write_head]) begin
        counter_mem[write_line[write_head]] = write_data[write_head];
        retires = 1;
      end
      write_head <= (write_head + retires) % WRITEBACK_LIMIT;
      write_used <= write_used + pushes - retires;
    end
  end

  // Fill reads: up to four on the bus, returned in order, each held while a write of the same line waits for its
  // response. A read whose register is cancelled completes and its beats are dropped, as the write-out does.
  localparam int READ_LIMIT = 4;

  typedef struct {
    bit [30:0] line;
    bit        index;
    bit        discard;
    int        due;
  } read_t;

  read_t          reads [$];
  int             reads_used = 0;
  int             read_limit = READ_LIMIT;
  bit             fill_active = 1'b0;
  int             fill_beat = 0;
  bit             fill_error_sent = 1'b0;
  bit [7:0][63:0] fill_words;
  bit             fill_gate = 1'b1;
  bit             fill_conflict;
  int             fill_hold_cycles = 0;
  int             reads_dropped = 0;
  int             two_reads = 0;

  always_comb begin
    fill_conflict = cwb_beats != 0 && line_of_address(cwb_line_addr) == line_of_address(fill_addr);
    if (cwb_beat_valid && line_of_address(cwb_addr) == line_of_address(fill_addr)) begin
      fill_conflict = 1'b1;
    end
    for (int i = 0; i < WRITEBACK_LIMIT; i++) begin
      if (i < write_used && write_line[(write_head + i) % WRITEBACK_LIMIT] == line_of_address(fill_addr)) begin
        fill_conflict = 1'b1;
      end
    end
  end

  assign fill_ready = fill_valid && fill_gate && reads_used < read_limit && !fill_conflict
                   && !(wo_stop && stop_holds_fill);

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      reads_used <= 0;
      fill_active <= 1'b0;
      fill_beat = 0;
      fill_beat_valid <= 1'b0;
      fill_gate <= 1'b1;
    end else begin
      fill_gate <= chance(fill_gate_pct);
      fill_beat_valid <= 1'b0;
      if (fill_valid && fill_conflict) begin
        fill_hold_cycles++;
      end

      // Mark the reads of a cancelled register
      foreach (reads[i]) begin
        if (fill_cancel[reads[i].index]) begin
          reads[i].discard = 1'b1;
        end
      end

      // Accept a fill
      if (fill_valid && fill_ready) begin
        if (fill_addr[5:0] != 6'd0) begin
          fail($sformatf("fill address %h not line aligned", fill_addr));
        end
        reads.push_back('{line: line_of_address(fill_addr), index: fill_index, discard: fill_cancel[fill_index],
                          due: edge_count + $urandom_range(fill_latency_max)});
        fills++;
        if (reads.size() > 1) begin
          two_reads++;
        end
      end

      // Return four beats of the oldest read, with gaps, read from memory at the first beat
      if (reads.size() != 0 && edge_count >= reads[0].due && !chance(beat_gap_pct)) begin
        automatic bit [7:0][63:0] words = fill_words;
        automatic bit failed = wo_stop || fill_beat == error_beat;
        if (fill_beat == 0) begin
          words = counter_mem.exists(reads[0].line) ? counter_mem[reads[0].line] : '0;
          fill_words <= words;
        end
        if (!reads[0].discard) begin
          fill_beat_valid <= 1'b1;
          fill_beat_index <= reads[0].index;
          fill_beat_data <= {words[2 * fill_beat + 1], words[2 * fill_beat]};
          fill_beat_error <= failed;
          if (failed && !wo_stop) begin
            fill_error_sent <= 1'b1;
            error_beat = -1;
          end
        end
        if (fill_beat == 3) begin
          if (reads[0].discard) begin
            reads_dropped++;
          end
          void'(reads.pop_front());
          fill_beat = 0;
        end else begin
          fill_beat = fill_beat + 1;
        end
      end
      reads_used <= reads.size();
      fill_active <= reads.size() != 0;
    end
  end

  // Answer the look-ahead port from the data requests still to be taken: the one on the port, then those waiting
  // behind it. The answer is formed from the queue as it stood in the cycle of the request.
  bit [33:0] queue_snapshot [$];
  bit [6:0]  distance_snapshot;

  always @(negedge clk) begin
    queue_snapshot.delete();
    if (wbq_valid) begin
      queue_snapshot.push_back(wbq_block);
    end
    foreach (data_items[i]) begin
      queue_snapshot.push_back(data_items[i].block);
    end
    distance_snapshot = look_distance;
  end

  always @(posedge clk) begin
    if (!rst_n || drop || int'(distance_snapshot) >= queue_snapshot.size()) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= 1'b1;
      look_block <= queue_snapshot[distance_snapshot];
    end
  end

  // Hold the streams as control does during a flush and a halt, which keeps the prefetcher from starting fills
  assign hold_streams = flush_req || halted;

  // Act as control on an error: stop the write-out at once and raise halted a few cycles later
  int halt_count = 0;

  always @(posedge clk) begin
    if (fill_error_sent) begin
      wo_stop <= 1'b1;
      fill_error_sent <= 1'b0;
      halt_count <= HALT_DELAY;
    end else if (halt_count > 1) begin
      halt_count <= halt_count - 1;
    end else if (halt_count == 1) begin
      halt_count <= 0;
      if (auto_halt) begin
        halted <= 1'b1;
      end
    end
  end

  // Check that no request is taken in reset
  always @(posedge clk) begin
    if (!rst_n && (wbq_ready || meta_ready)) begin
      fail("ready raised in reset");
    end
  end

  // Watch the replay buffer, the count of resolved-queue places and the SRAM ports, which the interface does not show
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.replay_count_q > 2'd2) begin
        fail("replay buffer holds more than two requests");
      end
      if (int'(dut.holding_q) != int'(dut.s2_valid_q) + int'(dut.s3_valid_q) + int'(dut.replay_count_q) + int'(res_valid)
                                 + int'(dut.held_valid_q)) begin
        fail($sformatf("resolved-queue places counted as %0d", dut.holding_q));
      end
      for (int b = 0; b < 4; b++) begin
        if (dut.take && dut.candidate.block[0] == b[0] && dut.bank_write_q[b]) begin
          fail($sformatf("bank %0d read and written in one cycle", b));
        end
        if (dut.push_read && dut.work_way_q == b[1] && dut.bank_write_q[b]) begin
          fail($sformatf("bank %0d read out while its write register is full", b));
        end
      end
      check_fill_registers();
    end
  end

  // Check the fill registers: two never hold one line, a line held for a fill is in neither way, and beats reach only a
  // register whose read is on the bus. State codes: 0 free, 1 waiting, 2 reading, 3 full, 4 installed.
  int prefetch_fills = 0;
  int installs_from_prefetch = 0;
  int installs = 0;
  int reclaims = 0;
  bit prefetched [2];

  function automatic bit line_present(bit [30:0] line);
    bit [24:0] tags [2];
    tags[0] = dut.u_tag0.u_macro.mem[line[5:0]][24:0];
    tags[1] = dut.u_tag1.u_macro.mem[line[5:0]][24:0];
    return (dut.valid_q[0][line[5:0]] && tags[0] == line[30:6]) || (dut.valid_q[1][line[5:0]] && tags[1] == line[30:6]);
  endfunction

  task automatic check_fill_registers();
    int states [2];
    for (int i = 0; i < 2; i++) begin
      states[i] = int'(dut.fill_state_q[i]);
      if (states[i] >= 1 && states[i] <= 3 && line_present(dut.fill_line_q[i])) begin
        fail($sformatf("fill register %0d holds line %h, which is also valid in a way", i, dut.fill_line_q[i]));
      end
    end
    if (states[0] != 0 && states[1] != 0 && dut.fill_line_q[0] == dut.fill_line_q[1]) begin
      fail($sformatf("both fill registers hold line %h", dut.fill_line_q[0]));
    end
    if (fill_beat_valid && states[fill_beat_index] != 2) begin
      fail($sformatf("fill beat for register %0d in state %0d", fill_beat_index, states[fill_beat_index]));
    end
    if (dut.allocate) begin
      prefetched[dut.allocate_index] = dut.prefetch_allocate && !dut.miss_allocate;
      prefetch_fills += int'(prefetched[dut.allocate_index]);
    end
    if (dut.reclaim) begin
      reclaims++;
    end
    if (dut.install) begin
      installs++;
      installs_from_prefetch += int'(prefetched[dut.work_fill_q]);
    end
  endtask

  // Trace the sequencer and the fill registers with +trace
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && rst_n) begin
      $display("[%0d] state %s look %b s3miss %0d fill %s/%h %s/%h pf %s dist %0d fv %0d fr %0d beat %0d/%0d res %0d rq %0d q %0d wv %0d held %0d",
               edge_count, dut.state_q.name(), {look_valid, dut.look_fresh_q, dut.last_valid_q},  dut.s3_miss, dut.fill_state_q[0].name(), dut.fill_line_q[0],
               dut.fill_state_q[1].name(), dut.fill_line_q[1], dut.prefetch_state_q.name(), look_distance, fill_valid,
               fill_ready, fill_beat_valid, fill_beat_index, res_valid, rq_used, queue_snapshot.size(), wbq_valid, dut.held_valid_q);
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_EDGES) @(posedge clk);
    $display("ERROR watchdog: %0d edges without finishing", WATCHDOG_EDGES);
    $fatal(1, "counter cache bench timed out");
  end

  // Sequencing helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push_data(bit [33:0] block, int first, int count, int gap = 0);
    data_items.push_back('{source: 1'b0, block: block, first: 2'(first), count: 3'(count), merge: 1'b0, gap: gap});
  endtask

  task automatic push_meta(bit [33:0] block, bit merge, int gap = 0);
    meta_items.push_back('{source: 1'b1, block: block, first: 2'd0, count: 3'd4, merge: merge, gap: gap});
  endtask

  task automatic set_line(bit [33:0] block, bit [7:0] id, int first_counter);
    bit [7:0][63:0] words;
    for (int w = 0; w < 8; w++) begin
      words[w] = {id, 56'(first_counter + w)};
    end
    counter_mem[block[33:3]] = words;
  endtask

  function automatic bit busy();
    if (halted) begin
      return !cc_idle || fill_active || fill_valid;
    end
    return data_items.size() != 0 || meta_items.size() != 0 || wbq_valid || meta_valid || results_due() != 0
           || !cc_idle || fill_active || fill_valid || write_used != 0;
  endfunction

  task automatic wait_idle(string what, int limit = 20000);
    int waited = 0;
    while (busy()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: not idle after %0d cycles", what, limit));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic pulse_close_open();
    @(negedge clk);
    close_open = 1'b1;
    @(negedge clk);
    close_open = 1'b0;
    open_valid = 1'b0;
  endtask

  // Check memory against every counter the reference knows
  task automatic check_memory(string what);
    int wrong = 0;
    foreach (resolved_counter[block]) begin
      if (memory_counter(block) != resolved_counter[block]) begin
        wrong++;
        if (wrong < 4) begin
          fail($sformatf("%s: block %h holds %0d in memory, expected %0d", what, block, memory_counter(block),
                         resolved_counter[block]));
        end
      end
    end
    $display("  %s: %0d counters compared with memory, %0d wrong", what, resolved_counter.num(), wrong);
    if (wrong != 0) begin
      fail($sformatf("%s: %0d counters wrong in memory", what, wrong));
    end
  endtask

  // Flush the cache, as control does at a fence or commit
  task automatic flush(bit invalidate);
    int waited = 0;
    @(negedge clk);
    flush_req = 1'b1;
    flush_invalidate = invalidate;
    while (!flush_done) begin
      @(posedge clk);
      waited++;
      if (waited == 10000) begin
        fail("flush_done never rose");
        break;
      end
    end
    while (write_used != 0) begin
      @(posedge clk);
    end
    cycles(3);
    if (!flush_done) begin
      fail("flush_done fell while flush_req was high");
    end
    if (dut.dirty_q[0] != 64'd0 || dut.dirty_q[1] != 64'd0) begin
      fail("dirty line left after the flush");
    end
    if (invalidate && (dut.valid_q[0] != 64'd0 || dut.valid_q[1] != 64'd0)) begin
      fail("valid line left after an invalidating flush");
    end
    check_memory(invalidate ? "flush with invalidate" : "flush");
    @(negedge clk);
    flush_req = 1'b0;
    flush_invalidate = 1'b0;
    @(posedge clk);
    #1;
    if (flush_done) begin
      fail("flush_done still high the cycle after flush_req fell");
    end
    if (invalidate) begin
      $display("  flush with invalidate done after %0d cycles", waited);
    end else begin
      $display("  flush done after %0d cycles", waited);
    end
  endtask

  // Load a new key as a commit does: flush with invalidate unless halted, drop if halted
  task automatic new_key(bit [7:0] id);
    if (halted) begin
      wait_idle("before the drop");
      @(negedge clk);
      drop = 1'b1;
      @(negedge clk);
      drop = 1'b0;
    end else begin
      flush(1'b1);
    end
    @(negedge clk);
    key_id = id;
    halted = 1'b0;
    wo_stop = 1'b0;
    accept_counter.delete();
    resolved_counter.delete();
    pulse_close_open();
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst_n = 1'b0;
    key_id = 8'h11;
    counter_base = COUNTER_BASE;
    halted = 1'b0;
    drop = 1'b0;
    close_open = 1'b0;
    flush_req = 1'b0;
    flush_invalidate = 1'b0;
    data_items.delete();
    meta_items.delete();
    forget_results();
    accept_counter.delete();
    resolved_counter.delete();
    counter_mem.delete();
    open_valid = 1'b0;
    wo_stop = 1'b0;
    error_beat = -1;
    cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_knobs(int data_gap, int pop, int cwb_gate_rate, int fill_gate_rate, int beat_gap, int fill_latency,
                           int write_latency);
    data_gap_pct = data_gap;
    pop_pct = pop;
    cwb_gate_pct = cwb_gate_rate;
    fill_gate_pct = fill_gate_rate;
    beat_gap_pct = beat_gap;
    fill_latency_max = fill_latency;
    write_latency_min = 0;
    write_latency_max = write_latency;
  endtask

  // Test: hit schedule, taken at edge 1 and presented after edge 3
  task automatic test_hit();
    bit [33:0] block = make_block(5, 7, 2);
    int        fills_before;
    $display("test hit: isolated hit after a miss");
    set_line(block, key_id, 40);
    if (memory_counter(block) != 56'd42) begin
      fail("memory image not set up");
    end
    push_data(block, 0, 1);
    wait_idle("hit warm-up");
    $display("  miss: result %0d edges after the request was taken", last_latency);
    fills_before = fills;
    push_data(block, 0, 1);
    wait_idle("hit");
    $display("  hit: taken at edge %0d, read at edge %0d, result seen at edge %0d (%0d edges)", last_taken_edge,
             last_stage_edge, last_result_edge, last_result_edge - last_stage_edge);
    if (last_stage_edge != last_taken_edge) begin
      fail("hit not read at the edge the port took it");
    end
    if (last_result_edge - last_stage_edge != 3) begin
      fail($sformatf("hit result %0d edges after the take, expected 3", last_result_edge - last_stage_edge));
    end
    if (fills != fills_before) begin
      fail("hit caused a fill");
    end
    if (resolved(block) != 56'd44) begin
      fail($sformatf("counter %0d after two writebacks from 42", resolved(block)));
    end
  endtask

  // Test: increments that carry across the counter's groups of eight bits
  task automatic test_carry();
    bit [55:0] starts [10] = '{56'hff, 56'h1ff, 56'hffff, 56'hff_ffff, 56'hffff_ffff, 56'hff_ffff_ffff,
                               56'hffff_ffff_ffff, 56'hfe_ffff_ffff_ffff, 56'hff_ffff_ffff_fffe, 56'h12_34ff_ffff_00ff};
    bit [33:0] block;
    int        wrong = 0;
    $display("test carry: counters one below each group boundary, read by a miss and a hit, lines above a base carry");
    for (int i = 0; i < 10; i++) begin
      block = make_block(6 + i / 8, 12, i % 8);
      if (!counter_mem.exists(block[33:3])) begin
        counter_mem[block[33:3]] = '0;
      end
      counter_mem[block[33:3]][block[2:0]] = {key_id, starts[i]};
      push_data(block, 0, 1);
      push_data(block, 0, 1);
    end
    wait_idle("carry");
    for (int i = 0; i < 10; i++) begin
      block = make_block(6 + i / 8, 12, i % 8);
      if (resolved(block) != starts[i] + 56'd2) begin
        wrong++;
        fail($sformatf("counter %h after two writebacks, expected %h", resolved(block), starts[i] + 56'd2));
      end
    end
    $display("  10 counters incremented twice, %0d wrong", wrong);
    flush(1'b0);
  endtask

  // Test: misses with clean victims, into an empty way and over a valid line
  task automatic test_clean_miss();
    bit [33:0] a = make_block(1, 9, 0);
    bit [33:0] b = make_block(2, 9, 1);
    bit [33:0] c = make_block(3, 9, 2);
    int        lines_before;
    int        fills_before;
    $display("test clean_miss: two ways filled, cleaned, then a third line");
    set_line(a, key_id, 100);
    set_line(b, 8'h5a, 200);
    push_data(a, 0, 4);
    push_data(b, 0, 4);
    wait_idle("clean miss warm-up");
    flush(1'b0);
    lines_before = lines_written;
    fills_before = fills;
    push_data(c, 0, 1);
    wait_idle("clean miss");
    if (lines_written != lines_before) begin
      fail("clean victim written back");
    end
    if (fills != fills_before + 1) begin
      fail("third line not filled once");
    end
    push_data(b, 0, 1);
    push_data(a, 0, 1);
    wait_idle("clean miss check");
    $display("  %0d fills, %0d lines written, block b counter %0d (other key in memory)", fills - fills_before,
             lines_written - lines_before, resolved(b));
    if (fills != fills_before + 2) begin
      fail("LRU line not the one evicted");
    end
  endtask

  // Test: a dirty victim is written back and its line is then filled again behind that write
  task automatic test_dirty_miss();
    bit [33:0] a = make_block(1, 20, 3);
    bit [33:0] b = make_block(2, 20, 4);
    bit [33:0] c = make_block(3, 20, 5);
    int        lines_before;
    int        hold_before;
    $display("test dirty_miss: dirty victim, then a fill of that line while its write waits");
    write_latency_min = 50;
    write_latency_max = 60;
    push_data(a, 0, 1);
    push_data(b, 0, 1);
    wait_idle("dirty miss warm-up");
    lines_before = lines_written;
    hold_before = fill_hold_cycles;
    push_data(c, 0, 1);
    push_data(a, 0, 1);
    push_data(a, 0, 1);
    wait_idle("dirty miss");
    $display("  %0d lines written back, fill held %0d cycles behind its own write", lines_written - lines_before,
             fill_hold_cycles - hold_before);
    if (lines_written - lines_before != 2) begin
      fail("expected two dirty victims written back");
    end
    if (resolved(a) != 56'd3) begin
      fail($sformatf("block a counter %0d after three writebacks, expected 3", resolved(a)));
    end
    write_latency_min = 0;
    write_latency_max = 4;
  endtask

  // Test: writebacks that continue and writebacks that start again
  task automatic test_continue();
    bit [33:0] a = make_block(7, 30, 0);
    bit [33:0] a2 = make_block(7, 30, 1);
    bit [33:0] b = make_block(8, 31, 0);
    $display("test continue: sectors that continue the open writeback and ones that do not");
    set_line(a, key_id, 7);
    push_data(a, 0, 1);
    push_data(a, 1, 1);
    push_data(a, 2, 2);
    wait_idle("continue");
    if (resolved(a) != 56'd8) begin
      fail($sformatf("one writeback of four sectors gave counter %0d, expected 8", resolved(a)));
    end
    push_data(a, 0, 1);
    push_data(a, 1, 2);
    push_data(a, 3, 1);
    wait_idle("continue by two");
    if (resolved(a) != 56'd9) begin
      fail($sformatf("three parts of one writeback gave counter %0d, expected 9", resolved(a)));
    end
    push_data(b, 0, 1);
    push_data(a, 1, 1);
    push_data(a, 0, 1);
    wait_idle("interrupted");
    if (resolved(a) != 56'd11) begin
      fail($sformatf("interrupted writebacks gave counter %0d, expected 11", resolved(a)));
    end

    // Check the case where stage 3 replaces the open writeback as the request behind it decides
    push_data(a, 0, 1);
    push_data(a2, 0, 1);
    push_data(a, 1, 1);
    wait_idle("open ahead");
    if (resolved(a) != 56'd13) begin
      fail($sformatf("sector 1 behind another block gave counter %0d, expected 13", resolved(a)));
    end

    // Check that a close ends the writeback
    push_data(a, 0, 1);
    wait_idle("before close");
    pulse_close_open();
    push_data(a, 1, 1);
    wait_idle("after close");
    if (resolved(a) != 56'd15) begin
      fail($sformatf("sector after a close gave counter %0d, expected 15", resolved(a)));
    end

    // Check metadata, which never touches the open writeback
    push_data(b, 0, 1);
    wait_idle("before metadata");
    push_meta(make_block(9, 31, 2), 1'b1);
    wait_idle("metadata");
    push_meta(make_block(9, 31, 2), 1'b1);
    push_data(b, 1, 1);
    wait_idle("metadata between sectors");
    $display("  block a at %0d, block b at %0d", resolved(a), resolved(b));
  endtask

  // Test: the waits that the pipeline model showed to be needed
  task automatic test_waits();
    bit [33:0] a = make_block(1, 40, 0);
    bit [33:0] a2 = make_block(1, 40, 1);
    bit [33:0] b = make_block(2, 40, 0);
    int        first;
    int        same_bank;
    int        other_bank;
    $display("test waits: same block, bank being written, resolved queue full");

    // Same block back to back, cold
    push_data(a, 0, 1);
    push_data(a, 0, 1);
    wait_idle("same block");
    if (resolved(a) != 56'd2) begin
      fail($sformatf("same block twice gave counter %0d, expected 2", resolved(a)));
    end
    push_data(b, 0, 1);
    wait_idle("second line");

    // Bank written from its write register while the next read needs it, and the other bank
    first = stage_edges.size();
    push_data(a, 0, 1);
    push_data(b, 0, 1, 2);
    wait_idle("bank wait");
    push_data(a, 0, 1);
    push_data(a2, 0, 1, 2);
    wait_idle("other bank");
    same_bank = stage_edges[first + 1] - stage_edges[first];
    other_bank = stage_edges[first + 3] - stage_edges[first + 2];
    $display("  read presented one cycle behind a write: taken %0d edges apart on the same bank, %0d on the other",
             same_bank, other_bank);
    if (same_bank != 4 || other_bank != 3) begin
      fail("bank wait not exactly one cycle where needed");
    end

    // Resolved queue of two with nothing leaving
    cycles(2);
    rq_depth = 2;
    pop_pct = 0;
    push_data(a, 0, 1);
    push_data(b, 0, 1);
    push_data(a2, 0, 1);
    push_data(b, 1, 1);
    cycles(30);
    $display("  with two free entries and no pops: %0d results in the queue, %0d requests held back", rq_used,
             data_items.size() + (wbq_valid ? 1 : 0));
    if (rq_used != 2 || data_items.size() + (wbq_valid ? 1 : 0) != 2) begin
      fail("resolved queue of two not filled exactly");
    end
    pop_pct = 100;
    wait_idle("queue full");
    cycles(2);
    rq_depth = 8;
  endtask

  // Test: a fill error, and a miss that starts between the error and the halt
  task automatic test_fill_error();
    bit [33:0] a = make_block(4, 50, 1);
    bit [33:0] b = make_block(5, 51, 1);
    bit [33:0] c = make_block(6, 52, 1);
    int        fills_before;
    int        waited;
    $display("test fill_error: error on the first beat, halt before the last, then a miss before the halt");
    push_data(make_block(1, 50, 0), 0, 1);
    push_data(make_block(2, 50, 0), 0, 1);
    push_data(c, 0, 1);
    wait_idle("fill error warm-up");
    flush(1'b0);
    error_beat = 0;
    beat_gap_pct = 90;
    push_data(a, 0, 1);
    while (!halted) begin
      @(posedge clk);
    end

    // Check that the halt cancels the register at once and the beats still to come are dropped
    if (!fill_active) begin
      fail("fill beats all returned before the halt, the case is not exercised");
    end
    cycles(1);
    if (dut.fill_state_q[0] != 3'd0 || dut.fill_state_q[1] != 3'd0) begin
      fail("fill register not freed by the halt");
    end
    while (fill_active) begin
      @(posedge clk);
      if (fill_beat_valid) begin
        fail("beat of a cancelled fill delivered");
        break;
      end
    end
    beat_gap_pct = 0;
    wait_idle("halt after a fill error");
    if (int'(dut.valid_q[0][50]) + int'(dut.valid_q[1][50]) != 2 || line_present(a[33:3])) begin
      fail("a victim evicted for a failed fill, or the failed line installed");
    end
    if (results_due() != 0) begin
      fail("request kept in the counter cache after the halt");
    end
    new_key(8'h22);
    fills_before = fills;
    push_data(a, 0, 1);
    wait_idle("after the error");
    if (fills != fills_before + 1 || resolved(a) != 56'd1) begin
      fail("line after the error not filled afresh under the new key");
    end

    // The write-out gives no fill_ready after the error, and halted comes late. The request behind the one in stage 2 is
    // held at the port, and the last stays in the queue, where the prefetcher finds it and asks for its fill.
    // Take one read at a time, so the second fill still waits for the read channel when the first read fails. Otherwise
    // the prefetcher's read can reach the bus before the error beat, and nothing is left asking in the window.
    stop_holds_fill = 1'b1;
    auto_halt = 1'b0;
    read_limit = 1;
    error_beat = 0;
    push_data(b, 0, 1);
    push_data(make_block(7, 53, 0), 0, 1);
    push_data(make_block(8, 54, 0), 0, 1);
    push_data(make_block(9, 55, 0), 0, 1);
    waited = 0;
    while (!(wo_stop && fill_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!fill_valid) begin
      fail("no fill asked for between the error and the halt");
    end else begin
      $display("  fill of %h asked for with the write-out stopped, %0d cycles after the requests", fill_addr, waited);
    end
    cycles(10);
    @(negedge clk);
    halted = 1'b1;
    waited = 0;
    while (!cc_idle && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (fill_valid || !cc_idle) begin
      fail("fill request not withdrawn on the halt");
    end
    cycles(2);
    if (results_due() != 0) begin
      fail($sformatf("%0d requests kept in the counter cache after the halt", results_due()));
    end
    $display("  fill request withdrawn, cc_idle %0d cycles after halted", waited);
    stop_holds_fill = 1'b0;
    auto_halt = 1'b1;
    read_limit = READ_LIMIT;
    new_key(8'h33);
  endtask

  // Test: data requests that the port accepts before stage 2 can take them
  task automatic test_held();
    bit [33:0] a = make_block(2, 44, 4);
    bit [33:0] b = make_block(3, 44, 6);
    bit [33:0] c = make_block(4, 45, 2);
    bit [33:0] m = make_block(9, 44, 1);
    int        port_first;
    int        stage_first;
    int        both_before;
    int        waited;
    $display("test held: same block behind itself, a halt with a request held, both ports into a short queue");

    // Same block twice and another block behind them: the port takes the second at once, stage 2 three cycles later
    push_data(a, 0, 1);
    push_data(b, 0, 1);
    wait_idle("held warm-up");
    port_first = port_edges.size();
    stage_first = stage_edges.size();
    push_data(a, 0, 1);
    push_data(a, 0, 1);
    push_data(b, 0, 1);
    wait_idle("same block held");
    $display("  port took them at edges +0 +%0d +%0d, stage 2 at +%0d +%0d +%0d",
             port_edges[port_first + 1] - port_edges[port_first], port_edges[port_first + 2] - port_edges[port_first],
             stage_edges[stage_first] - port_edges[port_first], stage_edges[stage_first + 1] - port_edges[port_first],
             stage_edges[stage_first + 2] - port_edges[port_first]);
    if (port_edges[port_first + 1] - port_edges[port_first] != 1) begin
      fail("port did not take the second request at the next edge");
    end
    if (stage_edges[stage_first] != port_edges[port_first]
        || stage_edges[stage_first + 1] - stage_edges[stage_first] != 4) begin
      fail("held request not read exactly when its block's write had landed");
    end
    if (port_edges[port_first + 2] != stage_edges[stage_first + 2]
        || stage_edges[stage_first + 2] - stage_edges[stage_first + 1] != 1) begin
      fail("request behind the held one not taken at the next edge");
    end
    if (resolved(a) != 56'd3) begin
      fail($sformatf("block a counter %0d after three writebacks, expected 3", resolved(a)));
    end

    // A request held while a miss waits for its fill, then a halt: both leave through the result port
    auto_halt = 1'b0;
    fill_gate_pct = 0;
    push_data(c, 0, 1);
    push_data(make_block(5, 46, 0), 0, 1, 8);
    waited = 0;
    while (!(dut.held_valid_q && fill_valid) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!(dut.held_valid_q && fill_valid)) begin
      fail("no request held while the fill waits");
    end
    cycles(3);
    if (wbq_ready) begin
      fail("port ready while a request is held");
    end
    @(negedge clk);
    halted = 1'b1;
    waited = 0;
    while (!cc_idle && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    cycles(2);
    if (fill_valid || !cc_idle || dut.held_valid_q) begin
      fail("held request or fill request left after the halt");
    end
    if (results_due() != 0) begin
      fail($sformatf("%0d requests kept in the counter cache after the halt", results_due()));
    end
    $display("  missing and held requests passed on, cc_idle %0d cycles after halted", waited);
    fill_gate_pct = 100;
    auto_halt = 1'b1;
    new_key(8'h55);

    // Metadata and data accepted at one edge into a resolved queue of two with nothing leaving
    both_before = both_ports;
    rq_depth = 2;
    pop_pct = 0;
    push_meta(m, 1'b0);
    push_data(a, 0, 1);
    push_data(b, 0, 1);
    cycles(80);
    $display("  %0d edges took both ports, %0d results in the queue, %0d requests held back", both_ports - both_before,
             rq_used, data_items.size() + (wbq_valid ? 1 : 0));
    if (both_ports == both_before) begin
      fail("ports never accepted metadata and data at one edge");
    end
    if (rq_used != 2 || data_items.size() + (wbq_valid ? 1 : 0) != 1) begin
      fail("resolved queue of two not filled exactly by both ports");
    end
    pop_pct = 100;
    wait_idle("both ports");

    // The same with one place left: the port had it reserved, so the metadata waits
    pop_pct = 0;
    push_data(c, 0, 1);
    cycles(40);
    both_before = both_ports;
    push_meta(m, 1'b0);
    push_data(b, 0, 1);
    cycles(40);
    $display("  one place left: %0d edges took both ports, %0d results in the queue, data held %0d, metadata waiting %0d",
             both_ports - both_before, rq_used, dut.held_valid_q, meta_valid);
    if (rq_used != 1 || both_ports != both_before || !dut.held_valid_q || !meta_valid) begin
      fail("one resolved-queue place not kept for the data request the port took");
    end
    pop_pct = 100;
    wait_idle("one place left");
    cycles(2);
    rq_depth = 8;
  endtask

  // Test: flushes with and without invalidate, and a key change
  task automatic test_flush();
    $display("test flush: dirty lines in many sets written back");
    for (int i = 0; i < 60; i++) begin
      push_data(make_block($urandom_range(3), $urandom_range(7), $urandom_range(7)), 0, 1 + $urandom_range(3));
    end
    wait_idle("flush fill-up");
    flush(1'b0);
    flush(1'b0);
    for (int i = 0; i < 20; i++) begin
      push_data(make_block($urandom_range(3), $urandom_range(7), $urandom_range(7)), 0, 1);
    end
    wait_idle("flush second fill-up");
    new_key(8'h44);
    for (int i = 0; i < 20; i++) begin
      push_data(make_block($urandom_range(3), $urandom_range(7), $urandom_range(7)), 0, 1);
    end
    wait_idle("after the key change");
    flush(1'b0);
  endtask

  // Test: reset in mid-traffic, then a request in the first cycle after it
  task automatic test_reset();
    bit [33:0] block = make_block(3, 33, 6);
    int        stop_at;
    int        release_edge;
    $display("test reset: reset during misses and writebacks, then a request at once");
    write_latency_min = 20;
    write_latency_max = 40;
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 12; i++) begin
        push_data(make_block($urandom_range(5), 32 + $urandom_range(1), $urandom_range(7)), 0, 1);
      end
      stop_at = edge_count + 5 + $urandom_range(60);
      while (edge_count < stop_at) begin
        @(posedge clk);
      end
      @(negedge clk);
      rst_n = 1'b0;
      data_items.delete();
      cycles(4);
      accept_counter.delete();
      resolved_counter.delete();
      open_valid = 1'b0;
      halt_count = 0;
      push_data(block, 0, 1);
      @(negedge clk);
      rst_n = 1'b1;
      release_edge = edge_count;
      wait_idle("after the reset");
      if (last_taken_edge != release_edge + 1) begin
        fail($sformatf("request after the reset taken at edge %0d, reset ended before edge %0d", last_taken_edge,
                       release_edge));
      end
    end
    $display("  8 resets in traffic, each followed by a request taken at the second edge after the reset ends");
    write_latency_min = 0;
    write_latency_max = 4;
  endtask

  // Test: the prefetcher ahead of a slow resolved queue, three lines of one set inside its window, and a line that was
  // present when the prefetcher passed it and is evicted before the pipeline reaches it
  task automatic test_prefetch();
    bit [33:0] p = make_block(1, 17, 0);
    bit [33:0] q = make_block(2, 17, 0);
    bit [33:0] r = make_block(3, 17, 0);
    int        installs_before;
    int        prefetched_before;
    int        reclaims_before;
    $display("test prefetch: one sector per block over new lines, one set's three lines, a line evicted behind the prefetcher");

    // One-sector writebacks over 24 new lines, with results taken slowly so the queue fills
    set_knobs(0, 20, 100, 100, 0, 40, 40);
    installs_before = installs;
    prefetched_before = installs_from_prefetch;
    for (int line = 0; line < 24; line++) begin
      for (int i = 0; i < 8; i++) begin
        push_data(make_block(20 + line / 8, 24 + line % 8, i), 0, 1);
      end
    end
    wait_idle("prefetch stream");
    $display("  %0d installs, %0d from prefetched registers, two reads on the bus at %0d acceptances",
             installs - installs_before, installs_from_prefetch - prefetched_before, two_reads);
    if (installs_from_prefetch - prefetched_before < (installs - installs_before) / 2 || two_reads == 0) begin
      fail("the prefetcher did not run ahead of the pipeline");
    end
    flush(1'b0);

    // Three lines of one set, dirty, in turn inside the queue's window
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 3; i++) begin
        push_data((i == 0 ? p : (i == 1 ? q : r)) + 34'(round % 8), 0, 1);
      end
    end
    wait_idle("three lines of one set");
    flush(1'b0);

    // p and q present with p least recent. With a resolved queue of one the requests wait in the queue, so the
    // prefetcher passes p + 1 while p is present. r's install then evicts p, while both registers hold lines further on.
    set_knobs(0, 100, 100, 100, 0, 30, 4);
    push_data(p, 0, 1);
    push_data(q, 0, 1);
    wait_idle("p and q present");
    reclaims_before = reclaims;
    rq_depth = 1;
    pop_pct = 10;
    push_data(r, 0, 1);
    push_data(p + 34'd1, 0, 1);
    push_data(make_block(4, 18, 0), 0, 1);
    push_data(make_block(4, 19, 0), 0, 1);
    push_data(make_block(4, 20, 0), 0, 1);
    wait_idle("line evicted behind the prefetcher");
    cycles(2);
    rq_depth = 8;
    $display("  %0d registers taken back by the pipeline", reclaims - reclaims_before);
    if (reclaims == reclaims_before) begin
      fail("no register taken back, the case is not exercised");
    end
    flush(1'b0);
    set_knobs(0, 100, 100, 100, 0, 4, 4);
  endtask

  // Test: random traffic against the reference
  task automatic test_random(int count);
    bit [33:0] block;
    int        sector;
    int        length;
    $display("test random: %0d requests over 3 sets, random latencies and gaps", count);
    set_knobs(30, 60, 70, 60, 30, 30, 40);
    block = make_block(0, 60, 0);
    sector = 0;
    for (int i = 0; i < count; i++) begin
      if (chance(8)) begin
        push_meta(make_block(9 + $urandom_range(2), 60 + $urandom_range(2), $urandom_range(7)), chance(50),
                  $urandom_range(20));
      end
      if (sector < 4 && chance(50)) begin
        length = 1 + $urandom_range(3 - sector);
        push_data(block, sector, length);
        sector = sector + length;
      end else begin
        block = make_block($urandom_range(4), 60 + $urandom_range(2), $urandom_range(7));
        sector = chance(80) ? 0 : $urandom_range(3);
        length = 1 + $urandom_range(3 - sector);
        push_data(block, sector, length);
        sector = sector + length;
      end
      if (i % 500 == 499) begin
        wait_idle("random batch");
        if (chance(50)) begin
          flush(1'b0);
        end
      end
    end
    wait_idle("random");
    flush(1'b0);
    $display("  %0d results, %0d fills, %0d lines written, up to %0d requests in flight", results, fills,
             lines_written, max_pending);
    $display("  %0d installs, %0d from prefetched registers, %0d taken back, %0d reads dropped", installs,
             installs_from_prefetch, reclaims, reads_dropped);
    set_knobs(0, 100, 100, 100, 0, 4, 4);
  endtask

  // Test: three sectors of one writeback back to back, so the third waits on a continuing hit at edge 4
  task automatic test_continuing_wait();
    bit [33:0] a = make_block(3, 41, 5);
    bit [55:0] start_counter;
    int        first;
    int        apart [2];
    $display("test continuing_wait: a sector behind a continuing sector of its block");
    push_data(a, 0, 1);
    wait_idle("continuing wait warm-up");
    first = result_edges.size();
    start_counter = resolved(a);
    push_data(a, 0, 1);
    push_data(a, 1, 1);
    push_data(a, 2, 1);
    wait_idle("continuing sectors");
    if (result_edges.size() != first + 3) begin
      fail($sformatf("three sectors gave %0d results", result_edges.size() - first));
      return;
    end
    apart[0] = result_edges[first + 1] - result_edges[first];
    apart[1] = result_edges[first + 2] - result_edges[first + 1];
    $display("  results %0d edges apart behind a writing hit, %0d behind a continuing hit", apart[0], apart[1]);
    if (apart[0] != 4 || apart[1] != 4) begin
      fail("same-block wait not exactly four edges");
    end
    if (resolved(a) != start_counter + 56'd1) begin
      fail($sformatf("one writeback in three parts gave counter %0d, expected %0d", resolved(a), start_counter + 56'd1));
    end
  endtask

  // Run every test, or the one named by +test=NAME
  string only;
  int    seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    $display("counter cache bench: unit pwe_counter_cache, seed %0d", seed);
    wbq_block = '0;
    wbq_first = '0;
    wbq_count = '0;
    meta_block = '0;
    meta_merge = 1'b0;
    fill_beat_data = '0;
    fill_beat_error = 1'b0;
    reset_unit();
    if (only == "all" || only == "hit") begin
      test_hit();
    end
    if (only == "all" || only == "carry") begin
      test_carry();
    end
    if (only == "all" || only == "clean_miss") begin
      test_clean_miss();
    end
    if (only == "all" || only == "dirty_miss") begin
      test_dirty_miss();
    end
    if (only == "all" || only == "continue") begin
      test_continue();
    end
    if (only == "all" || only == "waits") begin
      test_waits();
    end
    if (only == "all" || only == "fill_error") begin
      test_fill_error();
    end
    if (only == "all" || only == "held") begin
      test_held();
    end
    if (only == "all" || only == "flush") begin
      test_flush();
    end
    if (only == "all" || only == "reset") begin
      test_reset();
    end
    if (only == "all" || only == "prefetch") begin
      test_prefetch();
    end
    if (only == "all" || only == "random") begin
      test_random(3000);
    end
    if (only == "all" || only == "continuing_wait") begin
      test_continuing_wait();
    end
    cycles(5);
    if (errors == 0) begin
      $display("counter cache bench: PASS");
      $finish;
    end else begin
      $display("counter cache bench: FAIL, %0d errors", errors);
      $fatal(1, "counter cache bench failed");
    end
  end

endmodule
