// Ingress and sector buffer unit testbench

module pwe_ingress_tb;

  // Clock, reset and control
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hold_streams = 1'b1;
  logic         drop = 1'b0;

  always #5 clk = ~clk;

  // Sector and metadata ports
  logic         cmp_sec_valid = 1'b0;
  logic         cmp_sec_ready;
  logic [39:0]  cmp_sec_addr = '0;
  logic [127:0] cmp_sec_data = '0;
  logic         cmp_meta_valid = 1'b0;
  logic         cmp_meta_ready;
  logic [31:0]  cmp_meta_data = '0;

  // Unit connections
  logic         ingress_idle;
  logic [6:0]   ingress_dropped;
  logic         sb_push_valid;
  logic         sb_push_ready;
  logic [127:0] sb_push_data;
  logic [8:0]   sb_free;
  logic         sb_pop = 1'b0;
  logic [127:0] sb_pop_data;
  logic         meta_in_valid;
  logic         meta_in_ready = 1'b0;
  logic [31:0]  meta_in_data;
  logic         wbq_valid;
  logic         wbq_ready = 1'b0;
  logic [33:0]  wbq_block;
  logic [1:0]   wbq_first;
  logic [2:0]   wbq_count;
  logic [6:0]   look_distance = '0;
  logic         look_valid;
  logic [33:0]  look_block;
  logic         res_valid = 1'b0;
  logic [33:0]  res_block = '0;
  logic [1:0]   res_first = '0;
  logic [2:0]   res_count = '0;
  logic         res_source = 1'b0;
  logic         res_merge = 1'b0;
  logic [55:0]  res_counter = '0;
  logic [3:0]   rq_free;
  logic         rq_valid;
  logic         rq_ready = 1'b0;
  logic [33:0]  rq_block;
  logic [1:0]   rq_first;
  logic [2:0]   rq_count;
  logic         rq_source;
  logic         rq_merge;
  logic [55:0]  rq_counter;

  pwe_ingress u_ingress (
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .cmp_sec_valid   (cmp_sec_valid),
    .cmp_sec_ready   (cmp_sec_ready),
    .cmp_sec_addr    (cmp_sec_addr),
    .cmp_sec_data    (cmp_sec_data),
    .cmp_meta_valid  (cmp_meta_valid),
    .cmp_meta_ready  (cmp_meta_ready),
    .cmp_meta_data   (cmp_meta_data),
    .hold_streams    (hold_streams),
    .drop            (drop),
    .ingress_idle    (ingress_idle),
    .ingress_dropped (ingress_dropped),
    .sb_push_valid   (sb_push_valid),
    .sb_push_ready   (sb_push_ready),
    .sb_push_data    (sb_push_data),
    .sb_free         (sb_free),
    .meta_in_valid   (meta_in_valid),
    .meta_in_ready   (meta_in_ready),
    .meta_in_data    (meta_in_data),
    .wbq_valid       (wbq_valid),
    .wbq_ready       (wbq_ready),
    .wbq_block       (wbq_block),
    .wbq_first       (wbq_first),
    .wbq_count       (wbq_count),
    .look_distance   (look_distance),
    .look_valid      (look_valid),
    .look_block      (look_block),
    .res_valid       (res_valid),
    .res_block       (res_block),
    .res_first       (res_first),
    .res_count       (res_count),
    .res_source      (res_source),
    .res_merge       (res_merge),
    .res_counter     (res_counter),
    .rq_free         (rq_free),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_block        (rq_block),
    .rq_first        (rq_first),
    .rq_count        (rq_count),
    .rq_source       (rq_source),
    .rq_merge        (rq_merge),
    .rq_counter      (rq_counter)
  );

  pwe_sector_buffer u_sector_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .drop       (drop),
    .push_valid (sb_push_valid),
    .push_ready (sb_push_ready),
    .push_data  (sb_push_data),
    .free       (sb_free),
    .pop        (sb_pop),
    .pop_data   (sb_pop_data)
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
    #5_000_000;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $fatal(1, "pwe_ingress_tb timed out");
  end

  // Scoreboards
  typedef struct packed {
    logic [33:0] block;
    logic [1:0]  sector;
  } request_t;

  typedef struct packed {
    logic [33:0] block;
    logic [1:0]  first;
    logic [2:0]  count;
    logic        source;
    logic        merge;
    logic [55:0] counter;
  } resolved_t;

  typedef struct packed {
    logic [33:0] block;
    logic [1:0]  first;
    logic [2:0]  count;
  } writeback_t;

  request_t     expected_requests [$];
  logic [127:0] expected_data [$];
  resolved_t    expected_resolved [$];
  logic [31:0]  expected_meta [$];
  writeback_t   taken_log [$];
  int           accepted_sectors = 0;
  int           accepted_entries = 0;
  int           buffered_sectors = 0;
  int           last_accept_cycle = -1;
  logic         popped_last = 1'b0;
  logic         hold_last = 1'b1;
  logic         sector_taken = 1'b0;
  logic         meta_taken = 1'b0;

  // Coverage of the random run
  int           merged_writebacks = 0;
  int           queue_full_cycles = 0;
  int           buffer_full_cycles = 0;
  int           resolved_full_cycles = 0;
  int           push_stall_cycles = 0;

  // Looks ahead, each waiting for its entry to reach the front
  typedef struct {
    logic [33:0] block;
    int          remaining;
  } look_t;

  look_t        looks [$];
  logic [6:0]   asked_distance = '0;
  logic         asked_taken = 1'b0;
  int           looks_checked = 0;
  int           looks_far = 0;

  // Check every handshake at the clock edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n || drop) begin
      looks.delete();
      asked_distance = '0;
      asked_taken = 1'b0;
    end
    if (!rst_n) begin
      popped_last = 1'b0;
      buffered_sectors = 0;
      hold_last = 1'b1;
      sector_taken = 1'b0;
      meta_taken = 1'b0;
    end else begin
      check_edge();
    end
  end

  // Check the handshakes of one edge out of reset
  task automatic check_edge();

    // Idle only when nothing is held and no transfer can start
    if (ingress_idle) begin
      if (cmp_sec_ready || cmp_meta_ready || expected_requests.size() != 0 || expected_resolved.size() != 0
          || expected_meta.size() != 0) begin
        fail("ingress_idle while work is held or a port is ready");
      end
    end

    // Sectors accepted
    if (cmp_sec_valid && cmp_sec_ready) begin
      if (hold_last) begin
        fail("sector accepted one cycle after hold_streams was high");
      end
      expected_requests.push_back({cmp_sec_addr[39:6], cmp_sec_addr[5:4]});
      expected_data.push_back(cmp_sec_data);
      accepted_sectors++;
      last_accept_cycle = cycle;
    end

    // Metadata entries accepted and passed on
    if (cmp_meta_valid && cmp_meta_ready) begin
      if (hold_last) begin
        fail("entry accepted one cycle after hold_streams was high");
      end
      expected_meta.push_back(cmp_meta_data);
      accepted_entries++;
    end
    if (meta_in_valid && meta_in_ready) begin
      if (expected_meta.size() == 0) begin
        fail("unexpected metadata entry");
      end else begin
        if (meta_in_data != expected_meta[0]) begin
          fail($sformatf("metadata entry %h, expected %h", meta_in_data, expected_meta[0]));
        end
        void'(expected_meta.pop_front());
      end
    end

    // A look answers for the entry at the distance asked one cycle earlier, which a take in that cycle moved one closer.
    // Each is checked against the front when that entry is taken.
    if (look_valid && !drop && !(asked_distance == 7'd0 && asked_taken)) begin
      looks.push_back('{block: look_block, remaining: int'(asked_distance) - int'(asked_taken)});
      if (asked_distance > 7'd40) begin
        looks_far++;
      end
    end
    if (wbq_valid && wbq_ready) begin
      for (int i = looks.size() - 1; i >= 0; i--) begin
        if (looks[i].remaining == 0) begin
          if (looks[i].block != wbq_block) begin
            fail($sformatf("look-ahead gave block %h, the entry taken at its place is %h", looks[i].block, wbq_block));
          end
          looks_checked++;
          looks.delete(i);
        end else begin
          looks[i].remaining--;
        end
      end
    end
    asked_distance = look_distance;
    asked_taken = wbq_valid && wbq_ready;
    look_distance <= 7'($urandom_range(0, 64));

    // Writebacks taken by the counter cache
    if (wbq_valid && wbq_ready) begin
      taken_log.push_back({wbq_block, wbq_first, wbq_count});
      if (wbq_count == 3'd0 || wbq_count > 3'd4 || {1'b0, wbq_first} + wbq_count > 3'd4) begin
        fail($sformatf("bad writeback first %0d count %0d", wbq_first, wbq_count));
      end
      for (int i = 0; i < int'(wbq_count); i++) begin
        if (expected_requests.size() == 0) begin
          fail("writeback without an accepted sector");
          break;
        end
        if (expected_requests[0].block != wbq_block || expected_requests[0].sector != wbq_first + 2'(i)) begin
          fail($sformatf("writeback %h.%0d+%0d does not match sector %h.%0d", wbq_block, wbq_first, wbq_count,
                         expected_requests[0].block, expected_requests[0].sector));
        end
        void'(expected_requests.pop_front());
      end
    end

    // Sector buffer pushes and pops
    if (sb_push_valid && sb_push_ready) begin
      buffered_sectors++;
    end
    if (popped_last) begin
      if (expected_data.size() == 0) begin
        fail("pop without an accepted sector");
      end else begin
        if (sb_pop_data != expected_data[0]) begin
          fail($sformatf("popped %h, expected %h", sb_pop_data, expected_data[0]));
        end
        void'(expected_data.pop_front());
      end
    end
    popped_last = sb_pop;
    if (sb_pop) begin
      buffered_sectors--;
    end

    // Resolved queue in and out
    if (res_valid) begin
      expected_resolved.push_back({res_block, res_first, res_count, res_source, res_merge, res_counter});
    end
    if (rq_valid && rq_ready) begin
      if (expected_resolved.size() == 0) begin
        fail("unexpected resolved entry");
      end else begin
        if ({rq_block, rq_first, rq_count, rq_source, rq_merge, rq_counter} != expected_resolved[0]) begin
          fail("resolved entry out of order or corrupted");
        end
        void'(expected_resolved.pop_front());
      end
    end
    if (rq_free > 4'(pwe_pkg::RESOLVED_DEPTH) || int'(rq_free) != pwe_pkg::RESOLVED_DEPTH - int'(u_ingress.resolved_used_q)) begin
      fail($sformatf("rq_free %0d does not match the occupancy", rq_free));
    end

    // Free slot under each write pointer
    if (u_ingress.request_valid_q && u_ingress.queue_q.store_used > 6'd62) begin
      fail("sector request held while the writeback store is full");
    end
    if (res_valid && u_ingress.resolved_head_valid_q && u_ingress.held_used_q > 3'd6) begin
      fail("result arrived while every held entry is in use");
    end

    // Occupancy limits
    if (u_ingress.queue_q.queue_used > 7'd64) begin
      fail("writeback queue holds more than 64 entries");
    end
    if (sb_free > 9'd256) begin
      fail("sector buffer free count above 256");
    end

    // Coverage
    if (wbq_valid && wbq_ready && wbq_count > 3'd1) begin
      merged_writebacks++;
    end
    if (u_ingress.queue_q.queue_used == 7'd64) begin
      queue_full_cycles++;
    end
    if (sb_free == 9'd0) begin
      buffer_full_cycles++;
    end
    if (rq_free == 4'd0) begin
      resolved_full_cycles++;
    end
    if (sb_push_valid && !sb_push_ready) begin
      push_stall_cycles++;
    end

    hold_last = hold_streams;
    sector_taken = cmp_sec_valid && cmp_sec_ready;
    meta_taken = cmp_meta_valid && cmp_meta_ready;
  endtask

  // Random drivers
  int           sector_percent = 0;
  int           meta_percent = 0;
  int           wbq_percent = 0;
  int           pop_percent = 0;
  int           result_percent = 0;
  int           rq_percent = 0;
  int           meta_ready_percent = 0;
  int           sectors_to_send = 0;
  int           entries_to_send = 0;
  logic [33:0]  stream_block = 34'h1000;
  logic [1:0]   stream_sector = 2'd0;

  function automatic logic [39:0] next_sector_address();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 60 && stream_sector != 2'd3) begin
      stream_sector = stream_sector + 2'd1;
    end else if (choice < 80) begin
      stream_block = stream_block + 34'd1;
      stream_sector = 2'd0;
    end else begin
      stream_block = 34'h1000 + 34'($urandom_range(0, 15));
      stream_sector = 2'($urandom_range(0, 3));
    end
    return {stream_block, stream_sector, 4'($urandom_range(0, 15))};
  endfunction

  function automatic logic [127:0] random_sector();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always @(posedge clk) begin
    #1;

    // Sector source holds valid until accepted
    if (sector_percent != 0) begin
      if (cmp_sec_valid && sector_taken) begin
        cmp_sec_valid <= 1'b0;
      end
      if ((!cmp_sec_valid || sector_taken) && sectors_to_send > 0
          && $urandom_range(1, 100) <= sector_percent) begin
        cmp_sec_valid <= 1'b1;
        cmp_sec_addr <= next_sector_address();
        cmp_sec_data <= random_sector();
        sectors_to_send--;
      end
    end

    // Metadata source
    if (meta_percent != 0) begin
      if (cmp_meta_valid && meta_taken) begin
        cmp_meta_valid <= 1'b0;
      end
      if ((!cmp_meta_valid || meta_taken) && entries_to_send > 0
          && $urandom_range(1, 100) <= meta_percent) begin
        cmp_meta_valid <= 1'b1;
        cmp_meta_data <= $urandom();
        entries_to_send--;
      end
    end

    // Consumers
    if (wbq_percent != 0) begin
      wbq_ready <= $urandom_range(1, 100) <= wbq_percent;
    end
    if (meta_ready_percent != 0) begin
      meta_in_ready <= $urandom_range(1, 100) <= meta_ready_percent;
    end
    if (rq_percent != 0) begin
      rq_ready <= $urandom_range(1, 100) <= rq_percent;
    end

    // Write-out pops only what the buffer holds
    if (pop_percent != 0) begin
      sb_pop <= buffered_sectors > 0 && $urandom_range(1, 100) <= pop_percent;
    end

    // Counter cache results respect rq_free
    if (result_percent != 0) begin
      if (rq_free != 4'd0 && $urandom_range(1, 100) <= result_percent) begin
        res_valid <= 1'b1;
        res_block <= 34'({$urandom(), $urandom()});
        res_first <= 2'($urandom());
        res_count <= 3'($urandom_range(1, 4));
        res_source <= 1'($urandom());
        res_merge <= 1'($urandom());
        res_counter <= 56'({$urandom(), $urandom()});
      end else begin
        res_valid <= 1'b0;
      end
    end
  end

  // Directed test tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic send_sector(input logic [39:0] address, input logic [127:0] data);
    cmp_sec_valid = 1'b1;
    cmp_sec_addr = address;
    cmp_sec_data = data;
    do begin
      @(posedge clk);
      #1;
    end while (!sector_taken);
    cmp_sec_valid = 1'b0;
  endtask

  task automatic send_entry(input logic [31:0] data);
    cmp_meta_valid = 1'b1;
    cmp_meta_data = data;
    do begin
      @(posedge clk);
      #1;
    end while (!meta_taken);
    cmp_meta_valid = 1'b0;
  endtask

  task automatic send_result(input logic [33:0] block, input logic [55:0] counter);
    res_valid = 1'b1;
    res_block = block;
    res_first = 2'd0;
    res_count = 3'd4;
    res_source = 1'b0;
    res_merge = 1'b0;
    res_counter = counter;
    @(posedge clk);
    #1;
    res_valid = 1'b0;
  endtask

  task automatic expect_taken(input logic [33:0] block, input logic [1:0] first, input logic [2:0] count);
    if (taken_log.size() == 0) begin
      fail($sformatf("missing writeback %h.%0d+%0d", block, first, count));
    end else begin
      if (taken_log[0] != {block, first, count}) begin
        fail($sformatf("writeback %h.%0d+%0d, expected %h.%0d+%0d", taken_log[0].block, taken_log[0].first,
                       taken_log[0].count, block, first, count));
      end
      void'(taken_log.pop_front());
    end
  endtask

  task automatic drain_all();
    int timeout;
    wbq_ready = 1'b1;
    rq_ready = 1'b1;
    meta_in_ready = 1'b1;
    timeout = 0;
    while ((expected_requests.size() != 0 || expected_resolved.size() != 0 || expected_meta.size() != 0
           || buffered_sectors != 0) && timeout < 2000) begin
      sb_pop = buffered_sectors > 0;
      @(posedge clk);
      #1;
      timeout++;
    end
    sb_pop = 1'b0;
    wait_cycles(2);
    if (timeout >= 2000) begin
      fail("drain did not finish");
    end
  endtask

  // Test sequence
  initial begin
    int accepted_before;
    int edge_of_accept;

    // Reset, ports held low
    $display("pwe_ingress_tb: reset");
    wait_cycles(4);
    if (cmp_sec_ready || cmp_meta_ready) begin
      fail("ready high during reset");
    end
    rst_n = 1'b1;
    wait_cycles(3);
    if (cmp_sec_ready || cmp_meta_ready) begin
      fail("ready high while streams are held");
    end
    if (!ingress_idle) begin
      fail("not idle after reset");
    end
    if (sb_free != 9'd256 || rq_free != 4'(pwe_pkg::RESOLVED_DEPTH)) begin
      fail("free counts wrong after reset");
    end
    hold_streams = 1'b0;
    wait_cycles(2);
    if (!cmp_sec_ready || !cmp_meta_ready) begin
      fail("ready low after the hold was released");
    end

    // Queue bypass on an isolated sector
    $display("pwe_ingress_tb: writeback queue bypass");
    wbq_ready = 1'b1;
    cmp_sec_valid = 1'b1;
    cmp_sec_addr = 40'h12_3456_7890;
    cmp_sec_data = 128'h1;
    @(posedge clk);
    #1;
    if (!sector_taken) begin
      fail("sector not accepted on an idle port");
    end
    edge_of_accept = cycle;
    cmp_sec_valid = 1'b0;
    if (!wbq_valid || wbq_block != 34'(40'h12_3456_7890 >> 6) || wbq_first != 2'd1 || wbq_count != 3'd1) begin
      fail("sector accepted at edge 0 is not on wbq_* in the following cycle");
    end
    @(posedge clk);
    #1;
    if (cycle - edge_of_accept != 1 || taken_log.size() != 1) begin
      fail("bypass timing");
    end
    expect_taken(34'(40'h12_3456_7890 >> 6), 2'd1, 3'd1);
    $display("pwe_ingress_tb: sector accepted at edge %0d taken by the counter cache at edge %0d", edge_of_accept,
             edge_of_accept + 1);
    sb_pop = 1'b1;
    wait_cycles(1);
    sb_pop = 1'b0;
    wait_cycles(2);

    // Merging at the tail
    $display("pwe_ingress_tb: merging");
    wbq_ready = 1'b0;
    send_sector({34'h100, 2'd0, 4'h0}, 128'h10);
    send_sector({34'h100, 2'd1, 4'h0}, 128'h11);
    send_sector({34'h100, 2'd2, 4'h0}, 128'h12);
    send_sector({34'h100, 2'd3, 4'h0}, 128'h13);
    send_sector({34'h101, 2'd1, 4'h0}, 128'h14);
    send_sector({34'h101, 2'd2, 4'h0}, 128'h15);
    send_sector({34'h102, 2'd0, 4'h0}, 128'h16);
    send_sector({34'h102, 2'd2, 4'h0}, 128'h17);
    send_sector({34'h103, 2'd3, 4'h0}, 128'h18);
    send_sector({34'h104, 2'd0, 4'h0}, 128'h19);
    send_sector({34'h100, 2'd0, 4'h0}, 128'h1a);
    wait_cycles(3);
    wbq_ready = 1'b1;
    wait_cycles(10);
    expect_taken(34'h100, 2'd0, 3'd4);
    expect_taken(34'h101, 2'd1, 3'd2);
    expect_taken(34'h102, 2'd0, 3'd1);
    expect_taken(34'h102, 2'd2, 3'd1);
    expect_taken(34'h103, 2'd3, 3'd1);
    expect_taken(34'h104, 2'd0, 3'd1);
    expect_taken(34'h100, 2'd0, 3'd1);
    drain_all();

    // No merge into a tail that the counter cache takes in the same cycle
    $display("pwe_ingress_tb: no merge into a tail being taken");
    wbq_ready = 1'b0;
    send_sector({34'h200, 2'd0, 4'h0}, 128'h20);
    wait_cycles(2);
    send_sector({34'h200, 2'd1, 4'h0}, 128'h21);
    wbq_ready = 1'b1;
    wait_cycles(3);
    expect_taken(34'h200, 2'd0, 3'd1);
    expect_taken(34'h200, 2'd1, 3'd1);
    drain_all();

    // Merge into a head that is not taken, and into a store tail popped into the head
    $display("pwe_ingress_tb: merge while the head moves");
    wbq_ready = 1'b0;
    send_sector({34'h300, 2'd0, 4'h0}, 128'h30);
    send_sector({34'h301, 2'd0, 4'h0}, 128'h31);
    send_sector({34'h301, 2'd1, 4'h0}, 128'h32);
    wbq_ready = 1'b1;
    wait_cycles(4);
    expect_taken(34'h300, 2'd0, 3'd1);
    expect_taken(34'h301, 2'd0, 3'd2);
    drain_all();

    // Writeback queue full
    $display("pwe_ingress_tb: writeback queue full");
    wbq_ready = 1'b0;
    accepted_before = accepted_sectors;
    cmp_sec_valid = 1'b1;
    for (int i = 0; i < 100; i++) begin
      cmp_sec_addr = {34'h400 + 34'(2 * i), 2'd0, 4'h0};
      cmp_sec_data = 128'(i);
      @(posedge clk);
      #1;
      if (!sector_taken) begin
        i--;
      end
      if (cycle > last_accept_cycle + 20) begin
        break;
      end
    end
    cmp_sec_valid = 1'b0;
    wait_cycles(4);
    $display("pwe_ingress_tb: %0d single-sector writebacks held, queue %0d", accepted_sectors - accepted_before,
             u_ingress.queue_q.queue_used);
    if (accepted_sectors - accepted_before != 64 || u_ingress.queue_q.queue_used != 7'd64) begin
      fail("writeback queue does not hold exactly 64 entries when full");
    end
    drain_all();

    // Sector buffer full
    $display("pwe_ingress_tb: sector buffer full");
    wbq_ready = 1'b1;
    accepted_before = accepted_sectors;
    cmp_sec_valid = 1'b1;
    for (int i = 0; i < 400; i++) begin
      cmp_sec_addr = {34'h800 + 34'(i / 4), 2'(i), 4'h0};
      cmp_sec_data = {96'h5ec, 32'(i)};
      @(posedge clk);
      #1;
      if (!sector_taken) begin
        i--;
      end
      if (cycle > last_accept_cycle + 20) begin
        break;
      end
    end
    cmp_sec_valid = 1'b0;
    wait_cycles(4);
    $display("pwe_ingress_tb: %0d sectors held, sector buffer free %0d", accepted_sectors - accepted_before, sb_free);
    if (accepted_sectors - accepted_before != 256 || sb_free != 9'd0) begin
      fail("sector buffer does not hold exactly 256 sectors when full");
    end
    drain_all();

    // Resolved queue bypass
    $display("pwe_ingress_tb: resolved queue bypass");
    rq_ready = 1'b1;
    res_valid = 1'b1;
    res_block = 34'h3_0000_0001;
    res_first = 2'd0;
    res_count = 3'd4;
    res_counter = 56'h77;
    #1;
    if (!rq_valid || rq_block != res_block || rq_counter != res_counter) begin
      fail("result not presented on rq_* in its own cycle");
    end
    @(posedge clk);
    #1;
    res_valid = 1'b0;
    #1;
    if (rq_free != 4'(pwe_pkg::RESOLVED_DEPTH) || rq_valid) begin
      fail($sformatf("bypassed result was stored, rq_free %0d", rq_free));
    end
    wait_cycles(2);

    // Resolved queue full
    $display("pwe_ingress_tb: resolved queue fills to %0d", pwe_pkg::RESOLVED_DEPTH);
    rq_ready = 1'b0;
    for (int i = 0; i < pwe_pkg::RESOLVED_DEPTH; i++) begin
      send_result(34'h5000 + 34'(i), 56'(i));
    end
    if (rq_free != 4'd0) begin
      fail($sformatf("rq_free %0d after %0d results", rq_free, pwe_pkg::RESOLVED_DEPTH));
    end
    drain_all();

    // Hold and idle
    $display("pwe_ingress_tb: hold_streams");
    cmp_sec_valid = 1'b1;
    cmp_sec_addr = {34'h900, 2'd0, 4'h0};
    cmp_meta_valid = 1'b1;
    cmp_meta_data = 32'h0001_2304;
    hold_streams = 1'b1;
    @(posedge clk);
    #1;
    if (cmp_sec_valid && !cmp_sec_ready) begin
      cmp_sec_valid = 1'b0;
    end
    if (cmp_meta_valid && !cmp_meta_ready) begin
      cmp_meta_valid = 1'b0;
    end
    @(posedge clk);
    #1;
    cmp_sec_valid = 1'b0;
    cmp_meta_valid = 1'b0;
    if (cmp_sec_ready || cmp_meta_ready) begin
      fail("ready still high a cycle after hold_streams");
    end
    drain_all();
    if (!ingress_idle) begin
      fail("not idle after draining under hold");
    end
    hold_streams = 1'b0;
    wait_cycles(2);

    // Drop under a halt
    $display("pwe_ingress_tb: drop");
    wbq_ready = 1'b0;
    rq_ready = 1'b0;
    send_sector({34'hA00, 2'd0, 4'h0}, 128'hA0);
    send_sector({34'hA00, 2'd1, 4'h0}, 128'hA1);
    send_sector({34'hA00, 2'd2, 4'h0}, 128'hA2);
    send_sector({34'hA01, 2'd3, 4'h0}, 128'hA3);
    send_sector({34'hA02, 2'd0, 4'h0}, 128'hA4);
    send_sector({34'hA02, 2'd1, 4'h0}, 128'hA5);
    send_sector({34'hA03, 2'd2, 4'h0}, 128'hA6);
    // Leave one entry of the resolved queue free
    for (int i = 0; i < pwe_pkg::RESOLVED_DEPTH - 1; i++) begin
      send_result(34'h6000 + 34'(i), 56'(i));
    end
    meta_in_ready = 1'b0;
    send_entry(32'h0000_a001);
    send_entry(32'h0000_a002);
    hold_streams = 1'b1;
    wait_cycles(3);
    drop = 1'b1;
    #1;
    $display("pwe_ingress_tb: ingress_dropped %0d", ingress_dropped);
    if (ingress_dropped != 7'(4 + pwe_pkg::RESOLVED_DEPTH - 1)) begin
      fail($sformatf("ingress_dropped %0d, expected 4 writebacks and %0d results", ingress_dropped, pwe_pkg::RESOLVED_DEPTH - 1));
    end
    @(posedge clk);
    #1;
    drop = 1'b0;
    expected_requests.delete();
    expected_data.delete();
    expected_resolved.delete();
    expected_meta.delete();
    buffered_sectors = 0;
    if (wbq_valid || rq_valid || meta_in_valid || sb_free != 9'd256 || !ingress_idle) begin
      fail("queues not empty after drop");
    end
    hold_streams = 1'b0;
    wbq_ready = 1'b1;
    rq_ready = 1'b1;
    wait_cycles(2);

    // Random traffic
    $display("pwe_ingress_tb: random traffic");
    sectors_to_send = 20000;
    entries_to_send = 6000;
    sector_percent = 70;
    meta_percent = 30;
    wbq_percent = 40;
    pop_percent = 35;
    result_percent = 30;
    rq_percent = 50;
    meta_ready_percent = 60;
    for (int round = 1; sectors_to_send > 0 || entries_to_send > 0; round++) begin
      wait_cycles(200);
      hold_streams = $urandom_range(0, 9) == 0;
      if (round % 50 == 0) begin
        $display("pwe_ingress_tb: %0d sectors and %0d entries accepted", accepted_sectors, accepted_entries);
      end
    end
    hold_streams = 1'b0;
    wait_cycles(50);
    sector_percent = 0;
    meta_percent = 0;
    wbq_percent = 0;
    pop_percent = 0;
    result_percent = 0;
    rq_percent = 0;
    meta_ready_percent = 0;
    res_valid = 1'b0;
    wait_cycles(2);
    cmp_sec_valid = 1'b0;
    cmp_meta_valid = 1'b0;
    hold_streams = 1'b1;
    drain_all();
    if (!ingress_idle) begin
      fail("not idle after the random run");
    end
    $display("pwe_ingress_tb: merged writebacks %0d, cycles with queue full %0d, buffer full %0d, resolved full %0d, push stalled %0d",
             merged_writebacks, queue_full_cycles, buffer_full_cycles, resolved_full_cycles, push_stall_cycles);
    $display("pwe_ingress_tb: %0d looks ahead checked at the front, %0d of them more than 40 entries back, %0d left",
             looks_checked, looks_far, looks.size());
    if (looks_checked == 0 || looks_far == 0 || looks.size() != 0) begin
      fail("look-ahead port not exercised deep into the queue, or a look never reached the front");
    end

    // Ready falls at the first edge in reset
    // The top level gates both ready outputs with its port reset, so the registers alone may stay high until the edge.
    $display("pwe_ingress_tb: reset in mid-traffic");
    hold_streams = 1'b0;
    wait_cycles(2);
    cmp_sec_valid = 1'b1;
    cmp_sec_addr = {34'hB00, 2'd0, 4'h0};
    #2;
    rst_n = 1'b0;
    #1;
    if (!cmp_sec_ready || !cmp_meta_ready) begin
      fail("ready fell before the first edge in reset");
    end
    @(posedge clk);
    #1;
    if (cmp_sec_ready || cmp_meta_ready) begin
      fail("ready still high after an edge in reset");
    end
    cmp_sec_valid = 1'b0;
    wait_cycles(3);
    if (wbq_valid || rq_valid || sb_push_valid || meta_in_valid) begin
      fail("valid outputs high in reset");
    end

    // Summary
    $display("pwe_ingress_tb: %0d sectors and %0d entries accepted", accepted_sectors, accepted_entries);
    if (errors != 0) begin
      $fatal(1, "FAIL pwe_ingress_tb: %0d errors", errors);
    end
    $display("PASS pwe_ingress_tb");
    $finish;
  end

endmodule
