// Store-set identifier table

module sq_ssit
  import sq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      scan_loaded,

  // Lookup, slots in cycle 1 and entries in cycle 3
  input  logic [Slots-1:0]                          slot_valid,
  input  logic [Slots-1:0][PcWidth-1:0]             slot_pc,
  output logic [Slots-1:0][SsitIndexWidth-1:0]      slot_ssit_index,
  output logic [Slots-1:0][SsitEntryWidth-1:0]      lookup_entry,

  // Merges from the store-address pipes
  input  logic [StorePipes-1:0]                     merge_valid,
  input  logic [StorePipes-1:0][SsitIndexWidth-1:0] merge_load_index,
  input  logic [StorePipes-1:0][SsitEntryWidth-1:0] merge_load_entry,
  input  logic [StorePipes-1:0][SsitIndexWidth-1:0] merge_store_index,
  input  logic [StorePipes-1:0][SsitEntryWidth-1:0] merge_store_entry,
  output logic [StorePipes-1:0]                     merge_dropped,

  // Clear sweep
  input  logic                                      sweep_request,
  output logic                                      sweep_started
);

  localparam int Banks      = 16;
  localparam int Rows       = 128;
  localparam int QueueDepth = 4;

  typedef struct packed {
    logic [SsitIndexWidth-1:0] load_index;
    logic [SsitEntryWidth-1:0] load_entry;
    logic [SsitIndexWidth-1:0] store_index;
    logic [SsitEntryWidth-1:0] store_entry;
  } merge_t;

  logic [Slots-1:0][3:0]     slot_bank;
  logic [Slots-1:0][6:0]     slot_row;
  logic [Slots-1:0][2:0]     slot_lane;
  logic [Slots-1:0]          slot_win;

  logic [Banks-1:0]          read_enable;
  logic [Banks-1:0][6:0]     read_row;
  logic [Banks-1:0][2:0]     read_lane;
  logic [Banks-1:0][63:0]    read_data;

  logic [Slots-1:0]          read_win;
  logic [Slots-1:0][3:0]     read_bank;
  logic [Banks-1:0][2:0]     read_bank_lane;
  logic                      read_in_sweep;
  logic                      read_clk;

  logic [Banks-1:0][7:0]     bank_byte;
  logic [Slots-1:0][7:0]     lookup_next;
  logic                      lookup_clk;

  logic                      sweep_active;
  logic [6:0]                sweep_row;
  logic                      sweep_start;
  logic                      sweeping;
  logic                      sweep_write;

  merge_t [StorePipes-1:0]   merge_in;
  merge_t [QueueDepth-1:0]   queue;
  logic [QueueDepth-1:0]     queue_write;
  logic [QueueDepth-1:0]     queue_clk;
  logic [2:0]                queue_head;
  logic [2:0]                queue_tail;
  logic [2:0]                queue_count;
  logic [1:0]                merge_accept;
  logic [1:0]                second_slot;

  merge_t                    head_merge;
  logic                      load_has_set;
  logic                      store_has_set;
  logic                      new_set;
  logic [6:0]                merge_set;
  logic                      load_write_needed;
  logic                      store_write_needed;
  logic                      split;
  logic                      second_pending;
  logic                      merge_serve;
  logic                      issue_load;
  logic                      issue_store;
  logic                      dequeue;
  logic [6:0]                set_counter;

  logic                      write_load_valid;
  logic [SsitIndexWidth-1:0] write_load_index;
  logic                      write_store_valid;
  logic [SsitIndexWidth-1:0] write_store_index;
  logic [6:0]                write_set;
  logic                      write_clk;

  logic [Banks-1:0]          load_hit;
  logic [7:0]                load_lane_mask;
  logic [7:0]                store_lane_mask;
  logic [Banks-1:0][7:0]     bank_lane_mask;
  logic [Banks-1:0]          bank_write_enable;
  logic [Banks-1:0][6:0]     bank_write_row;
  logic [Banks-1:0][63:0]    bank_write_mask;
  logic [63:0]               bank_write_data;

  // Hash the PC into bank, row and lane
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      slot_ssit_index[k] = slot_pc[k][13:0] ^ slot_pc[k][27:14] ^ slot_pc[k][41:28] ^ {10'b0, slot_pc[k][45:42]};
      slot_bank[k]       = slot_ssit_index[k][3:0];
      slot_row[k]        = slot_ssit_index[k][10:4];
      slot_lane[k]       = slot_ssit_index[k][13:11];
    end
  end

  // Give each bank to the oldest slot that reads it
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      slot_win[k] = slot_valid[k];
      for (int j = 0; j < k; j++) begin
        if (slot_valid[j] && (slot_bank[j] == slot_bank[k])) begin
          slot_win[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      read_enable[b] = 1'b0;
      read_row[b]    = slot_row[0];
      read_lane[b]   = slot_lane[0];
      for (int k = Slots - 1; k >= 0; k--) begin
        if (slot_valid[k] && (slot_bank[k] == 4'(b))) begin
          read_enable[b] = 1'b1;
          read_row[b]    = slot_row[k];
          read_lane[b]   = slot_lane[k];
        end
      end
    end
  end

  // Register the bank choice beside the macro read
  sq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|slot_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_win <= '0;
    end else begin
      read_win <= slot_win;
    end
  end

  always_ff @(posedge read_clk) begin
    read_bank      <= slot_bank;
    read_bank_lane <= read_lane;
    read_in_sweep  <= sweep_active;
  end

  // Banks
  for (genvar b = 0; b < Banks; b++) begin : g_bank
    sq_rf_128x64 u_bank (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (read_enable[b]),
      .read_row     (read_row[b]),
      .read_data    (read_data[b]),
      .write_enable (bank_write_enable[b]),
      .write_row    (bank_write_row[b]),
      .write_data   (bank_write_data),
      .write_mask   (bank_write_mask[b])
    );
  end

  // Select the lane in each bank, then the bank of each slot. A slot that
  // lost its bank, or read while the sweep ran, predicts nothing.
  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      bank_byte[b] = read_data[b][8*read_bank_lane[b] +: 8];
    end
    for (int k = 0; k < Slots; k++) begin
      lookup_next[k] = bank_byte[read_bank[k]];
      if (!(read_win[k] && lookup_next[k][7] && !read_in_sweep)) begin
        lookup_next[k] = 8'h00;
      end
    end
  end

  sq_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (|read_win),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_entry <= lookup_next;
  end

  // Sweep every row of every bank. A request while a sweep runs is ignored.
  // The sweep after reset starts in the first cycle out of reset.
  assign sweep_start   = sweep_request & ~sweep_active;
  assign sweeping      = sweep_active | sweep_start;
  assign sweep_started = sweep_active & (sweep_row == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_row != 7'(Rows - 1));
      sweep_row    <= sweep_row + 7'd1;
    end
  end

  // Queue merges, pipe 0 first. A merge that finds the queue full is
  // dropped and counted, and merges that meet a sweep are dropped silently.
  assign queue_count = queue_tail - queue_head;

  always_comb begin
    for (int q = 0; q < StorePipes; q++) begin
      merge_in[q].load_index  = merge_load_index[q];
      merge_in[q].load_entry  = merge_load_entry[q];
      merge_in[q].store_index = merge_store_index[q];
      merge_in[q].store_entry = merge_store_entry[q];
    end
    merge_accept[0] = merge_valid[0] & ~sweeping & (queue_count != 3'(QueueDepth));
    merge_accept[1] = merge_valid[1] & ~sweeping & (queue_count + 3'(merge_accept[0]) != 3'(QueueDepth));
    merge_dropped   = merge_valid & ~merge_accept & {StorePipes{~sweeping}};
    second_slot     = queue_tail[1:0] + 2'(merge_accept[0]);
    for (int e = 0; e < QueueDepth; e++) begin
      queue_write[e] = (merge_accept[0] && (queue_tail[1:0] == 2'(e))) ||
                       (merge_accept[1] && (second_slot == 2'(e)));
    end
  end

  for (genvar e = 0; e < QueueDepth; e++) begin : g_queue
    sq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write[e]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[e])
    );

    merge_t stored;

    always_ff @(posedge queue_clk[e]) begin
      if (merge_accept[0] && (queue_tail[1:0] == 2'(e))) begin
        stored <= merge_in[0];
      end else begin
        stored <= merge_in[1];
      end
    end

    assign queue[e] = stored;
  end

  // Apply the store-set rules to the oldest merge
  assign head_merge         = queue[queue_head[1:0]];
  assign load_has_set       = head_merge.load_entry[7];
  assign store_has_set      = head_merge.store_entry[7];
  assign new_set            = ~load_has_set & ~store_has_set;
  assign load_write_needed  = ~load_has_set | store_has_set;
  assign store_write_needed = load_has_set | ~store_has_set;

  always_comb begin
    if (new_set) begin
      merge_set = set_counter;
    end else if (!store_has_set) begin
      merge_set = head_merge.load_entry[6:0];
    end else if (!load_has_set) begin
      merge_set = head_merge.store_entry[6:0];
    end else if (head_merge.load_entry[6:0] < head_merge.store_entry[6:0]) begin
      merge_set = head_merge.load_entry[6:0];
    end else begin
      merge_set = head_merge.store_entry[6:0];
    end
  end

  // Write both entries in one cycle unless they share a bank, in which case
  // the load's entry goes first and the store's follows a cycle later
  assign split       = load_write_needed & store_write_needed &
                       (head_merge.load_index[3:0] == head_merge.store_index[3:0]);
  assign merge_serve = (queue_count != 3'd0) & ~sweeping;
  assign issue_load  = merge_serve & load_write_needed & ~second_pending;
  assign issue_store = merge_serve & store_write_needed & (~split | second_pending);
  assign dequeue     = merge_serve & (~split | second_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      second_pending <= 1'b0;
      set_counter    <= '0;
    end else if (sweep_start) begin
      queue_head     <= queue_tail;
      second_pending <= 1'b0;
    end else begin
      queue_head     <= queue_head + 3'(dequeue);
      queue_tail     <= queue_tail + 3'(merge_accept[0]) + 3'(merge_accept[1]);
      second_pending <= merge_serve & split & ~second_pending;
      if (dequeue && new_set) begin
        set_counter <= set_counter + 7'd1;
      end
    end
  end

  // Register the writes ahead of the macros
  sq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (issue_load | issue_store),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_load_valid  <= 1'b0;
      write_store_valid <= 1'b0;
    end else begin
      write_load_valid  <= issue_load;
      write_store_valid <= issue_store;
    end
  end

  always_ff @(posedge write_clk) begin
    write_load_index  <= head_merge.load_index;
    write_store_index <= head_merge.store_index;
    write_set         <= merge_set;
  end

  // Drive the write ports, the sweep taking every bank. The mask is decoded
  // once per lane and spread over the byte's eight bits. The sweep holds row
  // 0 while rst_n is low and writes it again in the first cycle out of
  // reset, so no bank is written during reset: each of those writes clocked
  // all sixteen write ports.
  assign sweep_write     = sweep_active & rst_n;
  assign bank_write_data = sweep_active ? 64'd0 : {8{1'b1, write_set}};
  assign load_lane_mask  = 8'b1 << write_load_index[13:11];
  assign store_lane_mask = 8'b1 << write_store_index[13:11];

  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      load_hit[b]          = write_load_valid && (write_load_index[3:0] == 4'(b));
      bank_write_enable[b] = sweep_write || load_hit[b] ||
                             (write_store_valid && (write_store_index[3:0] == 4'(b)));
      bank_write_row[b]    = load_hit[b] ? write_load_index[10:4] : write_store_index[10:4];
      bank_lane_mask[b]    = load_hit[b] ? load_lane_mask : store_lane_mask;
      if (sweep_active) begin
        bank_write_row[b]  = sweep_row;
        bank_lane_mask[b]  = '1;
      end
      for (int lane = 0; lane < 8; lane++) begin
        bank_write_mask[b][8*lane +: 8] = {8{bank_lane_mask[b][lane]}};
      end
    end
  end

  // Check the merge queue and the write port sharing
  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    queue_count <= 3'(QueueDepth));

  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    !(sweep_active && (write_load_valid || write_store_valid)));

  // Check that no bank is written during reset but by a merge write that
  // was issued before it, which the reset clears on its first edge. From a
  // random power-up state the first edge in reset may still write.
  assert property (@(posedge clk)
    (!rst_n && !write_load_valid && !write_store_valid) |-> !(|bank_write_enable));

endmodule
