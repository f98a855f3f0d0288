// Load queue address array

module sq_load_array
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1
) (
  input  logic [3:0]                                   group_clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         scan_loaded,

  // Allocation, cycle 1
  input  logic [Slots-1:0]                             alloc_valid,
  input  logic [Slots-1:0]                             alloc_store,
  input  logic [Slots-1:0][PosWidth-1:0]               alloc_lq_pos,
  input  logic [Slots-1:0][RobWidth-1:0]               alloc_rob,
  input  logic [Slots-1:0][SsitIndexWidth-1:0]         alloc_ssit_index,

  // Prediction, cycle 3
  input  logic [Slots-1:0]                             pred_valid,
  input  logic [Slots-1:0]                             pred_store,
  input  logic [Slots-1:0][PosWidth-1:0]               pred_lq_pos,
  input  logic [Slots-1:0][SsitEntryWidth-1:0]         pred_entry,

  // Squash, cycle 1
  input  logic                                         squash_valid,
  input  logic [PosWidth-1:0]                          squash_lq_tail,
  input  logic [PosWidth-1:0]                          lq_tail,
  output logic [QUEUE_DEPTH-1:0]                       squash_now,

  // Commit, cycle 1
  input  logic [Slots-1:0]                             commit_valid,
  input  logic [Slots-1:0]                             commit_store,

  // Load search writes, cycle 1
  input  logic [LoadPipes-1:0]                         search_valid,
  input  logic [LoadPipes-1:0][AddrWidth-1:0]          search_addr,
  input  logic [LoadPipes-1:0][MaskWidth-1:0]          search_mask,
  input  logic [LoadPipes-1:0][PosWidth-1:0]           search_lq_pos,

  // Store check, request in cycle 1 and hits in cycle 3
  input  logic [StorePipes-1:0]                        check_valid,
  input  logic [StorePipes-1:0][PosWidth-1:0]          check_lq_pos,
  input  logic [StorePipes-1:0][AddrWidth-1:0]         check_addr,
  input  logic [StorePipes-1:0][MaskWidth-1:0]         check_mask,
  output logic [StorePipes-1:0][QUEUE_DEPTH-1:0]       check_hit,

  // Entry fields for the violation select
  output logic [QUEUE_DEPTH-1:0]                       entry_wrap,
  output logic [QUEUE_DEPTH-1:0][RobWidth-1:0]         entry_rob,
  output logic [QUEUE_DEPTH-1:0][SsitIndexWidth-1:0]   entry_ssit_index,
  output logic [QUEUE_DEPTH-1:0][SsitEntryWidth-1:0]   entry_pred,

  output logic [PosWidth-1:0]                          lq_head_pos,
  output logic [2:0]                                   lq_free_now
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

  logic                        pointer_clk;

  logic [QUEUE_DEPTH-1:0]      entry_live;
  logic [QUEUE_DEPTH-1:0]      entry_executed;
  logic [AddrWidth-1:0]        entry_addr [QUEUE_DEPTH];
  logic [MaskWidth-1:0]        entry_mask [QUEUE_DEPTH];

  logic [Lanes-1:0]            alloc_lane_valid;
  position_t [Lanes-1:0]       alloc_lane_pos;
  logic [Lanes-1:0][RobWidth-1:0] alloc_lane_rob;
  logic [Lanes-1:0][SsitIndexWidth-1:0] alloc_lane_index;
  logic [Lanes-1:0]            pred_lane_valid;
  logic [Lanes-1:0][IndexWidth-1:0] pred_lane_index;
  logic [Lanes-1:0][SsitEntryWidth-1:0] pred_lane_entry;

  logic                        squash_any;
  logic [2:0]                  load_commits;
  position_t                   head;
  position_t [Slots-1:0]       retire_pos;
  logic [Slots-1:0][IndexWidth-1:0] retire_index;
  logic [QUEUE_DEPTH-1:0]      free_now;

  assign pointer_clk = group_clk[LoadArrayGroup];

  // Sort the group's loads into lanes by the low index bits, as in the SQ
  always_comb begin
    for (int r = 0; r < Lanes; r++) begin
      alloc_lane_valid[r] = 1'b0;
      alloc_lane_pos[r]   = '0;
      alloc_lane_rob[r]   = '0;
      alloc_lane_index[r] = '0;
      pred_lane_valid[r]  = 1'b0;
      pred_lane_index[r]  = '0;
      pred_lane_entry[r]  = '0;
      for (int k = 0; k < Slots; k++) begin
        if (alloc_valid[k] && !alloc_store[k] && (alloc_lq_pos[k][1:0] == 2'(r))) begin
          alloc_lane_valid[r] = 1'b1;
          alloc_lane_pos[r]   = alloc_lane_pos[r] | alloc_lq_pos[k];
          alloc_lane_rob[r]   = alloc_lane_rob[r] | alloc_rob[k];
          alloc_lane_index[r] = alloc_lane_index[r] | alloc_ssit_index[k];
        end
        if (pred_valid[k] && !pred_store[k] && (pred_lq_pos[k][1:0] == 2'(r))) begin
          pred_lane_valid[r] = 1'b1;
          pred_lane_index[r] = pred_lane_index[r] | pred_lq_pos[k][IndexWidth-1:0];
          pred_lane_entry[r] = pred_lane_entry[r] | pred_entry[k];
        end
      end
    end
  end

  // Find the entries that the flush squashes
  assign squash_any = squash_valid & (squash_lq_tail != lq_tail);

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      squash_now[e] = squash_any & entry_live[e] & !older({entry_wrap[e], IndexWidth'(e)}, squash_lq_tail);
    end
  end

  // Free the retiring loads from the head
  always_comb begin
    load_commits = '0;
    for (int k = 0; k < Slots; k++) begin
      load_commits = load_commits + 3'(commit_valid[k] && !commit_store[k]);
    end
    for (int k = 0; k < Slots; k++) begin
      retire_pos[k]   = advance(head, 3'(k));
      retire_index[k] = retire_pos[k][IndexWidth-1:0];
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      free_now[e] = 1'b0;
      for (int k = 0; k < Slots; k++) begin
        if ((3'(k) < load_commits) && (retire_index[k] == IndexWidth'(e))) begin
          free_now[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= advance(head, load_commits);
    end
  end

  assign lq_head_pos = head;

  // The entries that the head frees at the end of this cycle, for rn_ready
  assign lq_free_now = load_commits;

  // Entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    localparam int Group = lq_entry_group(e);
    localparam int Lane  = e % Lanes;

    logic                        entry_clk;
    logic                        alloc_clk;
    logic                        pred_clk;
    logic                        address_clk;

    logic                        alloc_hit;
    logic                        pred_hit;
    logic [LoadPipes-1:0]        address_hit;
    logic                        address_write;
    logic [AddrWidth-1:0]        address_value;
    logic [MaskWidth-1:0]        mask_value;

    logic                        live_q;
    logic                        executed_q;
    logic                        wrap_q;
    logic [RobWidth-1:0]         rob_q;
    logic [SsitIndexWidth-1:0]   ssit_index_q;
    logic [SsitEntryWidth-1:0]   pred_q;
    logic [AddrWidth-1:0]        addr_q;
    logic [MaskWidth-1:0]        mask_q;

    assign entry_clk = group_clk[Group];

    // Decode the writers of this entry
    always_comb begin
      alloc_hit = alloc_lane_valid[Lane] & (alloc_lane_pos[Lane][IndexWidth-1:0] == IndexWidth'(e));
      pred_hit  = pred_lane_valid[Lane] & (pred_lane_index[Lane] == IndexWidth'(e));
      address_value = search_addr[0];
      mask_value    = search_mask[0];
      for (int p = 0; p < LoadPipes; p++) begin
        address_hit[p] = search_valid[p] & (search_lq_pos[p][IndexWidth-1:0] == IndexWidth'(e)) &
                         live_q & ~squash_now[e];
        if (address_hit[p]) begin
          address_value = search_addr[p];
          mask_value    = search_mask[p];
        end
      end
      address_write = |address_hit;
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
      rob_q        <= alloc_lane_rob[Lane];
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

    // Write the load address
    sq_clock_gate u_address_gate (
      .clk         (entry_clk),
      .enable      (address_write),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      addr_q <= address_value;
      mask_q <= mask_value;
    end

    // Track the entry state. A retire or squash clears executed ahead of a
    // search write of the same edge, so a free entry never reports a hit.
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        live_q     <= 1'b0;
        executed_q <= 1'b0;
      end else if (alloc_hit) begin
        live_q     <= 1'b1;
        executed_q <= 1'b0;
      end else if (squash_now[e] || free_now[e]) begin
        live_q     <= 1'b0;
        executed_q <= 1'b0;
      end else if (address_write) begin
        executed_q <= 1'b1;
      end
    end

    assign entry_live[e]       = live_q;
    assign entry_executed[e]   = executed_q;
    assign entry_wrap[e]       = wrap_q;
    assign entry_rob[e]        = rob_q;
    assign entry_ssit_index[e] = ssit_index_q;
    assign entry_pred[e]       = pred_q;
    assign entry_addr[e]       = addr_q;
    assign entry_mask[e]       = mask_q;

    // Check that allocation lands only on a free entry and retire only on a
    // live one
    assert property (@(posedge entry_clk) disable iff (!rst_n || scan_loaded)
      !alloc_hit || !live_q);

    assert property (@(posedge entry_clk) disable iff (!rst_n || scan_loaded)
      !free_now[e] || live_q);
  end

  // Check blocks, each with its own copy of the two store addresses
  for (genvar j = 0; j < Blocks; j++) begin : g_block
    localparam int Group = lq_block_group(j);
    localparam int First = j * BlockEntries;
    localparam int Count = (QUEUE_DEPTH - First < BlockEntries) ? QUEUE_DEPTH - First : BlockEntries;

    logic block_clk;

    assign block_clk = group_clk[Group];

    for (genvar q = 0; q < StorePipes; q++) begin : g_pipe
      logic                   copy_clk;
      logic                   hit_clk;
      logic                   copy_valid;
      position_t              copy_lq_pos;
      logic                   younger_any;
      logic [AddrWidth-1:0]   copy_addr;
      logic [MaskWidth-1:0]   copy_mask;
      logic [Count-1:0]       hit_next;
      logic [Count-1:0]       hit_q;

      // Copy the store address near the block
      sq_clock_gate u_copy_gate (
        .clk         (block_clk),
        .enable      (check_valid[q]),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge block_clk) begin
        if (!rst_n) begin
          copy_valid <= 1'b0;
        end else begin
          copy_valid <= check_valid[q];
        end
      end

      always_ff @(posedge copy_clk) begin
        copy_lq_pos <= check_lq_pos[q];
        copy_addr   <= check_addr[q];
        copy_mask   <= check_mask[q];
      end

      // Compare every executed younger load of the block. The loads younger
      // than the store are those from its next-load position up to the tail,
      // and there are none when that position is the tail.
      assign younger_any = copy_lq_pos != lq_tail;

      always_comb begin
        for (int i = 0; i < Count; i++) begin
          hit_next[i] = younger_any & entry_executed[First+i] & ~squash_now[First+i] &
                        !older({entry_wrap[First+i], IndexWidth'(First + i)}, copy_lq_pos) &
                        (entry_addr[First+i] == copy_addr) &
                        (|(entry_mask[First+i] & copy_mask));
        end
      end

      sq_clock_gate u_hit_gate (
        .clk         (block_clk),
        .enable      (copy_valid),
        .test_enable (scan_en),
        .gated_clk   (hit_clk)
      );

      always_ff @(posedge hit_clk) begin
        hit_q <= hit_next;
      end

      assign check_hit[q][First +: Count] = hit_q;
    end
  end

  // Check that the lanes line up across the wrap
  assert property (@(posedge pointer_clk) QUEUE_DEPTH % Lanes == 0);

endmodule
