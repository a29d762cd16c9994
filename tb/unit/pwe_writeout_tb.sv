// Write-out unit testbench

module pwe_writeout_tb;

  import pwe_pkg::*;

  // Address regions, by 64-byte block
  localparam bit [33:0] DATA_BASE = 34'h0_0010_0000;
  localparam bit [33:0] META_BASE = 34'h0_0020_0000;
  localparam bit [33:0] COUNTER_BASE = 34'h0_0030_0000;
  localparam int REGION_DATA = 0;
  localparam int REGION_META = 1;
  localparam int REGION_COUNTER = 2;
  localparam int WATCHDOG_EDGES = 400000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   edge_count = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  // Unit ports
  logic         scan_en = 1'b0;
  logic         halted;
  logic         wo_idle;
  logic         wo_quiet;
  logic         wo_error;
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_source;
  logic [33:0]  desc_block;
  logic [1:0]   desc_first;
  logic [2:0]   desc_count;
  logic         desc_merge;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         sb_pop;
  logic [127:0] sb_pop_data;
  logic         stage_write;
  logic [2:0]   stage_index;
  logic [63:0]  stage_word;
  logic [15:0]  stage_mask;
  logic         stage_free;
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
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  pwe_writeout dut (.*);

  // Transactions
  typedef struct packed {
    bit        meta;
    bit        merge;
    bit [33:0] block;
    bit [1:0]  first;
    bit [2:0]  count;
  } desc_t;

  typedef struct packed {
    bit [15:0]      mask;
    bit [7:0][63:0] rows;
  } line_t;

  typedef struct packed {
    bit [39:0]       addr;
    bit [3:0][127:0] beats;
  } counter_line_t;

  typedef struct packed {
    bit [39:0] addr;
    bit        expect_error;
  } fill_t;

  typedef struct packed {
    bit [39:0] addr;
    bit [7:0]  len;
  } aw_t;

  typedef struct packed {
    bit [127:0] data;
    bit         last;
  } w_t;

  typedef struct packed {
    bit [39:0] addr;
    bit [31:0] due;
    bit        error;
  } b_t;

  typedef struct packed {
    bit [39:0]       addr;
    bit [31:0]       due;
    bit              error;
    bit [3:0][127:0] data;
  } r_t;

  // Stimulus lists
  desc_t         desc_list [$];
  bit [127:0]    ks_list [$];
  int            ks_released;
  bit [127:0]    sb_list [$];
  line_t         stage_list [$];
  counter_line_t cwb_list [$];
  fill_t         fill_list [$];

  // Memory, expected memory and expected data order
  bit [127:0]      mem [bit [35:0]];
  bit [127:0]      expect_mem [bit [35:0]];
  bit              written [bit [35:0]];
  bit [39:0]       data_order [$];
  bit [3:0][127:0] cwb_latest [bit [33:0]];
  int              cwb_unanswered [bit [33:0]];
  int              cwb_unanswered_total;
  bit              b_error_inject [bit [39:0]];
  bit              r_error_inject [bit [39:0]];

  // Knobs
  int aw_ready_pct;
  int w_ready_pct;
  int ar_ready_pct;
  int b_latency;
  int r_latency;
  int ks_gap_pct;
  int desc_gap_pct;
  int cwb_gap_pct;
  int fill_gap_pct;
  int fill_cancel_pct;
  bit ks_hold;
  bit halt_phase;

  // Statistics and events
  int outstanding;
  int outstanding_max;
  int cwb_unanswered_max;
  int fill_held_cycles;
  int sectors_written;
  int lines_written;
  int merges_read;
  int fills_done;
  int fills_cancelled;
  int ks_present_edge;
  int ks_take_edge;
  int aw_first_edge;
  int w_first_edge;
  int error_responses;
  int error_pulses;
  int error_edge;
  int first_pulse_edge;
  int halt_countdown;
  int stage_started;
  int stage_freed;
  int since_reset;

  // Driver state
  counter_line_t   cwb_current;
  int              cwb_k;
  line_t           stage_current;
  int              stage_order [8];
  int              stage_k;
  bit              stage_free_previous;
  fill_t           fill_current;
  int              fill_state;
  int              fill_beat_count;
  bit              fill_current_index;
  bit              fill_expect_error;
  bit [3:0][127:0] fill_expect;
  aw_t             aw_fifo [$];
  w_t              w_fifo [$];
  b_t              b_fifo [$];
  r_t              r_fifo [$];
  int              r_beat;
  int              b_last_due;
  bit              aw_stalled;
  aw_t             aw_saved;
  bit              w_stalled;
  w_t              w_saved;
  bit              ar_stalled;
  bit              ar_stalled_before;
  bit [39:0]       ar_saved;

  function automatic bit [127:0] random_sector();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int region(bit [33:0] block);
    if (block >= COUNTER_BASE) begin
      return REGION_COUNTER;
    end
    if (block >= META_BASE) begin
      return REGION_META;
    end
    return REGION_DATA;
  endfunction

  function automatic bit [127:0] entry_bits(bit [3:0] mask);
    bit [127:0] bits;
    for (int e = 0; e < 4; e++) begin
      bits[32*e +: 32] = {32{mask[e]}};
    end
    return bits;
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR [edge %0d] %s", edge_count, message);
  endtask

  // Build writebacks and their expected memory image
  task automatic add_data(bit [33:0] block, bit [1:0] first, bit [2:0] count);
    desc_t      desc;
    bit [39:0]  addr;
    bit [127:0] plain;
    bit [127:0] key;

    desc.meta = 1'b0;
    desc.merge = 1'b0;
    desc.block = block;
    desc.first = first;
    desc.count = count;
    desc_list.push_back(desc);
    for (int i = 0; i < int'(count); i++) begin
      addr = {block, 2'(first + 2'(i)), 4'd0};
      plain = random_sector();
      key = random_sector();
      sb_list.push_back(plain);
      ks_list.push_back(key);
      expect_mem[addr[39:4]] = plain ^ key;
      data_order.push_back(addr);
    end
  endtask

  task automatic add_meta(bit [33:0] block, bit merge, bit [15:0] mask);
    desc_t            desc;
    line_t            line;
    bit [3:0][127:0]  old_key;
    bit [3:0][127:0]  new_key;
    bit [127:0]       plain;
    bit [127:0]       keep;
    bit [127:0]       merged;
    bit [35:0]        key_index;

    line.mask = mask;
    for (int r = 0; r < 8; r++) begin
      line.rows[r] = {$urandom, $urandom};
    end
    stage_list.push_back(line);
    desc.meta = 1'b1;
    desc.merge = merge;
    desc.block = block;
    desc.first = 2'd0;
    desc.count = 3'd4;
    desc_list.push_back(desc);
    for (int s = 0; s < 4; s++) begin
      old_key[s] = random_sector();
      new_key[s] = random_sector();
    end
    if (merge) begin
      for (int s = 0; s < 4; s++) begin
        ks_list.push_back(old_key[s]);
      end
    end
    for (int s = 0; s < 4; s++) begin
      ks_list.push_back(new_key[s]);
    end
    for (int s = 0; s < 4; s++) begin
      key_index = {block, 2'(s)};
      plain = {line.rows[2*s+1], line.rows[2*s]};
      keep = entry_bits(mask[4*s +: 4]);
      merged = plain & keep;
      if (merge) begin
        if (!expect_mem.exists(key_index)) begin
          expect_mem[key_index] = random_sector();
          mem[key_index] = expect_mem[key_index];
        end
        merged = merged | ((expect_mem[key_index] ^ old_key[s]) & ~keep);
      end
      expect_mem[key_index] = merged ^ new_key[s];
    end
  endtask

  task automatic add_counter_line(bit [33:0] block);
    counter_line_t line;

    line.addr = {block, 6'd0};
    for (int b = 0; b < 4; b++) begin
      line.beats[b] = random_sector();
      expect_mem[{block, 2'(b)}] = line.beats[b];
    end
    cwb_list.push_back(line);
  endtask

  task automatic add_fill(bit [33:0] block, bit expect_error);
    fill_t fill;

    for (int b = 0; b < 4; b++) begin
      if (!mem.exists({block, 2'(b)})) begin
        mem[{block, 2'(b)}] = random_sector();
      end
    end
    fill.addr = {block, 6'd0};
    fill.expect_error = expect_error;
    fill_list.push_back(fill);
  endtask

  // Check channel stability and the standing rules
  task automatic check_protocol();
    // A reset may drop a stalled request
    if (!rst_n) begin
      aw_stalled = 1'b0;
      w_stalled = 1'b0;
      ar_stalled = 1'b0;
    end
    if (aw_stalled && !(axi_awvalid && axi_awaddr == aw_saved.addr && axi_awlen == aw_saved.len)) begin
      fail("AW changed or dropped before it was accepted");
    end
    if (w_stalled && !(axi_wvalid && axi_wdata == w_saved.data && axi_wlast == w_saved.last)) begin
      fail("W changed or dropped before it was accepted");
    end
    if (ar_stalled && !(axi_arvalid && axi_araddr == ar_saved)) begin
      fail("AR changed or dropped before it was accepted");
    end
    aw_stalled = axi_awvalid && !axi_awready;
    aw_saved.addr = axi_awaddr;
    aw_saved.len = axi_awlen;
    w_stalled = axi_wvalid && !axi_wready;
    w_saved.data = axi_wdata;
    w_saved.last = axi_wlast;
    ar_stalled = axi_arvalid && !axi_arready;
    ar_saved = axi_araddr;

    if (rst_n && since_reset >= 2 && !(axi_bready && axi_rready)) begin
      fail("bready or rready low out of reset");
    end
    // A push started at the previous edge is not yet in the unit
    if (!halt_phase && cwb_free && cwb_unanswered_total - (cwb_k == 1 ? 1 : 0) >= COUNTER_WRITEBACKS) begin
      fail($sformatf("cwb_free high with %0d counter writebacks unanswered", cwb_unanswered_total));
    end
    if (fill_valid && !fill_ready) begin
      fill_held_cycles++;
    end
    if (!halt_phase && fill_valid && fill_ready && cwb_unanswered.exists(fill_addr[39:6]) && cwb_unanswered[fill_addr[39:6]] > 0) begin
      fail("fill accepted while a counter writeback to its line is unanswered");
    end
    if (axi_awvalid && aw_first_edge < 0) begin
      aw_first_edge = edge_count;
    end
    if (axi_wvalid && w_first_edge < 0) begin
      w_first_edge = edge_count;
    end
  endtask

  // Descriptors from the dispatcher, which stops when halted
  task automatic drive_descriptors();
    desc_t desc;

    if (desc_valid && desc_ready) begin
      desc = desc_list.pop_front();
      ks_released += desc.meta ? (desc.merge ? 8 : 4) : int'(desc.count);
    end
    if (!desc_valid || desc_ready) begin
      if (desc_list.size() != 0 && !halted && !chance(desc_gap_pct)) begin
        desc = desc_list[0];
        desc_valid <= 1'b1;
        desc_source <= desc.meta;
        desc_merge <= desc.merge;
        desc_block <= desc.block;
        desc_first <= desc.first;
        desc_count <= desc.count;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  endtask

  // Keystream in job order; a halt keeps only the three blocks already in the engines
  task automatic drive_keystream();
    if (ks_valid && ks_ready) begin
      void'(ks_list.pop_front());
      ks_released--;
      ks_take_edge = edge_count;
    end
    if (halted && ks_released > ENGINES) begin
      ks_released = ENGINES;
    end
    if (!ks_valid || ks_ready) begin
      if (ks_released > 0 && !ks_hold && !chance(ks_gap_pct)) begin
        ks_valid <= 1'b1;
        ks_data <= ks_list[0];
        ks_present_edge = edge_count;
      end else begin
        ks_valid <= 1'b0;
      end
    end
  endtask

  // Sector buffer with one cycle of read latency and nothing held after it
  task automatic drive_sector_buffer();
    if (sb_pop) begin
      if (sb_list.size() == 0) begin
        fail("sector buffer popped while empty");
      end else begin
        sb_pop_data <= sb_list.pop_front();
      end
      if (halt_phase && error_edge >= 0 && edge_count >= error_edge + 1) begin
        fail("sector buffer popped after the error");
      end
    end else begin
      sb_pop_data <= random_sector();
    end
  endtask

  // Metadata assembly copy, eight rows in random order with gaps
  task automatic drive_staging();
    bit [2:0] pick;
    int       swap;

    if (stage_free && !stage_free_previous) begin
      stage_freed++;
    end
    if (stage_k >= 2 && stage_k < 8 && stage_free && !halt_phase) begin
      fail("stage_free high while the line is being copied");
    end
    stage_free_previous = stage_free;
    stage_write <= 1'b0;
    if (stage_k == 8 && stage_free && stage_started == stage_freed && stage_list.size() != 0 && !halted) begin
      stage_current = stage_list.pop_front();
      for (int r = 0; r < 8; r++) begin
        stage_order[r] = r;
      end
      for (int r = 7; r > 0; r--) begin
        pick = 3'($urandom_range(r));
        swap = stage_order[r];
        stage_order[r] = stage_order[pick];
        stage_order[pick] = swap;
      end
      stage_k = 0;
      stage_started++;
    end
    if (stage_k < 8 && (stage_k == 0 || !chance(20))) begin
      stage_write <= 1'b1;
      stage_index <= 3'(stage_order[stage_k]);
      stage_word <= stage_current.rows[stage_order[stage_k]];
      stage_mask <= stage_current.mask;
      stage_k++;
    end
  endtask

  // Counter cache writebacks, four beats on consecutive cycles
  task automatic drive_counter_lines();
    bit [33:0] line;

    cwb_beat_valid <= 1'b0;
    if (cwb_k < 4) begin
      cwb_beat_valid <= 1'b1;
      cwb_addr <= cwb_current.addr;
      cwb_beat_data <= cwb_current.beats[cwb_k];
      cwb_k++;
    end else if (cwb_free && cwb_list.size() != 0 && !halted && !chance(cwb_gap_pct)) begin
      cwb_current = cwb_list.pop_front();
      line = cwb_current.addr[39:6];
      cwb_latest[line] = cwb_current.beats;
      if (!cwb_unanswered.exists(line)) begin
        cwb_unanswered[line] = 0;
      end
      cwb_unanswered[line]++;
      cwb_unanswered_total++;
      if (cwb_unanswered_total > cwb_unanswered_max) begin
        cwb_unanswered_max = cwb_unanswered_total;
      end
      cwb_beat_valid <= 1'b1;
      cwb_addr <= cwb_current.addr;
      cwb_beat_data <= cwb_current.beats[0];
      cwb_k = 1;
    end
  endtask

  // Counter cache fills, one at a time, each for a random register. A fill can be cancelled while its read is on the bus,
  // after which none of its beats may arrive.
  task automatic drive_fills();
    bit [33:0] line;

    fill_cancel <= 2'b00;
    if (fill_valid && fill_ready) begin
      line = fill_addr[39:6];
      if (cwb_latest.exists(line)) begin
        fill_expect = cwb_latest[line];
      end else begin
        for (int b = 0; b < 4; b++) begin
          fill_expect[b] = mem[{line, 2'(b)}];
        end
      end
      fill_expect_error = fill_current.expect_error || (error_edge >= 0 && edge_count >= error_edge + 1);
      fill_state = 2;
      fill_beat_count = 0;
      fill_valid <= 1'b0;
    end
    if (fill_beat_valid) begin
      if (fill_state == 3) begin
        // A beat in the cycle of the cancel is still delivered, and the cache ignores it
      end else if (fill_state != 2) begin
        fail("fill beat without a fill");
      end else if (fill_beat_index != fill_current_index) begin
        fail($sformatf("fill beat for register %0d, expected %0d", fill_beat_index, fill_current_index));
      end else begin
        if (fill_beat_error != fill_expect_error) begin
          fail($sformatf("fill beat error %0b, expected %0b", fill_beat_error, fill_expect_error));
        end
        if (!fill_expect_error && fill_beat_data != fill_expect[fill_beat_count]) begin
          fail($sformatf("fill of %h beat %0d is %h, expected %h", fill_current.addr, fill_beat_count, fill_beat_data,
                         fill_expect[fill_beat_count]));
        end
        fill_beat_count++;
        if (fill_beat_count == 4) begin
          fill_state = 0;
          fills_done++;
        end
      end
    end
    if (fill_state == 3) begin
      fill_state = 0;
      fills_cancelled++;
    end
    if (fill_state == 2 && fill_beat_count < 4 && !halted && chance(fill_cancel_pct)) begin
      fill_cancel[fill_current_index] <= 1'b1;
      fill_state = 3;
    end
    if (fill_state == 0 && fill_list.size() != 0 && !chance(fill_gap_pct)) begin
      fill_current = fill_list.pop_front();
      fill_current_index = 1'($urandom);
      fill_valid <= 1'b1;
      fill_addr <= fill_current.addr;
      fill_index <= fill_current_index;
      fill_state = 1;
    end
  endtask

  // AXI memory with in-order responses
  task automatic run_memory();
    aw_t       aw;
    w_t        w;
    b_t        b;
    r_t        r;
    bit [33:0] line;

    if (axi_bvalid && axi_bready) begin
      b = b_fifo.pop_front();
      outstanding--;
      if (region(b.addr[39:6]) == REGION_COUNTER) begin
        cwb_unanswered[b.addr[39:6]]--;
        cwb_unanswered_total--;
      end
      if (b.error) begin
        error_responses++;
        if (error_edge < 0) begin
          error_edge = edge_count;
        end
      end
    end

    if (axi_rvalid && axi_rready) begin
      if (r_fifo[0].error) begin
        error_responses++;
        if (error_edge < 0) begin
          error_edge = edge_count;
        end
      end
      r_beat++;
      if (r_beat == 4) begin
        void'(r_fifo.pop_front());
        r_beat = 0;
      end
    end

    if (axi_arvalid && !ar_stalled_before && region(axi_araddr[39:6]) == REGION_META) begin
      if (outstanding != 0 || aw_fifo.size() != 0 || axi_awvalid) begin
        fail("merge read issued with writes outstanding");
      end
    end

    if (axi_awvalid && axi_awready) begin
      aw.addr = axi_awaddr;
      aw.len = axi_awlen;
      if (region(aw.addr[39:6]) == REGION_DATA) begin
        if (aw.len != 8'd0) begin
          fail("sector write with a burst length other than 1");
        end
        if (data_order.size() == 0) begin
          fail($sformatf("unexpected sector write to %h", aw.addr));
        end else if (data_order.pop_front() != aw.addr) begin
          fail($sformatf("sector write to %h out of order", aw.addr));
        end
        sectors_written++;
      end else begin
        if (aw.len != 8'd3 || aw.addr[5:0] != 6'd0) begin
          fail($sformatf("line write to %h with length %0d", aw.addr, aw.len));
        end
        lines_written++;
      end
      aw_fifo.push_back(aw);
      outstanding++;
      if (outstanding > outstanding_max) begin
        outstanding_max = outstanding;
      end
      if (outstanding > OUTSTANDING_WRITES) begin
        fail("more than 32 writes outstanding");
      end
    end

    if (axi_wvalid && axi_wready) begin
      w.data = axi_wdata;
      w.last = axi_wlast;
      w_fifo.push_back(w);
    end

    while (aw_fifo.size() != 0 && w_fifo.size() > int'(aw_fifo[0].len)) begin
      aw = aw_fifo.pop_front();
      for (int i = 0; i <= int'(aw.len); i++) begin
        w = w_fifo.pop_front();
        if (w.last != (i == int'(aw.len))) begin
          fail($sformatf("wlast wrong on beat %0d of the write to %h", i, aw.addr));
        end
        mem[aw.addr[39:4] + 36'(i)] = w.data;
        written[aw.addr[39:4] + 36'(i)] = 1'b1;
      end
      b.addr = aw.addr;
      b.due = 32'(edge_count + b_latency);
      if (int'(b.due) <= b_last_due) begin
        b.due = 32'(b_last_due + 1);
      end
      b_last_due = int'(b.due);
      b.error = b_error_inject.exists(aw.addr);
      b_fifo.push_back(b);
    end

    if (axi_arvalid && axi_arready) begin
      line = axi_araddr[39:6];
      if (axi_arlen != 8'd3 || axi_araddr[5:0] != 6'd0) begin
        fail($sformatf("read of %h with length %0d", axi_araddr, axi_arlen));
      end
      if (region(axi_araddr[39:6]) == REGION_COUNTER) begin
        if (cwb_unanswered.exists(line) && cwb_unanswered[line] > 0) begin
          fail($sformatf("fill of %h overtook its counter writeback", axi_araddr));
        end
      end else if (region(axi_araddr[39:6]) == REGION_META) begin
        merges_read++;
        foreach (aw_fifo[i]) begin
          if (aw_fifo[i].addr[39:6] == line) begin
            fail("merge read overtook a write to its line");
          end
        end
        foreach (b_fifo[i]) begin
          if (b_fifo[i].addr[39:6] == line) begin
            fail("merge read overtook a write to its line");
          end
        end
      end else begin
        fail("read of the data region");
      end
      r.addr = axi_araddr;
      r.due = 32'(edge_count + r_latency);
      r.error = r_error_inject.exists(axi_araddr);
      for (int i = 0; i < 4; i++) begin
        r.data[i] = mem.exists({line, 2'(i)}) ? mem[{line, 2'(i)}] : 128'd0;
      end
      r_fifo.push_back(r);
    end

    if (b_fifo.size() != 0 && int'(b_fifo[0].due) <= edge_count) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= b_fifo[0].error ? 2'b10 : 2'b00;
    end else begin
      axi_bvalid <= 1'b0;
    end

    if (r_fifo.size() != 0 && int'(r_fifo[0].due) <= edge_count) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= r_fifo[0].data[r_beat];
      axi_rlast <= r_beat == 3;
      axi_rresp <= r_fifo[0].error ? 2'b10 : 2'b00;
    end else begin
      axi_rvalid <= 1'b0;
    end

    axi_awready <= chance(aw_ready_pct);
    axi_wready <= chance(w_ready_pct);
    axi_arready <= chance(ar_ready_pct);
  endtask

  // Act as control: raise halted two cycles after the error pulse, and watch the issue stop
  task automatic watch_errors();
    if (wo_error) begin
      error_pulses++;
      if (first_pulse_edge < 0) begin
        first_pulse_edge = edge_count;
        halt_countdown = 2;
      end
    end
    if (halt_countdown > 0) begin
      halt_countdown--;
      if (halt_countdown == 0) begin
        halted <= 1'b1;
      end
    end
    if (halt_phase && error_edge >= 0) begin
      if (axi_awvalid && edge_count >= error_edge + 2) begin
        fail("new AW after the error");
      end
      if (axi_arvalid && edge_count >= error_edge + 2) begin
        fail("new AR after the error");
      end
      if (axi_wvalid && edge_count >= error_edge + 5) begin
        fail("W beat after the error beyond the burst in progress");
      end
    end
  endtask

  // Idle every model in reset
  task automatic reset_models();
    desc_valid <= 1'b0;
    ks_valid <= 1'b0;
    stage_write <= 1'b0;
    cwb_beat_valid <= 1'b0;
    fill_valid <= 1'b0;
    fill_index <= 1'b0;
    fill_cancel <= 2'b00;
    axi_bvalid <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_arready <= 1'b0;
    aw_fifo.delete();
    w_fifo.delete();
    b_fifo.delete();
    r_fifo.delete();
    r_beat = 0;
    b_last_due = 0;
    outstanding = 0;
    aw_stalled = 1'b0;
    w_stalled = 1'b0;
    ar_stalled = 1'b0;
    cwb_k = 4;
    stage_k = 8;
    stage_started = 0;
    stage_freed = 0;
    stage_free_previous = 1'b1;
    fill_state = 0;
    ks_released = 0;
    cwb_unanswered.delete();
    cwb_unanswered_total = 0;
    since_reset = 0;
  endtask

  always @(posedge clk) begin
    edge_count++;
    ar_stalled_before = ar_stalled;
    check_protocol();
    if (!rst_n) begin
      reset_models();
    end else begin
      since_reset++;
      drive_descriptors();
      drive_keystream();
      drive_sector_buffer();
      drive_staging();
      drive_counter_lines();
      drive_fills();
      run_memory();
      watch_errors();
    end
  end

  // Sequencer helpers, all run on the falling edge
  task automatic clear_stimulus();
    desc_list.delete();
    ks_list.delete();
    sb_list.delete();
    stage_list.delete();
    cwb_list.delete();
    fill_list.delete();
    mem.delete();
    expect_mem.delete();
    written.delete();
    data_order.delete();
    cwb_latest.delete();
    b_error_inject.delete();
    r_error_inject.delete();
    outstanding_max = 0;
    cwb_unanswered_max = 0;
    fill_held_cycles = 0;
    sectors_written = 0;
    lines_written = 0;
    merges_read = 0;
    fills_done = 0;
    fills_cancelled = 0;
    fill_cancel_pct = 0;
    aw_first_edge = -1;
    w_first_edge = -1;
    error_responses = 0;
    error_pulses = 0;
    error_edge = -1;
    first_pulse_edge = -1;
    halt_countdown = 0;
    halted = 1'b0;
    ks_hold = 1'b0;
    halt_phase = 1'b0;
  endtask

  task automatic set_knobs(int ready_pct, int write_latency, int read_latency, int gap_pct);
    aw_ready_pct = ready_pct;
    w_ready_pct = ready_pct;
    ar_ready_pct = ready_pct;
    b_latency = write_latency;
    r_latency = read_latency;
    ks_gap_pct = gap_pct;
    desc_gap_pct = gap_pct;
    cwb_gap_pct = gap_pct;
    fill_gap_pct = gap_pct;
  endtask

  // The top level gates these outputs with its port reset in the cycle the reset falls. The unit clears their
  // registers at the first edge in reset.
  task automatic check_reset_outputs();
    @(posedge clk);
    #1;
    if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready) begin
      fail("an AXI valid or ready register is still high after the first edge in reset");
    end
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst_n = 1'b0;
    check_reset_outputs();
    clear_stimulus();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic bit drained();
    return desc_list.size() == 0 && ks_released == 0 && stage_list.size() == 0 && stage_k == 8
        && stage_started == stage_freed && cwb_list.size() == 0 && cwb_k == 4 && fill_list.size() == 0
        && fill_state == 0 && aw_fifo.size() == 0 && w_fifo.size() == 0 && b_fifo.size() == 0
        && r_fifo.size() == 0 && !axi_bvalid && !axi_rvalid;
  endfunction

  task automatic wait_drained(string phase, int limit);
    int waited;

    waited = 0;
    while (!(drained() && wo_idle && wo_quiet) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not drain in %0d cycles (descriptors %0d, keystream %0d, lines %0d, counter lines %0d, fills %0d, wo_idle %0b, wo_quiet %0b)",
                     phase, limit, desc_list.size(), ks_released, stage_list.size(), cwb_list.size(), fill_list.size(),
                     wo_idle, wo_quiet));
    end
  endtask

  function automatic bit settled_halted();
    return halted && ks_released == 0 && stage_k == 8 && cwb_k == 4 && fill_list.size() == 0 && fill_state == 0
        && aw_fifo.size() == 0 && w_fifo.size() == 0 && b_fifo.size() == 0 && r_fifo.size() == 0
        && !axi_bvalid && !axi_rvalid;
  endfunction

  task automatic wait_settled_halted(string phase, int limit);
    int waited;

    waited = 0;
    while (!(settled_halted() && wo_idle && wo_quiet) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not settle in %0d cycles (halted %0b, keystream %0d, fills %0d, wo_idle %0b, wo_quiet %0b)",
                     phase, limit, halted, ks_released, fill_list.size(), wo_idle, wo_quiet));
    end
  endtask

  task automatic check_memory(string phase, bit written_only);
    int compared;
    int wrong;

    compared = 0;
    wrong = 0;
    foreach (expect_mem[k]) begin
      if (!written.exists(k)) begin
        if (!written_only) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: %h never written", phase, {k, 4'd0}));
          end
        end
      end else begin
        compared++;
        if (mem[k] != expect_mem[k]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: %h holds %h, expected %h", phase, {k, 4'd0}, mem[k], expect_mem[k]));
          end
        end
      end
    end
    $display("  %s: %0d sectors of memory compared, %0d wrong", phase, compared, wrong);
  endtask

  function automatic bit [33:0] data_block();
    return DATA_BASE + 34'($urandom_range(255));
  endfunction

  task automatic add_random_data();
    bit [1:0] first;

    first = chance(70) ? 2'd0 : 2'($urandom_range(3));
    add_data(data_block(), first, 3'($urandom_range(1, 4 - int'(first))));
  endtask

  // Phase: isolated sector, keystream to write beat
  task automatic phase_timing();
    int present_edge;

    $display("phase timing: one sector, keystream held back until the plaintext is ready");
    reset_unit();
    set_knobs(100, 10, 10, 0);
    ks_hold = 1'b1;
    add_data(DATA_BASE + 34'd5, 2'd0, 3'd1);
    repeat (12) @(negedge clk);
    if (sb_list.size() != 0 || ks_released != 1) begin
      fail("descriptor not taken or plaintext not read ahead");
    end
    aw_first_edge = -1;
    w_first_edge = -1;
    ks_hold = 1'b0;
    @(negedge clk);
    present_edge = ks_present_edge;
    wait_drained("timing", 200);
    $display("  keystream valid after edge %0d, taken at %0d, AW at %0d, W at %0d", present_edge, ks_take_edge,
             aw_first_edge - 1, w_first_edge - 1);
    if (ks_take_edge != present_edge + 1) begin
      fail("keystream not taken at the first edge");
    end
    if (aw_first_edge != present_edge + 2 || w_first_edge != present_edge + 2) begin
      fail("AW and W not valid one edge after the keystream");
    end
    check_memory("timing", 1'b0);
  endtask

  // Phase: random mix of sectors, metadata lines, merges, counter lines and fills
  task automatic phase_traffic(int writebacks);
    int start;
    int pick;
    int meta_line;
    bit [15:0] mask;
    bit        line_written [6];

    $display("phase traffic: %0d writebacks, random ready, 40-cycle memory", writebacks);
    reset_unit();
    set_knobs(70, 40, 40, 25);
    for (int i = 0; i < 6; i++) begin
      line_written[i] = 1'b0;
    end
    for (int i = 0; i < writebacks; i++) begin
      pick = $urandom_range(99);
      if (pick < 82) begin
        add_random_data();
      end else if (pick < 94) begin
        meta_line = $urandom_range(5);
        mask = chance(40) ? 16'hffff : 16'($urandom);
        add_meta(META_BASE + 34'(meta_line), mask != 16'hffff && (line_written[meta_line] || chance(50)), mask);
        line_written[meta_line] = 1'b1;
      end else begin
        add_counter_line(COUNTER_BASE + 34'(i));
      end
    end
    for (int i = 0; i < 8; i++) begin
      add_fill(COUNTER_BASE + 34'h1000 + 34'(i), 1'b0);
    end
    start = edge_count;
    wait_drained("traffic", 40000);
    $display("  %0d sectors, %0d lines, %0d merge reads, %0d fills in %0d cycles, at most %0d writes outstanding",
             sectors_written, lines_written, merges_read, fills_done, edge_count - start, outstanding_max);
    check_memory("traffic", 1'b0);
    if (merges_read == 0) begin
      fail("no merge read was exercised");
    end
  endtask

  // Phase: sustained single-sector writebacks with the keystream always ready
  task automatic phase_rate();
    int start;
    int cycles;

    $display("phase rate: 240 sectors, keystream and AXI always ready");
    reset_unit();
    set_knobs(100, 40, 10, 0);
    for (int i = 0; i < 60; i++) begin
      add_data(DATA_BASE + 34'(i), 2'd0, 3'd4);
    end
    start = edge_count;
    wait_drained("rate", 2000);
    cycles = edge_count - start;
    $display("  240 sectors in %0d cycles, %0d.%02d cycles per sector", cycles, cycles / 240, (cycles % 240) * 100 / 240);
    if (cycles > 2 * 240) begin
      fail("the write-out takes more than 2 cycles per sector");
    end
    check_memory("rate", 1'b0);
  endtask

  // Phase: responses held back, the outstanding count stops at its limit
  task automatic phase_limit();
    $display("phase limit: 48 sectors against 400-cycle write responses");
    reset_unit();
    set_knobs(100, 400, 10, 0);
    for (int i = 0; i < 48; i++) begin
      add_data(DATA_BASE + 34'(i), 2'd0, 3'd1);
    end
    repeat (300) @(negedge clk);
    $display("  %0d writes outstanding after 300 cycles", outstanding);
    if (outstanding != OUTSTANDING_WRITES || wo_quiet) begin
      fail("the outstanding count did not stop at 32");
    end
    wait_drained("limit", 3000);
    check_memory("limit", 1'b0);
  endtask

  // Phase: fills held behind counter writebacks to the same line, eight writebacks in flight
  task automatic phase_fill();
    $display("phase fill: nine counter writebacks, fills of the first and of a clean line");
    reset_unit();
    set_knobs(100, 120, 20, 0);
    for (int i = 0; i < 9; i++) begin
      add_counter_line(COUNTER_BASE + 34'(i));
    end
    add_fill(COUNTER_BASE + 34'h100, 1'b0);
    repeat (3) @(negedge clk);
    add_fill(COUNTER_BASE, 1'b0);
    wait_drained("fill", 3000);
    $display("  at most %0d counter writebacks unanswered, fill held for %0d cycles, %0d fills done", cwb_unanswered_max,
             fill_held_cycles, fills_done);
    if (cwb_unanswered_max != COUNTER_WRITEBACKS) begin
      fail("eight counter writebacks were never outstanding");
    end
    if (fill_held_cycles == 0 || fills_done != 2) begin
      fail("the fill was not held behind its counter writeback");
    end
    check_memory("fill", 1'b0);
  endtask

  // Phase: fills cancelled while their reads are on the bus, then fills to both registers behind them
  task automatic phase_cancel();
    $display("phase cancel: 40 fills, some cancelled in flight, 40-cycle reads");
    reset_unit();
    set_knobs(80, 20, 40, 10);
    fill_cancel_pct = 1;
    for (int i = 0; i < 40; i++) begin
      add_fill(COUNTER_BASE + 34'h2000 + 34'(i), 1'b0);
    end
    wait_drained("cancel", 20000);
    $display("  %0d fills completed, %0d cancelled in flight", fills_done, fills_cancelled);
    if (fills_cancelled == 0 || fills_done == 0 || fills_done + fills_cancelled != 40) begin
      fail("cancelled and completed fills do not add up to the 40 issued");
    end
    fill_cancel_pct = 0;
  endtask

  // Phase: an error response stops every new request, and everything upstream keeps draining
  task automatic phase_halt(bit read_error);
    int    error_sector;
    string name;

    name = read_error ? "halt on read error" : "halt on write error";
    $display("phase %s", name);
    reset_unit();
    set_knobs(100, 20, 20, 20);
    halt_phase = 1'b1;
    error_sector = 8;
    for (int i = 0; i < 40; i++) begin
      if (i % 10 == 5) begin
        add_meta(META_BASE + 34'(i), i == 15, i == 15 ? 16'h00ff : 16'hffff);
      end else if (i % 10 == 7) begin
        add_counter_line(COUNTER_BASE + 34'(i));
      end else begin
        add_data(DATA_BASE + 34'(i), 2'd0, 3'd4);
      end
    end
    if (read_error) begin
      add_fill(COUNTER_BASE + 34'h200, 1'b1);
      r_error_inject[{COUNTER_BASE + 34'h200, 6'd0}] = 1'b1;
    end else begin
      b_error_inject[{DATA_BASE + 34'(error_sector), 6'h20}] = 1'b1;
    end
    add_fill(COUNTER_BASE + 34'h201, 1'b0);
    add_fill(COUNTER_BASE + 34'h202, 1'b0);
    wait_settled_halted(name, 4000);
    repeat (20) @(negedge clk);
    $display("  %0d error responses, %0d error pulses, first pulse at %0d after the response at %0d, %0d fills done",
             error_responses, error_pulses, first_pulse_edge, error_edge, fills_done);
    if (error_responses != (read_error ? 4 : 1) || error_pulses != error_responses) begin
      fail("wo_error did not pulse once per error response");
    end
    if (first_pulse_edge != error_edge + 1) begin
      fail("wo_error not raised in the cycle after the response");
    end
    if (!(wo_idle && wo_quiet && stage_free && cwb_free && desc_ready)) begin
      fail("the unit did not come to rest while halted");
    end
    check_memory(name, 1'b1);
  endtask

  // Phase: core reset in mid-traffic with one channel held, then a descriptor in the first cycle after it
  task automatic reset_in_traffic(string channel);
    int  release_edge;
    int  waited;
    bit  waiting;

    $display("phase reset: reset with %s held in mid-traffic, then a sector in the first cycle after it", channel);
    reset_unit();
    set_knobs(70, 30, 30, 20);
    for (int i = 0; i < 150; i++) begin
      if (i % 12 == 6) begin
        add_meta(META_BASE + 34'(i), 1'b0, 16'hffff);
      end else if (i % 12 == 9) begin
        add_counter_line(COUNTER_BASE + 34'(i));
      end else if (i % 12 == 3) begin
        add_fill(COUNTER_BASE + 34'h1000 + 34'(i), 1'b0);
      end else begin
        add_random_data();
      end
    end
    repeat (100) @(negedge clk);
    aw_ready_pct = channel == "AW" ? 0 : 100;
    w_ready_pct = channel == "W" ? 0 : 100;
    ar_ready_pct = channel == "AR" ? 0 : 100;
    waited = 0;
    waiting = 1'b0;
    while (!waiting && waited < 200) begin
      @(negedge clk);
      waited++;
      waiting = channel == "AW" ? axi_awvalid : (channel == "W" ? axi_wvalid : axi_arvalid);
    end
    if (!waiting) begin
      fail($sformatf("nothing waiting on %s when the reset was due", channel));
    end
    $display("  reset asserted with %s waiting, %0d writes outstanding and %0d descriptors waiting", channel, outstanding,
             desc_list.size());
    rst_n = 1'b0;
    check_reset_outputs();
    clear_stimulus();
    set_knobs(70, 30, 30, 0);
    repeat (4) @(negedge clk);
    add_data(DATA_BASE + 34'd77, 2'd0, 3'd2);
    rst_n = 1'b1;
    desc_valid = 1'b1;
    desc_source = 1'b0;
    desc_merge = 1'b0;
    desc_block = DATA_BASE + 34'd77;
    desc_first = 2'd0;
    desc_count = 3'd2;
    release_edge = edge_count;
    @(negedge clk);
    if (desc_list.size() != 0) begin
      fail("descriptor not accepted in the first cycle after reset");
    end
    wait_drained("reset", 2000);
    $display("  reset released after edge %0d, descriptor taken at the next edge", release_edge);
    check_memory("reset", 1'b0);
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_EDGES) @(posedge clk);
    $display("ERROR watchdog: %0d edges without finishing", WATCHDOG_EDGES);
    $fatal(1, "writeout bench timed out");
  end

  // Run every phase, or the one named by +phase=NAME
  string only;
  int    seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("writeout bench: unit pwe_writeout, seed %0d", seed);
    clear_stimulus();
    set_knobs(100, 10, 10, 0);
    if (!$value$plusargs("phase=%s", only)) begin
      only = "all";
    end
    if (only == "all" || only == "timing") begin
      phase_timing();
    end
    if (only == "all" || only == "traffic") begin
      phase_traffic(400);
    end
    if (only == "all" || only == "rate") begin
      phase_rate();
    end
    if (only == "all" || only == "limit") begin
      phase_limit();
    end
    if (only == "all" || only == "fill") begin
      phase_fill();
    end
    if (only == "all" || only == "cancel") begin
      phase_cancel();
    end
    if (only == "all" || only == "halt") begin
      phase_halt(1'b0);
      phase_halt(1'b1);
    end
    if (only == "all" || only == "reset") begin
      reset_in_traffic("AW");
      reset_in_traffic("W");
      reset_in_traffic("AR");
    end
    if (errors == 0) begin
      $display("writeout bench: PASS");
      $finish;
    end else begin
      $display("writeout bench: FAIL, %0d errors", errors);
      $fatal(1, "writeout bench failed");
    end
  end

endmodule
