// Ingress and writeback queues

module pwe_ingress
  import pwe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Sector stream
  input  logic         cmp_sec_valid,
  output logic         cmp_sec_ready,
  input  logic [39:0]  cmp_sec_addr,
  input  logic [127:0] cmp_sec_data,

  // Metadata stream
  input  logic         cmp_meta_valid,
  output logic         cmp_meta_ready,
  input  logic [31:0]  cmp_meta_data,

  // Control
  input  logic         hold_streams,
  input  logic         drop,
  output logic         ingress_idle,
  output logic [6:0]   ingress_dropped,

  // Sector buffer
  output logic         sb_push_valid,
  input  logic         sb_push_ready,
  output logic [127:0] sb_push_data,
  input  logic [8:0]   sb_free,

  // Metadata assembly
  output logic         meta_in_valid,
  input  logic         meta_in_ready,
  output logic [31:0]  meta_in_data,

  // Writeback queue to the counter cache
  output logic         wbq_valid,
  input  logic         wbq_ready,
  output logic [33:0]  wbq_block,
  output logic [1:0]   wbq_first,
  output logic [2:0]   wbq_count,

  // Look-ahead into the writeback queue
  input  logic [6:0]   look_distance,
  output logic         look_valid,
  output logic [33:0]  look_block,

  // Resolved counters from the counter cache
  input  logic         res_valid,
  input  logic [33:0]  res_block,
  input  logic [1:0]   res_first,
  input  logic [2:0]   res_count,
  input  logic         res_source,
  input  logic         res_merge,
  input  logic [55:0]  res_counter,
  output logic [3:0]   rq_free,

  // Resolved queue to the dispatcher
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [33:0]  rq_block,
  output logic [1:0]   rq_first,
  output logic [2:0]   rq_count,
  output logic         rq_source,
  output logic         rq_merge,
  output logic [55:0]  rq_counter
);

  // Each queue keeps its head in a register of its own, so a queue of 64 keeps 63 entries behind it and one of 8 keeps 7
  localparam int STORE_DEPTH = WRITEBACK_DEPTH - 1;
  localparam logic [5:0] STORE_LAST = 6'(STORE_DEPTH - 1);
  localparam int HELD_DEPTH = RESOLVED_DEPTH - 1;
  localparam logic [2:0] HELD_LAST = 3'(HELD_DEPTH - 1);

  // Sector port
  // The top level gates the ready with its port reset, so the register goes out ungated.
  logic         sector_ready_q;
  logic         sector_accept;

  assign cmp_sec_ready = sector_ready_q;
  assign sector_accept = cmp_sec_valid & sector_ready_q;

  // Last sector taken into the queue
  logic [33:0]  last_block_q;
  logic [1:0]   last_sector_q;

  // Sector request register
  logic         request_valid_q;
  logic [33:0]  request_block_q;
  logic [1:0]   request_sector_q;
  logic         request_follows_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= sector_accept;
    end
  end

  // Compare the arriving sector with the one before it while it enters the request register
  logic [33:0]  previous_block;
  logic [1:0]   previous_sector;
  logic         arrival_follows;

  assign previous_block = request_valid_q ? request_block_q : last_block_q;
  assign previous_sector = request_valid_q ? request_sector_q : last_sector_q;
  assign arrival_follows = (cmp_sec_addr[39:6] == previous_block) && (previous_sector != 2'd3)
                         && (cmp_sec_addr[5:4] == previous_sector + 2'd1);

  // Load the request
  // cmp_sec_valid comes from outside the block and is not known to leave a flop there, so the request register and the
  // sector and metadata skid buffers, which load on the port valids, keep their hold selects instead of clock gates.
  always_ff @(posedge clk) begin
    if (sector_accept) begin
      request_block_q <= cmp_sec_addr[39:6];
      request_sector_q <= cmp_sec_addr[5:4];
      request_follows_q <= arrival_follows;
    end
  end

  // Keep the sector before the request
  // The register reloads the compare's select every cycle, which already holds it while no request waits, so a clock
  // gate here would only add a cell.
  always_ff @(posedge clk) begin
    last_block_q <= previous_block;
    last_sector_q <= previous_sector;
  end

  // Sector data skid buffer
  logic [127:0] sector_data_q [2];
  logic         data_write_q;
  logic         data_read_q;
  logic [1:0]   data_used_q;
  logic         data_push;

  assign sb_push_valid = data_used_q != 2'd0;
  assign sb_push_data = sector_data_q[data_read_q];
  assign data_push = sb_push_valid & sb_push_ready;

  always_ff @(posedge clk) begin
    if (sector_accept) begin
      sector_data_q[data_write_q] <= cmp_sec_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write_q <= 1'b0;
      data_read_q <= 1'b0;
      data_used_q <= 2'd0;
    end else if (drop) begin
      data_write_q <= data_write_q ^ sector_accept;
      data_read_q <= data_write_q;
      data_used_q <= {1'b0, sector_accept};
    end else begin
      data_write_q <= data_write_q ^ sector_accept;
      data_read_q <= data_read_q ^ data_push;
      data_used_q <= data_used_q + {1'b0, sector_accept} - {1'b0, data_push};
    end
  end

  // Step a count by one without an adder
  // Synthesis would share one adder between a step up and a step down and put the late select in front of its carry
  // chain, so each step is spelled out as a small ripple of its own.
  function automatic logic [7:0] step_up(input logic [7:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      step_up[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
  endfunction

  function automatic logic [7:0] step_down(input logic [7:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 8; i++) begin
      step_down[i] = value[i] ^ borrow;
      borrow = borrow & ~value[i];
    end
  endfunction

  // Writeback queue state
  // The front drives wbq_* and holds the head, or the request when the queue is empty. It loads the sector port
  // directly, so a bypassed sector leaves from a flop.
  typedef struct packed {
    logic        head_valid;
    logic        front_valid;
    logic [33:0] front_block;
    logic [1:0]  front_first;
    logic [2:0]  front_count;
    logic [5:0]  store_write;
    logic [5:0]  store_read;
    logic [5:0]  store_tail;
    logic [5:0]  store_used;
    logic        store_empty;
    logic        store_single;
    logic [2:0]  tail_count;
    logic [6:0]  queue_used;
  } queue_t;

  queue_t       queue_q;

  // Rows written on clocks of their own make an array multiply driven for the linter, so that warning is off for them
  /* verilator lint_off MULTIDRIVEN */
  // Rows that run on clock gates of their own are packed arrays, so that a reader which infers memories from
  // unpacked ones finds none with write ports on different clocks. Row r holds bits r * W to r * W + W - 1 of the
  // flattened vector, so a register's flat name in the netlist gives its row and bit as the RTL numbers them.
  logic [STORE_DEPTH-1:0][33:0] store_block_q;
  logic [STORE_DEPTH-1:0][1:0] store_first_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]   store_count_q [STORE_DEPTH];

  assign wbq_valid = queue_q.front_valid;
  assign wbq_block = queue_q.front_block;
  assign wbq_first = queue_q.front_first;
  assign wbq_count = queue_q.front_count;

  // Precompute what does not depend on wbq_ready
  // The results are kept as nets, so synthesis cannot pull the late selects back into their carry chains.
  logic         merge_possible;
  (* keep *) logic [2:0] merged_count;
  (* keep *) logic [2:0] store_count;
  (* keep *) logic [5:0] store_write_next;
  (* keep *) logic [5:0] store_read_next;
  (* keep *) logic [5:0] store_used_up;
  (* keep *) logic [5:0] store_used_down;
  (* keep *) logic [6:0] queue_used_up;
  (* keep *) logic [6:0] queue_used_down;

  assign merge_possible = request_valid_q & queue_q.head_valid & request_follows_q;
  assign merged_count = queue_q.tail_count + 3'd1;
  assign store_count = store_count_q[queue_q.store_read];
  assign store_write_next = (queue_q.store_write == STORE_LAST) ? 6'd0 : queue_q.store_write + 6'd1;
  assign store_read_next = (queue_q.store_read == STORE_LAST) ? 6'd0 : queue_q.store_read + 6'd1;
  assign store_used_up = 6'(step_up({2'd0, queue_q.store_used}));
  assign store_used_down = 6'(step_down({2'd0, queue_q.store_used}));
  assign queue_used_up = 7'(step_up({1'b0, queue_q.queue_used}));
  assign queue_used_down = 7'(step_down({1'b0, queue_q.queue_used}));

  // Work out the next queue state for a held and for a taken front
  // wbq_ready arrives from the counter cache late in the cycle, so it only picks one of the two states at the flops.
  // Both states are kept as nets, which stops synthesis from folding the select back into the logic before them.
  for (genvar taken = 0; taken < 2; taken++) begin : g_answer
    logic   queue_taken;
    logic   bypass_taken;
    logic   head_open;
    logic   head_taken;
    logic   merge;
    logic   new_entry;
    logic   new_to_head;
    logic   store_pop;
    logic   store_push;
    logic   head_valid;
    (* keep *) queue_t next;

    assign queue_taken = (taken == 1) & queue_q.front_valid;
    assign bypass_taken = ~queue_q.head_valid & queue_taken;
    assign head_open = ~queue_q.head_valid | queue_taken;
    assign head_taken = queue_q.head_valid & queue_taken;
    assign merge = merge_possible & ~(queue_q.store_empty & queue_taken);
    assign new_entry = request_valid_q & ~merge & ~bypass_taken;
    assign new_to_head = new_entry & head_open & queue_q.store_empty;
    assign store_pop = head_open & ~queue_q.store_empty;
    assign store_push = new_entry & ~new_to_head;
    assign head_valid = head_open ? (store_pop | new_to_head) : queue_q.head_valid;

    always_comb begin
      next = queue_q;
      next.head_valid = head_valid;
      next.front_valid = head_valid | sector_accept;

      // Load the front with the store's oldest entry, the request, or the sector arriving now
      if (!head_valid) begin
        next.front_block = cmp_sec_addr[39:6];
        next.front_first = cmp_sec_addr[5:4];
        next.front_count = 3'd1;
      end else if (store_pop) begin
        next.front_block = store_block_q[queue_q.store_read];
        next.front_first = store_first_q[queue_q.store_read];
        next.front_count = (merge && queue_q.store_single) ? merged_count : store_count;
      end else if (new_to_head) begin
        next.front_block = request_block_q;
        next.front_first = request_sector_q;
        next.front_count = 3'd1;
      end else if (merge && queue_q.store_empty) begin
        next.front_count = merged_count;
      end

      // Move the store pointers
      if (store_push) begin
        next.store_write = store_write_next;
        next.store_tail = queue_q.store_write;
      end
      if (store_pop) begin
        next.store_read = store_read_next;
      end
      if (store_push && !store_pop) begin
        next.store_used = store_used_up;
        next.store_empty = 1'b0;
        next.store_single = queue_q.store_empty;
      end else if (store_pop && !store_push) begin
        next.store_used = store_used_down;
        next.store_empty = queue_q.store_single;
        next.store_single = queue_q.store_used == 6'd2;
      end

      // Size the tail and count the entries
      if (merge) begin
        next.tail_count = merged_count;
      end else if (new_entry) begin
        next.tail_count = 3'd1;
      end
      if (new_entry && !head_taken) begin
        next.queue_used = queue_used_up;
      end else if (head_taken && !new_entry) begin
        next.queue_used = queue_used_down;
      end

      // Empty the queue on a drop or a reset
      if (!rst_n || drop) begin
        next.head_valid = 1'b0;
        next.front_valid = sector_accept & rst_n;
        next.front_block = cmp_sec_addr[39:6];
        next.front_first = cmp_sec_addr[5:4];
        next.front_count = 3'd1;
        next.store_write = 6'd0;
        next.store_read = 6'd0;
        next.store_used = 6'd0;
        next.store_empty = 1'b1;
        next.store_single = 1'b0;
        next.queue_used = 7'd0;
      end
    end
  end

  // Select with an XOR in place of a multiplexer
  // Synthesis turns a multiplexer that feeds a register back into an enable and rebuilds the logic in front of it, which
  // puts several gates behind wbq_ready. The XOR form leaves it one select in front of each flop.
  queue_t       queue_change;

  assign queue_change = g_answer[0].next ^ g_answer[1].next;

  always_ff @(posedge clk) begin
    queue_q <= g_answer[0].next ^ (queue_change & {$bits(queue_t){wbq_ready}});
  end

  // Write every request into the free slot at the write pointer, and advance the pointer only for a push
  // The slot is free whenever a request is held, since the port reserves room for it, so the 63 entries are written
  // from registered controls alone.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store_row
    logic row_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (request_valid_q && queue_q.store_write == 6'(i)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      store_block_q[i] <= request_block_q;
      store_first_q[i] <= request_sector_q;
    end
  end

  // Count the sectors of each entry
  // A merge also steps the tail's count, so the three count bits keep a hold select on the ungated clock.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (request_valid_q && queue_q.store_write == 6'(i)) begin
        store_count_q[i] <= 3'd1;
      end else if (merge_possible && !queue_q.store_empty && queue_q.store_tail == 6'(i)) begin
        store_count_q[i] <= merged_count;
      end
    end
  end

  // Read the entry at a distance behind the front, for the counter prefetch. Distance 0 is the front and distance d the
  // store's entry d - 1. The result is registered, because the counter cache sits at the far end of the wire.
  logic [6:0]   look_sum;
  logic [5:0]   look_index;
  logic         look_in_store;

  assign look_sum = {1'b0, queue_q.store_read} + look_distance - 7'd1;
  assign look_index = (look_sum >= 7'(STORE_DEPTH)) ? 6'(look_sum - 7'(STORE_DEPTH)) : look_sum[5:0];
  assign look_in_store = (look_distance - 7'd1) < {1'b0, queue_q.store_used};

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      look_valid <= 1'b0;
    end else if (look_distance == 7'd0) begin
      look_valid <= queue_q.front_valid;
    end else begin
      look_valid <= look_in_store;
    end
  end

  always_ff @(posedge clk) begin
    if (look_distance == 7'd0) begin
      look_block <= queue_q.front_block;
    end else begin
      look_block <= store_block_q[look_index];
    end
  end

  // Resolved queue head and the entries held behind it
  logic         resolved_head_valid_q;
  logic         resolved_bypass_q;
  logic [33:0]  resolved_head_block_q;
  logic [1:0]   resolved_head_first_q;
  logic [2:0]   resolved_head_count_q;
  logic         resolved_head_source_q;
  logic         resolved_head_merge_q;
  logic [55:0]  resolved_head_counter_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [HELD_DEPTH-1:0][33:0] held_block_q;
  logic [HELD_DEPTH-1:0][1:0] held_first_q;
  logic [HELD_DEPTH-1:0][2:0] held_count_q;
  logic [HELD_DEPTH-1:0] held_source_q;
  logic [HELD_DEPTH-1:0] held_merge_q;
  logic [HELD_DEPTH-1:0][55:0] held_counter_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]   held_write_q;
  logic [2:0]   held_read_q;
  logic [$clog2(HELD_DEPTH)-1:0] held_index;

  assign held_index = held_read_q[$clog2(HELD_DEPTH)-1:0];
  logic [2:0]   held_used_q;
  logic         held_empty_q;
  logic [3:0]   resolved_used_q;
  logic [3:0]   resolved_free_q;

  assign rq_free = resolved_free_q;

  // Present the head, or bypass the counter cache's result when the queue is empty
  // resolved_bypass_q is an inverted copy of the head flag that drives only these selects. Kept inverted, it is not
  // merged with the flag, whose other loads would otherwise sit on the path into the dispatcher.
  assign rq_valid = resolved_head_valid_q | res_valid;
  assign rq_block = resolved_bypass_q ? res_block : resolved_head_block_q;
  assign rq_first = resolved_bypass_q ? res_first : resolved_head_first_q;
  assign rq_count = resolved_bypass_q ? res_count : resolved_head_count_q;
  assign rq_source = resolved_bypass_q ? res_source : resolved_head_source_q;
  assign rq_merge = resolved_bypass_q ? res_merge : resolved_head_merge_q;
  assign rq_counter = resolved_bypass_q ? res_counter : resolved_head_counter_q;

  // Write every result into the free slot at the write pointer, and advance the pointer only for a push
  // The counter cache sends a result only against a free entry, so rq_ready never reaches these enables.
  for (genvar i = 0; i < HELD_DEPTH; i++) begin : g_held_row
    logic row_clock;

    pwe_clock_gate u_gate (
      .clk     (clk),
      .enable  (res_valid && held_write_q == 3'(i)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      held_block_q[i] <= res_block;
      held_first_q[i] <= res_first;
      held_count_q[i] <= res_count;
      held_source_q[i] <= res_source;
      held_merge_q[i] <= res_merge;
      held_counter_q[i] <= res_counter;
    end
  end

  // Refill the head from the held entries, or from the result when none is held
  logic         resolved_head_open;
  logic         resolved_head_fill;
  logic         held_pop;
  logic         held_push;

  assign resolved_head_open = ~resolved_head_valid_q | rq_ready;
  assign resolved_head_fill = ~held_empty_q | (res_valid & (resolved_head_valid_q | ~rq_ready));
  assign held_pop = resolved_head_open & ~held_empty_q;
  assign held_push = res_valid & (~held_empty_q | ~resolved_head_open);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      resolved_head_valid_q <= 1'b0;
      resolved_bypass_q <= 1'b1;
    end else if (resolved_head_open) begin
      resolved_head_valid_q <= resolved_head_fill;
      resolved_bypass_q <= ~resolved_head_fill;
    end
  end

  // Gate the head payload
  logic         resolved_head_clock;

  pwe_clock_gate u_resolved_head_gate (
    .clk     (clk),
    .enable  (resolved_head_open),
    .scan_en (scan_en),
    .gclk    (resolved_head_clock)
  );

  always_ff @(posedge resolved_head_clock) begin
    if (!held_empty_q) begin
      resolved_head_block_q <= held_block_q[held_index];
      resolved_head_first_q <= held_first_q[held_index];
      resolved_head_count_q <= held_count_q[held_index];
      resolved_head_source_q <= held_source_q[held_index];
      resolved_head_merge_q <= held_merge_q[held_index];
      resolved_head_counter_q <= held_counter_q[held_index];
    end else begin
      resolved_head_block_q <= res_block;
      resolved_head_first_q <= res_first;
      resolved_head_count_q <= res_count;
      resolved_head_source_q <= res_source;
      resolved_head_merge_q <= res_merge;
      resolved_head_counter_q <= res_counter;
    end
  end

  // Move the held pointers
  logic [2:0]   held_write_next;
  logic [2:0]   held_read_next;
  logic [2:0]   held_used_up;
  logic [2:0]   held_used_down;

  assign held_write_next = (held_write_q == HELD_LAST) ? 3'd0 : held_write_q + 3'd1;
  assign held_read_next = (held_read_q == HELD_LAST) ? 3'd0 : held_read_q + 3'd1;
  assign held_used_up = 3'(step_up({5'd0, held_used_q}));
  assign held_used_down = 3'(step_down({5'd0, held_used_q}));

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      held_write_q <= 3'd0;
      held_read_q <= 3'd0;
      held_used_q <= 3'd0;
      held_empty_q <= 1'b1;
    end else begin
      if (held_push) begin
        held_write_q <= held_write_next;
      end
      if (held_pop) begin
        held_read_q <= held_read_next;
      end
      if (held_push && !held_pop) begin
        held_used_q <= held_used_up;
        held_empty_q <= 1'b0;
      end else if (held_pop && !held_push) begin
        held_used_q <= held_used_down;
        held_empty_q <= held_used_q == 3'd1;
      end
    end
  end

  // Count resolved entries and the room left for the counter cache
  logic         resolved_taken;
  logic [3:0]   resolved_used_up;
  logic [3:0]   resolved_used_down;
  logic [3:0]   resolved_free_up;
  logic [3:0]   resolved_free_down;

  assign resolved_taken = rq_ready & rq_valid;
  assign resolved_used_up = 4'(step_up({4'd0, resolved_used_q}));
  assign resolved_used_down = 4'(step_down({4'd0, resolved_used_q}));
  assign resolved_free_up = 4'(step_up({4'd0, resolved_free_q}));
  assign resolved_free_down = 4'(step_down({4'd0, resolved_free_q}));

  // Both counts keep their hold select, which folds into the step select, rather than taking a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      resolved_used_q <= 4'd0;
      resolved_free_q <= 4'(RESOLVED_DEPTH);
    end else if (res_valid && !resolved_taken) begin
      resolved_used_q <= resolved_used_up;
      resolved_free_q <= resolved_free_down;
    end else if (resolved_taken && !res_valid) begin
      resolved_used_q <= resolved_used_down;
      resolved_free_q <= resolved_free_up;
    end
  end

  // Reserve room for the sector a ready port can take next
  // The room checks assume a transfer whenever the port is ready, so the port valid reaches only register enables.
  logic         buffer_room;
  logic         queue_room;
  logic         skid_room;

  assign buffer_room = sb_free > ({7'd0, data_used_q} + {8'd0, sector_ready_q});
  assign queue_room = ({1'b0, queue_q.queue_used} + {7'd0, request_valid_q} + {7'd0, sector_ready_q}) < 8'(WRITEBACK_DEPTH);
  assign skid_room = ({1'b0, data_used_q} + {2'd0, sector_ready_q} - {2'd0, data_push}) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_ready_q <= 1'b0;
    end else begin
      sector_ready_q <= ~hold_streams & buffer_room & queue_room & skid_room;
    end
  end

  // Metadata port and skid buffer
  logic         meta_ready_q;
  logic         meta_accept;
  logic [31:0]  meta_data_q [2];
  logic         meta_write_q;
  logic         meta_read_q;
  logic [1:0]   meta_used_q;
  logic         meta_pop;
  logic         meta_room;

  assign cmp_meta_ready = meta_ready_q;
  assign meta_accept = cmp_meta_valid & meta_ready_q;
  assign meta_in_valid = meta_used_q != 2'd0;
  assign meta_in_data = meta_data_q[meta_read_q];
  assign meta_pop = meta_in_valid & meta_in_ready;
  assign meta_room = ({1'b0, meta_used_q} + {2'd0, meta_ready_q} - {2'd0, meta_pop}) < 3'd2;

  always_ff @(posedge clk) begin
    if (meta_accept) begin
      meta_data_q[meta_write_q] <= cmp_meta_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_write_q <= 1'b0;
      meta_read_q <= 1'b0;
      meta_used_q <= 2'd0;
      meta_ready_q <= 1'b0;
    end else begin
      if (drop) begin
        meta_write_q <= meta_write_q ^ meta_accept;
        meta_read_q <= meta_write_q;
        meta_used_q <= {1'b0, meta_accept};
      end else begin
        meta_write_q <= meta_write_q ^ meta_accept;
        meta_read_q <= meta_read_q ^ meta_pop;
        meta_used_q <= meta_used_q + {1'b0, meta_accept} - {1'b0, meta_pop};
      end
      meta_ready_q <= ~hold_streams & meta_room;
    end
  end

  // Report idle work
  // Idle also needs both ready registers low, so a transfer in the cycle that hold_streams rises is never missed.
  assign ingress_idle = ~sector_ready_q & ~meta_ready_q & ~request_valid_q & (data_used_q == 2'd0) & (meta_used_q == 2'd0)
                      & ~queue_q.head_valid & ~resolved_head_valid_q;

  // Count dropped work from registers
  // Both queues' total and the total plus one are kept for the next cycle, and the held request picks one. The
  // control's adder then starts from a flop, and the count keeps its cycle at the port.
  (* keep *) logic [6:0] total_down_two;
  (* keep *) logic [6:0] total_down;
  (* keep *) logic [6:0] total_up;
  (* keep *) logic [6:0] total_up_two;
  (* keep *) logic [6:0] total_up_three;
  logic [6:0]   total_q;
  logic [6:0]   total_plus_q;
  logic         resolved_up;
  logic         resolved_down;

  assign total_down = 7'(step_down({1'b0, total_q}));
  assign total_down_two = 7'(step_down({1'b0, total_down}));
  assign total_up = 7'(step_up({1'b0, total_q}));
  assign total_up_two = 7'(step_up({1'b0, total_up}));
  assign total_up_three = 7'(step_up({1'b0, total_up_two}));
  assign resolved_up = res_valid & ~resolved_taken;
  assign resolved_down = resolved_taken & ~res_valid;

  // Step the total for a held and for a taken front
  for (genvar taken = 0; taken < 2; taken++) begin : g_total
    logic       queue_up;
    logic       queue_down;
    logic [6:0] total;
    logic [6:0] total_plus;

    assign queue_up = g_answer[taken].new_entry & ~g_answer[taken].head_taken;
    assign queue_down = g_answer[taken].head_taken & ~g_answer[taken].new_entry;

    always_comb begin
      total = total_q;
      total_plus = total_up;
      if (queue_up && resolved_up) begin
        total = total_up_two;
        total_plus = total_up_three;
      end else if (queue_down && resolved_down) begin
        total = total_down_two;
        total_plus = total_down;
      end else if ((queue_up && !resolved_down) || (resolved_up && !queue_down)) begin
        total = total_up;
        total_plus = total_up_two;
      end else if ((queue_down && !resolved_up) || (resolved_down && !queue_up)) begin
        total = total_down;
        total_plus = total_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      total_q <= 7'd0;
      total_plus_q <= 7'd1;
    end else begin
      total_q <= wbq_ready ? g_total[1].total : g_total[0].total;
      total_plus_q <= wbq_ready ? g_total[1].total_plus : g_total[0].total_plus;
    end
  end

  assign ingress_dropped = (request_valid_q & ~merge_possible) ? total_plus_q : total_q;

endmodule
