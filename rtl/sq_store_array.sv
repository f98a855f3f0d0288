// Store queue entries

module sq_store_array
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1,
  localparam int WordWidth   = IndexWidth - 1
) (
  input  logic [3:0]                                              group_clk,
  input  logic                                                    rst_n,
  input  logic                                                    scan_en,
  input  logic                                                    scan_loaded,

  // Allocation, cycle 1
  input  logic [Slots-1:0]                                        alloc_valid,
  input  logic [Slots-1:0]                                        alloc_store,
  input  logic [Slots-1:0][PosWidth-1:0]                          alloc_sq_pos,
  input  logic [Slots-1:0][PosWidth-1:0]                          alloc_lq_pos,
  input  logic [Slots-1:0][SsitIndexWidth-1:0]                    alloc_ssit_index,

  // Prediction, cycle 3
  input  logic [Slots-1:0]                                        pred_valid,
  input  logic [Slots-1:0]                                        pred_store,
  input  logic [Slots-1:0][PosWidth-1:0]                          pred_sq_pos,
  input  logic [Slots-1:0][SsitEntryWidth-1:0]                    pred_entry,

  // Squash, cycle 1
  input  logic                                                    squash_valid,
  input  logic [PosWidth-1:0]                                     squash_sq_tail,
  input  logic [PosWidth-1:0]                                     sq_tail,

  // Commit, cycle 1
  input  logic [Slots-1:0]                                        commit_valid,
  input  logic [Slots-1:0]                                        commit_store,

  // Store-address pins
  input  logic [StorePipes-1:0]                                   sa_valid,
  input  logic [StorePipes-1:0][IndexWidth-1:0]                   sa_idx,
  input  logic [StorePipes-1:0][AddrWidth-1:0]                    sa_addr,
  input  logic [StorePipes-1:0][MaskWidth-1:0]                    sa_mask,

  // Store check toward the LQ, cycle 1
  output logic [StorePipes-1:0]                                   check_valid,
  output logic [StorePipes-1:0][PosWidth-1:0]                     check_pos,
  output logic [StorePipes-1:0][PosWidth-1:0]                     check_lq_pos,
  output logic [StorePipes-1:0][AddrWidth-1:0]                    check_addr,
  output logic [StorePipes-1:0][MaskWidth-1:0]                    check_mask,

  // Store fields for the merge, cycle 2
  input  logic [StorePipes-1:0][IndexWidth-1:0]                   info_index,
  output logic [StorePipes-1:0][SsitIndexWidth-1:0]               info_ssit_index,
  output logic [StorePipes-1:0][SsitEntryWidth-1:0]               info_entry,

  // Store data, cycle 1
  input  logic [StorePipes-1:0]                                   data_write_valid,
  input  logic [StorePipes-1:0][WordWidth-1:0]                    data_write_word,

  // Load search, request in cycle 1 and hits in cycle 3
  input  logic [LoadPipes-1:0]                                    search_valid,
  input  logic [LoadPipes-1:0][AddrWidth-1:0]                     search_addr,
  input  logic [LoadPipes-1:0][MaskWidth-1:0]                     search_mask,
  input  logic [LoadPipes-1:0][PosWidth-1:0]                      search_sq_pos,
  output logic [LoadPipes-1:0][QUEUE_DEPTH-1:0][MaskWidth-1:0]    search_hit,
  output logic [LoadPipes-1:0][QUEUE_DEPTH-1:0]                   search_data_valid,

  // Drain
  output logic [PosWidth-1:0]                                     commit_pos,
  input  logic [IndexWidth-1:0]                                   offer_index,
  output logic [AddrWidth-1:0]                                    offer_addr,
  output logic [MaskWidth-1:0]                                    offer_mask,
  output logic [SsitEntryWidth-1:0]                               offer_entry,
  input  logic                                                    drain_valid,
  output logic [PosWidth-1:0]                                     sq_head_pos,
  output logic                                                    sq_free_now
);

  localparam int Blocks = (QUEUE_DEPTH + BlockEntries - 1) / BlockEntries;
  localparam int Lanes  = Slots;

  typedef logic [PosWidth-1:0] position_t;

  function automatic logic older(position_t a, position_t b);
    return position_older(a, b, IndexWidth);
  endfunction

  function automatic position_t advance(position_t pos, logic [2:0] count);
    return position_t'(position_advance(pos, count, IndexWidth, QUEUE_DEPTH));
  endfunction

  logic                        input_clk;
  logic                        pointer_clk;

  logic [StorePipes-1:0]                 store_valid;
  logic [StorePipes-1:0][IndexWidth-1:0] store_index;
  logic [StorePipes-1:0][AddrWidth-1:0]  store_addr;
  logic [StorePipes-1:0][MaskWidth-1:0]  store_mask;

  logic [QUEUE_DEPTH-1:0]      entry_live;
  logic [QUEUE_DEPTH-1:0]      entry_addr_valid;
  logic [QUEUE_DEPTH-1:0]      entry_data_valid;
  logic [QUEUE_DEPTH-1:0]      entry_wrap;
  position_t                   entry_lq_pos [QUEUE_DEPTH];
  logic [AddrWidth-1:0]        entry_addr [QUEUE_DEPTH];
  logic [MaskWidth-1:0]        entry_mask [QUEUE_DEPTH];
  logic [SsitIndexWidth-1:0]   entry_ssit_index [QUEUE_DEPTH];
  logic [SsitEntryWidth-1:0]   entry_pred [QUEUE_DEPTH];

  logic [Lanes-1:0]            alloc_lane_valid;
  position_t [Lanes-1:0]       alloc_lane_pos;
  position_t [Lanes-1:0]       alloc_lane_lq_pos;
  logic [Lanes-1:0][SsitIndexWidth-1:0] alloc_lane_index;
  logic [Lanes-1:0]            pred_lane_valid;
  logic [Lanes-1:0][IndexWidth-1:0] pred_lane_index;
  logic [Lanes-1:0][SsitEntryWidth-1:0] pred_lane_entry;

  logic                        squash_any;
  logic [QUEUE_DEPTH-1:0]      squash_now;
  logic [QUEUE_DEPTH-1:0]      accept;

  logic [2:0]                  store_commits;
  position_t                   head;
  logic [SearchDelay-1:0]      released;
  logic                        free_event;
  logic                        search_end;
  logic [IndexWidth-1:0]       expire_index;

  assign input_clk   = group_clk[StoreInputGroup];
  assign pointer_clk = group_clk[StoreArrayGroup];

  // Register the store-address pins
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= sa_valid;
    end
  end

  // Take a pipe's fields only with its valid, so that idle values on the
  // pins do not toggle the broadcast to the check
  for (genvar q = 0; q < StorePipes; q++) begin : g_input
    logic                  pipe_clk;
    logic [IndexWidth-1:0] index_q;
    logic [AddrWidth-1:0]  addr_q;
    logic [MaskWidth-1:0]  mask_q;

    sq_clock_gate u_input_gate (
      .clk         (input_clk),
      .enable      (sa_valid[q]),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
      index_q <= sa_idx[q];
      addr_q  <= sa_addr[q];
      mask_q  <= sa_mask[q];
    end

    assign store_index[q] = index_q;
    assign store_addr[q]  = addr_q;
    assign store_mask[q]  = mask_q;
  end

  // Sort the group's stores into lanes by the low index bits. A group takes
  // consecutive positions and the depth is a multiple of four, so no two
  // stores of a group share a lane, and entry e is written only from lane
  // e % 4.
  always_comb begin
    for (int r = 0; r < Lanes; r++) begin
      alloc_lane_valid[r]  = 1'b0;
      alloc_lane_pos[r]    = '0;
      alloc_lane_lq_pos[r] = '0;
      alloc_lane_index[r]  = '0;
      pred_lane_valid[r]   = 1'b0;
      pred_lane_index[r]   = '0;
      pred_lane_entry[r]   = '0;
      for (int k = 0; k < Slots; k++) begin
        if (alloc_valid[k] && alloc_store[k] && (alloc_sq_pos[k][1:0] == 2'(r))) begin
          alloc_lane_valid[r]  = 1'b1;
          alloc_lane_pos[r]    = alloc_lane_pos[r] | alloc_sq_pos[k];
          alloc_lane_lq_pos[r] = alloc_lane_lq_pos[r] | alloc_lq_pos[k];
          alloc_lane_index[r]  = alloc_lane_index[r] | alloc_ssit_index[k];
        end
        if (pred_valid[k] && pred_store[k] && (pred_sq_pos[k][1:0] == 2'(r))) begin
          pred_lane_valid[r] = 1'b1;
          pred_lane_index[r] = pred_lane_index[r] | pred_sq_pos[k][IndexWidth-1:0];
          pred_lane_entry[r] = pred_lane_entry[r] | pred_entry[k];
        end
      end
    end
  end

  // Find the entries that the flush squashes. Every live entry lies in
  // [head, tail), so the restored tail alone places it once the range is
  // known to be non-empty.
  assign squash_any = squash_valid & (squash_sq_tail != sq_tail);

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      squash_now[e] = squash_any & entry_live[e] & !older({entry_wrap[e], IndexWidth'(e)}, squash_sq_tail);
      accept[e]     = entry_live[e] & ~squash_now[e];
    end
  end

  // Decode the read indexes. An index past the last entry selects
  // nothing and reads zeros, so that no read leaves the arrays.
  logic [StorePipes-1:0][QUEUE_DEPTH-1:0] store_select;
  logic [StorePipes-1:0][QUEUE_DEPTH-1:0] info_select;
  logic [QUEUE_DEPTH-1:0]                 offer_select;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int q = 0; q < StorePipes; q++) begin
        store_select[q][e] = (store_index[q] == IndexWidth'(e));
        info_select[q][e]  = (info_index[q] == IndexWidth'(e));
      end
      offer_select[e] = (offer_index == IndexWidth'(e));
    end
  end

  // Pass addresses of live stores on to the LQ check. A store squashed on
  // the same edge is dropped by the violation select, to keep the squash
  // compare off the copy gates.
  always_comb begin
    for (int q = 0; q < StorePipes; q++) begin
      check_valid[q]  = store_valid[q] & |(store_select[q] & entry_live);
      check_pos[q]    = {|(store_select[q] & entry_wrap), store_index[q]};
      check_lq_pos[q] = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        check_lq_pos[q] = check_lq_pos[q] | (entry_lq_pos[e] & {PosWidth{store_select[q][e]}});
      end
      check_addr[q]  = store_addr[q];
      check_mask[q]  = store_mask[q];
    end
  end

  // Read the store fields for the merge
  always_comb begin
    for (int q = 0; q < StorePipes; q++) begin
      info_ssit_index[q] = '0;
      info_entry[q]      = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        info_ssit_index[q] = info_ssit_index[q] | (entry_ssit_index[e] & {SsitIndexWidth{info_select[q][e]}});
        info_entry[q]      = info_entry[q] | (entry_pred[e] & {SsitEntryWidth{info_select[q][e]}});
      end
    end
  end

  // Read the offered store for the drain
  always_comb begin
    offer_addr  = '0;
    offer_mask  = '0;
    offer_entry = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      offer_addr  = offer_addr | (entry_addr[e] & {AddrWidth{offer_select[e]}});
      offer_mask  = offer_mask | (entry_mask[e] & {MaskWidth{offer_select[e]}});
      offer_entry = offer_entry | (entry_pred[e] & {SsitEntryWidth{offer_select[e]}});
    end
  end

  // Count the retiring stores
  always_comb begin
    store_commits = '0;
    for (int k = 0; k < Slots; k++) begin
      store_commits = store_commits + 3'(commit_valid[k] & commit_store[k]);
    end
  end

  // Delay each handshake to the free and to the end of its search
  assign free_event = released[FreeDelay-1];
  assign search_end = released[SearchDelay-1];

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      released     <= '0;
      commit_pos   <= '0;
      head         <= '0;
      expire_index <= '0;
    end else begin
      released   <= {released[SearchDelay-2:0], drain_valid};
      commit_pos <= advance(commit_pos, store_commits);
      if (free_event) begin
        head <= advance(head, 3'd1);
      end
      if (search_end) begin
        expire_index <= (expire_index == IndexWidth'(QUEUE_DEPTH - 1)) ? '0 : expire_index + 1'b1;
      end
    end
  end

  assign sq_head_pos = head;

  // The entry that the head frees at the end of this cycle, for rn_ready
  assign sq_free_now = free_event;

  // Entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    localparam int Group = sq_entry_group(e);
    localparam int Lane  = e % Lanes;

    logic                        entry_clk;
    logic                        alloc_clk;
    logic                        pred_clk;
    logic                        address_clk;

    logic                        alloc_hit;
    logic                        pred_hit;
    logic [StorePipes-1:0]       address_hit;
    logic                        address_write;
    logic                        data_write;
    logic                        free_now;
    logic                        expire_now;

    logic                        live_q;
    logic                        addr_valid_q;
    logic                        data_valid_q;
    logic                        wrap_q;
    position_t                   lq_pos_q;
    logic [SsitIndexWidth-1:0]   ssit_index_q;
    logic [SsitEntryWidth-1:0]   pred_q;
    logic [AddrWidth-1:0]        addr_q;
    logic [MaskWidth-1:0]        mask_q;

    assign entry_clk = group_clk[Group];

    // Decode the writers of this entry
    always_comb begin
      alloc_hit = alloc_lane_valid[Lane] & (alloc_lane_pos[Lane][IndexWidth-1:0] == IndexWidth'(e));
      pred_hit  = pred_lane_valid[Lane] & (pred_lane_index[Lane] == IndexWidth'(e));
      for (int q = 0; q < StorePipes; q++) begin
        address_hit[q] = store_valid[q] & (store_index[q] == IndexWidth'(e)) & accept[e];
      end
      address_write = |address_hit;
      data_write    = data_write_valid[e % 2] & (data_write_word[e % 2] == WordWidth'(e / 2)) & accept[e];
      free_now      = free_event & (head[IndexWidth-1:0] == IndexWidth'(e));
      expire_now    = search_end & (expire_index == IndexWidth'(e));
    end

    // Write the rename fields
    sq_clock_gate u_alloc_gate (
      .clk         (entry_clk),
      .enable      (alloc_hit),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      wrap_q       <= alloc_lane_pos[Lane][IndexWidth];
      lq_pos_q     <= alloc_lane_lq_pos[Lane];
      ssit_index_q <= alloc_lane_index[Lane];
    end

    sq_clock_gate u_pred_gate (
      .clk         (entry_clk),
      .enable      (pred_hit),
      .test_enable (scan_en),
      .gated_clk   (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      pred_q <= pred_lane_entry[Lane];
    end

    // Write the address. Pipe 1 wins when both pipes name this entry.
    sq_clock_gate u_address_gate (
      .clk         (entry_clk),
      .enable      (address_write),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      addr_q <= address_hit[1] ? store_addr[1] : store_addr[0];
      mask_q <= address_hit[1] ? store_mask[1] : store_mask[0];
    end

    // Track the entry state. Allocation wins, because it never meets a
    // squash or a free of the same entry.
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        live_q       <= 1'b0;
        addr_valid_q <= 1'b0;
        data_valid_q <= 1'b0;
      end else if (alloc_hit) begin
        live_q       <= 1'b1;
        addr_valid_q <= 1'b0;
        data_valid_q <= 1'b0;
      end else begin
        if (squash_now[e] || free_now) begin
          live_q <= 1'b0;
        end
        if (squash_now[e] || expire_now) begin
          addr_valid_q <= 1'b0;
        end else if (address_write) begin
          addr_valid_q <= 1'b1;
        end
        if (squash_now[e]) begin
          data_valid_q <= 1'b0;
        end else if (data_write) begin
          data_valid_q <= 1'b1;
        end
      end
    end

    assign entry_live[e]       = live_q;
    assign entry_addr_valid[e] = addr_valid_q;
    assign entry_data_valid[e] = data_valid_q;
    assign entry_wrap[e]       = wrap_q;
    assign entry_lq_pos[e]     = lq_pos_q;
    assign entry_ssit_index[e] = ssit_index_q;
    assign entry_pred[e]       = pred_q;
    assign entry_addr[e]       = addr_q;
    assign entry_mask[e]       = mask_q;

    // Check that allocation lands only on a free entry out of the search.
    // rn_ready counts a free in its own cycle, so the earliest allocation
    // of a drained entry comes on the edge that ends its search.
    assert property (@(posedge entry_clk) disable iff (!rst_n || scan_loaded)
      !alloc_hit || (!live_q && (!addr_valid_q || expire_now)));
  end

  // Search blocks. Each block holds its own copy of the three search
  // requests to keep the address fan-out local.
  for (genvar j = 0; j < Blocks; j++) begin : g_block
    localparam int Group = sq_block_group(j);
    localparam int First = j * BlockEntries;
    localparam int Count = (QUEUE_DEPTH - First < BlockEntries) ? QUEUE_DEPTH - First : BlockEntries;

    logic block_clk;

    assign block_clk = group_clk[Group];

    for (genvar p = 0; p < LoadPipes; p++) begin : g_pipe
      logic                          copy_clk;
      logic                          hit_clk;
      logic                          copy_valid;
      logic [AddrWidth-1:0]          copy_addr;
      logic [MaskWidth-1:0]          copy_mask;
      position_t                     copy_pos;
      logic [Count-1:0][MaskWidth-1:0] hit_next;
      logic [Count-1:0][MaskWidth-1:0] hit_q;
      logic [Count-1:0]              data_valid_q;

      // Copy the request near the block
      sq_clock_gate u_copy_gate (
        .clk         (block_clk),
        .enable      (search_valid[p]),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge block_clk) begin
        if (!rst_n) begin
          copy_valid <= 1'b0;
        end else begin
          copy_valid <= search_valid[p];
        end
      end

      always_ff @(posedge copy_clk) begin
        copy_addr <= search_addr[p];
        copy_mask <= search_mask[p];
        copy_pos  <= search_sq_pos[p];
      end

      // Compare every older store of the block by byte
      always_comb begin
        for (int i = 0; i < Count; i++) begin
          hit_next[i] = '0;
          if (entry_addr_valid[First+i] && (entry_addr[First+i] == copy_addr) &&
              older({entry_wrap[First+i], IndexWidth'(First + i)}, copy_pos)) begin
            hit_next[i] = entry_mask[First+i] & copy_mask;
          end
        end
      end

      sq_clock_gate u_hit_gate (
        .clk         (block_clk),
        .enable      (copy_valid),
        .test_enable (scan_en),
        .gated_clk   (hit_clk)
      );

      always_ff @(posedge hit_clk) begin
        hit_q        <= hit_next;
        data_valid_q <= entry_data_valid[First +: Count];
      end

      assign search_hit[p][First +: Count]        = hit_q;
      assign search_data_valid[p][First +: Count] = data_valid_q;
    end
  end

  // Check the pointers
  assert property (@(posedge pointer_clk) disable iff (!rst_n || scan_loaded)
    !free_event || (entry_live[head[IndexWidth-1:0]] && older(head, commit_pos)));

  assert property (@(posedge pointer_clk) disable iff (!rst_n || scan_loaded)
    !older(sq_tail, commit_pos) || (sq_tail[IndexWidth-1:0] == commit_pos[IndexWidth-1:0]));

  // Check that the lanes line up across the wrap
  assert property (@(posedge pointer_clk) QUEUE_DEPTH % Lanes == 0);

endmodule
