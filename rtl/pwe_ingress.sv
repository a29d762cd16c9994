// Ingress and writeback queues

module pwe_ingress
  import pwe_pkg::*;
(
  input  logic         clk,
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

  // The head of the writeback queue is a register of its own, so a queue of 64 keeps 63 entries behind it
  localparam int STORE_DEPTH = WRITEBACK_DEPTH - 1;
  localparam logic [5:0] STORE_LAST = 6'(STORE_DEPTH - 1);

  // Sector port
  logic         sector_ready_q;
  logic         sector_accept;

  assign cmp_sec_ready = sector_ready_q & rst_n;
  assign sector_accept = cmp_sec_valid & cmp_sec_ready;

  // Sector request register
  logic         request_valid_q;
  logic [33:0]  request_block_q;
  logic [1:0]   request_sector_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= sector_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (sector_accept) begin
      request_block_q <= cmp_sec_addr[39:6];
      request_sector_q <= cmp_sec_addr[5:4];
    end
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

  // Writeback queue head
  logic         head_valid_q;
  logic [33:0]  head_block_q;
  logic [1:0]   head_first_q;
  logic [2:0]   head_count_q;

  // Writeback queue store behind the head
  logic [33:0]  store_block_q [STORE_DEPTH];
  logic [1:0]   store_first_q [STORE_DEPTH];
  logic [2:0]   store_count_q [STORE_DEPTH];
  logic [5:0]   store_write_q;
  logic [5:0]   store_read_q;
  logic [5:0]   store_used_q;
  logic [5:0]   store_tail_q;

  // Last sector taken into the queue and the size of the tail entry
  logic [33:0]  last_block_q;
  logic [1:0]   last_sector_q;
  logic [2:0]   tail_count_q;

  // Present the head, or bypass the request register when the queue is empty
  logic         queue_taken;

  assign wbq_valid = head_valid_q | request_valid_q;
  assign wbq_block = head_valid_q ? head_block_q : request_block_q;
  assign wbq_first = head_valid_q ? head_first_q : request_sector_q;
  assign wbq_count = head_valid_q ? head_count_q : 3'd1;
  assign queue_taken = wbq_valid & wbq_ready;

  // Decide between merge, new entry and bypass
  logic         tail_is_head;
  logic         follows_last;
  logic         merge_possible;
  logic         merge;
  logic         bypass_taken;
  logic         new_entry;
  logic         head_open;
  logic         store_pop;
  logic         new_to_head;
  logic         store_push;
  logic [2:0]   merged_count;

  assign tail_is_head = store_used_q == 6'd0;
  assign follows_last = (request_block_q == last_block_q) && (last_sector_q != 2'd3) && (request_sector_q == last_sector_q + 2'd1);
  assign merge_possible = request_valid_q & head_valid_q & follows_last;
  assign merge = merge_possible & ~(tail_is_head & queue_taken);
  assign bypass_taken = ~head_valid_q & queue_taken;
  assign new_entry = request_valid_q & ~merge & ~bypass_taken;
  assign head_open = ~head_valid_q | queue_taken;
  assign store_pop = head_open & ~tail_is_head;
  assign new_to_head = new_entry & head_open & tail_is_head;
  assign store_push = new_entry & ~new_to_head;
  assign merged_count = tail_count_q + 3'd1;

  // Update the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (drop) begin
      head_valid_q <= 1'b0;
    end else if (head_open) begin
      head_valid_q <= store_pop | new_to_head;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      head_block_q <= store_block_q[store_read_q];
      head_first_q <= store_first_q[store_read_q];
      if (merge && store_used_q == 6'd1) begin
        head_count_q <= merged_count;
      end else begin
        head_count_q <= store_count_q[store_read_q];
      end
    end else if (new_to_head) begin
      head_block_q <= request_block_q;
      head_first_q <= request_sector_q;
      head_count_q <= 3'd1;
    end else if (merge && tail_is_head) begin
      head_count_q <= merged_count;
    end
  end

  // Write the store
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (store_push && store_write_q == 6'(i)) begin
        store_block_q[i] <= request_block_q;
        store_first_q[i] <= request_sector_q;
        store_count_q[i] <= 3'd1;
      end else if (merge && !tail_is_head && store_tail_q == 6'(i)) begin
        store_count_q[i] <= merged_count;
      end
    end
  end

  // Move the store pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_q <= 6'd0;
      store_read_q <= 6'd0;
      store_used_q <= 6'd0;
    end else if (drop) begin
      store_write_q <= 6'd0;
      store_read_q <= 6'd0;
      store_used_q <= 6'd0;
    end else begin
      if (store_push) begin
        store_write_q <= (store_write_q == STORE_LAST) ? 6'd0 : store_write_q + 6'd1;
      end
      if (store_pop) begin
        store_read_q <= (store_read_q == STORE_LAST) ? 6'd0 : store_read_q + 6'd1;
      end
      store_used_q <= store_used_q + {5'd0, store_push} - {5'd0, store_pop};
    end
  end

  // Track the tail
  always_ff @(posedge clk) begin
    if (store_push) begin
      store_tail_q <= store_write_q;
    end
    if (request_valid_q) begin
      last_block_q <= request_block_q;
      last_sector_q <= request_sector_q;
    end
    if (merge) begin
      tail_count_q <= merged_count;
    end else if (new_entry) begin
      tail_count_q <= 3'd1;
    end
  end

  // Count writeback queue entries
  logic [6:0]   queue_used;

  assign queue_used = {6'd0, head_valid_q} + {1'b0, store_used_q};

  // Resolved queue
  logic [33:0]  resolved_block_q [RESOLVED_DEPTH];
  logic [1:0]   resolved_first_q [RESOLVED_DEPTH];
  logic [2:0]   resolved_count_q [RESOLVED_DEPTH];
  logic         resolved_source_q [RESOLVED_DEPTH];
  logic         resolved_merge_q [RESOLVED_DEPTH];
  logic [55:0]  resolved_counter_q [RESOLVED_DEPTH];
  logic [2:0]   resolved_write_q;
  logic [2:0]   resolved_read_q;
  logic [3:0]   resolved_used_q;
  logic         resolved_empty;
  logic         resolved_push;
  logic         resolved_pop;

  assign resolved_empty = resolved_used_q == 4'd0;
  assign rq_free = 4'(RESOLVED_DEPTH) - resolved_used_q;

  // Present the oldest entry, or bypass the counter cache's result when empty
  assign rq_valid = ~resolved_empty | res_valid;
  assign rq_block = resolved_empty ? res_block : resolved_block_q[resolved_read_q];
  assign rq_first = resolved_empty ? res_first : resolved_first_q[resolved_read_q];
  assign rq_count = resolved_empty ? res_count : resolved_count_q[resolved_read_q];
  assign rq_source = resolved_empty ? res_source : resolved_source_q[resolved_read_q];
  assign rq_merge = resolved_empty ? res_merge : resolved_merge_q[resolved_read_q];
  assign rq_counter = resolved_empty ? res_counter : resolved_counter_q[resolved_read_q];

  assign resolved_pop = ~resolved_empty & rq_ready;
  assign resolved_push = res_valid & ~(resolved_empty & rq_ready);

  always_ff @(posedge clk) begin
    if (resolved_push) begin
      resolved_block_q[resolved_write_q] <= res_block;
      resolved_first_q[resolved_write_q] <= res_first;
      resolved_count_q[resolved_write_q] <= res_count;
      resolved_source_q[resolved_write_q] <= res_source;
      resolved_merge_q[resolved_write_q] <= res_merge;
      resolved_counter_q[resolved_write_q] <= res_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_write_q <= 3'd0;
      resolved_read_q <= 3'd0;
      resolved_used_q <= 4'd0;
    end else if (drop) begin
      resolved_write_q <= 3'd0;
      resolved_read_q <= 3'd0;
      resolved_used_q <= 4'd0;
    end else begin
      resolved_write_q <= resolved_write_q + {2'd0, resolved_push};
      resolved_read_q <= resolved_read_q + {2'd0, resolved_pop};
      resolved_used_q <= resolved_used_q + {3'd0, resolved_push} - {3'd0, resolved_pop};
    end
  end

  // Reserve room for the sector a ready port can take next
  // The room checks assume a transfer whenever the port is ready, so the port valid reaches only register enables.
  logic         buffer_room;
  logic         queue_room;
  logic         skid_room;

  assign buffer_room = sb_free > ({7'd0, data_used_q} + {8'd0, sector_ready_q});
  assign queue_room = ({1'b0, queue_used} + {7'd0, request_valid_q} + {7'd0, sector_ready_q}) < 8'(WRITEBACK_DEPTH);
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

  assign cmp_meta_ready = meta_ready_q & rst_n;
  assign meta_accept = cmp_meta_valid & cmp_meta_ready;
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

  // Report idle and dropped work
  // Idle also needs both ready registers low, so a transfer in the cycle that hold_streams rises is never missed.
  assign ingress_idle = ~sector_ready_q & ~meta_ready_q & ~request_valid_q & (data_used_q == 2'd0) & (meta_used_q == 2'd0)
                      & ~head_valid_q & resolved_empty;
  assign ingress_dropped = queue_used + {6'd0, request_valid_q & ~merge_possible} + {3'd0, resolved_used_q};

endmodule
