// Rename dispatch

module sq_dispatch
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 scan_loaded,

  // Rename pins
  input  logic [Slots-1:0]                     rn_valid,
  input  logic [Slots-1:0]                     rn_store,
  input  logic [Slots-1:0][PcWidth-1:0]        rn_pc,
  input  logic [Slots-1:0][RobWidth-1:0]       rn_rob,
  output logic                                 rn_ready,
  output logic [Slots-1:0]                     rn_resp_valid,
  output logic [Slots-1:0][PosWidth-1:0]       rn_resp_sq_pos,
  output logic [Slots-1:0][PosWidth-1:0]       rn_resp_lq_pos,
  output logic [Slots-1:0]                     rn_resp_dep,
  output logic [Slots-1:0][PosWidth-1:0]       rn_resp_dep_pos,

  // Flush pins
  input  logic                                 fl_valid,
  input  logic [PosWidth-1:0]                  fl_sq_tail,
  input  logic [PosWidth-1:0]                  fl_lq_tail,

  // Table lookup, cycle 1
  output logic [Slots-1:0]                     slot_valid,
  output logic [Slots-1:0][PcWidth-1:0]        slot_pc,
  input  logic [Slots-1:0][SsitIndexWidth-1:0] slot_ssit_index,

  // Allocation, cycle 1
  output logic [Slots-1:0]                     alloc_valid,
  output logic [Slots-1:0]                     alloc_store,
  output logic [Slots-1:0][PosWidth-1:0]       alloc_sq_pos,
  output logic [Slots-1:0][PosWidth-1:0]       alloc_lq_pos,
  output logic [Slots-1:0][RobWidth-1:0]       alloc_rob,
  output logic [Slots-1:0][SsitIndexWidth-1:0] alloc_ssit_index,

  // Prediction, cycle 3
  input  logic [Slots-1:0][SsitEntryWidth-1:0] lookup_entry,
  output logic [Slots-1:0]                     pred_valid,
  output logic [Slots-1:0]                     pred_store,
  output logic [Slots-1:0][PosWidth-1:0]       pred_sq_pos,
  output logic [Slots-1:0][PosWidth-1:0]       pred_lq_pos,
  output logic [Slots-1:0][SsitEntryWidth-1:0] pred_entry,

  // Dependence from the LFST, cycle 4
  input  logic [Slots-1:0]                     dep,
  input  logic [Slots-1:0][PosWidth-1:0]       dep_pos,

  // Squash, cycle 1
  output logic                                 squash_valid,
  output logic [PosWidth-1:0]                  squash_sq_tail,
  output logic [PosWidth-1:0]                  squash_lq_tail,
  output logic [PosWidth-1:0]                  sq_tail,
  output logic [PosWidth-1:0]                  lq_tail,

  // Queue heads
  input  logic [PosWidth-1:0]                  sq_head_pos,
  input  logic [PosWidth-1:0]                  lq_head_pos,

  // Entries that the heads free at the end of this cycle
  input  logic                                 sq_free_now,
  input  logic [2:0]                           lq_free_now
);

  localparam int CountWidth     = IndexWidth + 1;
  localparam int SlotCountWidth = $clog2(Slots + 1);

  // rn_ready in cycle t+1 asks for room for one group in both queues after
  // cycle t
  localparam int ReadyFree = Slots;

  typedef logic [PosWidth-1:0] position_t;

  // Position helpers
  function automatic logic older(position_t a, position_t b);
    return position_older(a, b, IndexWidth);
  endfunction

  function automatic position_t advance(position_t pos, logic [SlotCountWidth-1:0] count);
    return position_t'(position_advance(pos, count, IndexWidth, QUEUE_DEPTH));
  endfunction

  function automatic logic [CountWidth-1:0] free_entries(position_t head, position_t tail);
    logic [CountWidth-1:0] head_index;
    logic [CountWidth-1:0] tail_index;
    head_index = CountWidth'(head[IndexWidth-1:0]);
    tail_index = CountWidth'(tail[IndexWidth-1:0]);
    if (head[IndexWidth] == tail[IndexWidth]) begin
      return CountWidth'(QUEUE_DEPTH) + head_index - tail_index;
    end
    return head_index - tail_index;
  endfunction

  function automatic logic squashed(logic store, position_t sq_pos, position_t lq_pos,
                                    position_t sq_restore, position_t lq_restore);
    if (store) begin
      return !older(sq_pos, sq_restore);
    end
    return !older(lq_pos, lq_restore);
  endfunction

  logic [Slots-1:0]                     input_valid;
  logic [Slots-1:0]                     input_store;
  logic [Slots-1:0][PcWidth-1:0]        input_pc;
  logic [Slots-1:0][RobWidth-1:0]       input_rob;

  logic [Slots-1:0][SlotCountWidth-1:0] stores_before;
  logic [Slots-1:0][SlotCountWidth-1:0] loads_before;
  logic [SlotCountWidth-1:0]            store_total;
  logic [SlotCountWidth-1:0]            load_total;
  position_t                            sq_next_tail;
  position_t                            lq_next_tail;
  logic [CountWidth-1:0]                sq_free;
  logic [CountWidth-1:0]                lq_free;
  logic [Slots:0]                       sq_room;
  logic [Slots:0]                       lq_room;
  logic [SlotCountWidth-1:0]            pin_stores;
  logic [SlotCountWidth-1:0]            pin_loads;

  logic [Slots-1:0]                     stage2_valid;
  logic [Slots-1:0]                     stage2_store;
  position_t [Slots-1:0]                stage2_sq_pos;
  position_t [Slots-1:0]                stage2_lq_pos;
  logic [Slots-1:0]                     stage2_kill;
  logic                                 stage2_clk;

  logic [Slots-1:0]                     stage3_valid;
  logic [Slots-1:0]                     stage3_store;
  position_t [Slots-1:0]                stage3_sq_pos;
  position_t [Slots-1:0]                stage3_lq_pos;
  logic [Slots-1:0]                     stage3_kill;
  logic                                 stage3_clk;

  logic [Slots-1:0]                     stage4_valid;
  logic [Slots-1:0]                     stage4_store;
  position_t [Slots-1:0]                stage4_sq_pos;
  position_t [Slots-1:0]                stage4_lq_pos;
  logic [Slots-1:0]                     stage4_kill;
  logic                                 stage4_clk;

  logic                                 response_enable;
  logic                                 response_clk;

  // Register the rename and flush pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid  <= '0;
      squash_valid <= 1'b0;
    end else begin
      input_valid  <= rn_valid;
      squash_valid <= fl_valid;
    end
  end

  // Take a slot's fields only with its valid, so that idle values on the
  // pins do not toggle the rename logic
  for (genvar k = 0; k < Slots; k++) begin : g_input
    logic                slot_clk;
    logic                store_q;
    logic [PcWidth-1:0]  pc_q;
    logic [RobWidth-1:0] rob_q;

    sq_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (rn_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      store_q <= rn_store[k];
      pc_q    <= rn_pc[k];
      rob_q   <= rn_rob[k];
    end

    assign input_store[k] = store_q;
    assign input_pc[k]    = pc_q;
    assign input_rob[k]   = rob_q;
  end

  always_ff @(posedge clk) begin
    squash_sq_tail <= fl_sq_tail;
    squash_lq_tail <= fl_lq_tail;
  end

  assign slot_valid = input_valid;
  assign slot_pc    = input_pc;

  // Count the stores and loads ahead of each slot
  always_comb begin
    store_total = '0;
    load_total  = '0;
    for (int k = 0; k < Slots; k++) begin
      stores_before[k] = store_total;
      loads_before[k]  = load_total;
      store_total      = store_total + SlotCountWidth'(input_valid[k] && input_store[k]);
      load_total       = load_total + SlotCountWidth'(input_valid[k] && !input_store[k]);
    end
  end

  // Allocate in cycle 1, dropping a group that meets a flush
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      alloc_valid[k]      = input_valid[k] & ~squash_valid;
      alloc_store[k]      = input_store[k];
      alloc_sq_pos[k]     = advance(sq_tail, stores_before[k]);
      alloc_lq_pos[k]     = advance(lq_tail, loads_before[k]);
      alloc_rob[k]        = input_rob[k];
      alloc_ssit_index[k] = slot_ssit_index[k];
    end
  end

  // Advance or restore the tails
  assign sq_next_tail = squash_valid ? squash_sq_tail : advance(sq_tail, store_total);
  assign lq_next_tail = squash_valid ? squash_lq_tail : advance(lq_tail, load_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_tail <= '0;
      lq_tail <= '0;
    end else begin
      sq_tail <= sq_next_tail;
      lq_tail <= lq_next_tail;
    end
  end

  // Free entries after this cycle, before the group at the pins: the group
  // in the input flop is in the next tail, and this cycle's frees are added
  assign sq_free = free_entries(sq_head_pos, sq_next_tail) + CountWidth'(sq_free_now);
  assign lq_free = free_entries(lq_head_pos, lq_next_tail) + CountWidth'(lq_free_now);

  // Room for one more group after n more operations, for n from 0 to Slots.
  // These come from registers only.
  always_comb begin
    for (int n = 0; n <= Slots; n++) begin
      sq_room[n] = sq_free >= CountWidth'(ReadyFree + n);
      lq_room[n] = lq_free >= CountWidth'(ReadyFree + n);
    end
  end

  // Count the group that transfers at the pins in this cycle. Only this count
  // and the select below sit behind the pins.
  always_comb begin
    pin_stores = '0;
    pin_loads  = '0;
    for (int k = 0; k < Slots; k++) begin
      pin_stores = pin_stores + SlotCountWidth'(rn_ready && rn_valid[k] && rn_store[k]);
      pin_loads  = pin_loads + SlotCountWidth'(rn_ready && rn_valid[k] && !rn_store[k]);
    end
  end

  // rn_ready is 1 in the next cycle exactly when both queues have room for a
  // group after this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rn_ready <= 1'b0;
    end else begin
      rn_ready <= sq_room[pin_stores] && lq_room[pin_loads];
    end
  end

  // Stage 2, table data
  sq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (|input_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= '0;
    end else begin
      stage2_valid <= alloc_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_store  <= alloc_store;
    stage2_sq_pos <= alloc_sq_pos;
    stage2_lq_pos <= alloc_lq_pos;
  end

  // Find the slots that a flush squashes in each later stage
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      stage2_kill[k] = squash_valid & squashed(stage2_store[k], stage2_sq_pos[k], stage2_lq_pos[k],
                                               squash_sq_tail, squash_lq_tail);
      stage3_kill[k] = squash_valid & squashed(stage3_store[k], stage3_sq_pos[k], stage3_lq_pos[k],
                                               squash_sq_tail, squash_lq_tail);
      stage4_kill[k] = squash_valid & squashed(stage4_store[k], stage4_sq_pos[k], stage4_lq_pos[k],
                                               squash_sq_tail, squash_lq_tail);
    end
  end

  // Stage 3, LFST
  sq_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (|stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= '0;
    end else begin
      stage3_valid <= stage2_valid & ~stage2_kill;
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_store  <= stage2_store;
    stage3_sq_pos <= stage2_sq_pos;
    stage3_lq_pos <= stage2_lq_pos;
  end

  // Send the predictions of live slots to the queues and the LFST
  assign pred_valid  = stage3_valid & ~stage3_kill;
  assign pred_store  = stage3_store;
  assign pred_sq_pos = stage3_sq_pos;
  assign pred_lq_pos = stage3_lq_pos;
  assign pred_entry  = lookup_entry;

  // Stage 4, beside the LFST result
  sq_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (|pred_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= '0;
    end else begin
      stage4_valid <= pred_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_store  <= stage3_store;
    stage4_sq_pos <= stage3_sq_pos;
    stage4_lq_pos <= stage3_lq_pos;
  end

  // Register the response. Its fields are cleared by reset, so the gate
  // also opens while rst_n is low.
  assign response_enable = (|stage4_valid) | ~rst_n;

  sq_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rn_resp_valid <= '0;
    end else begin
      rn_resp_valid <= stage4_valid & ~stage4_kill;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rn_resp_sq_pos  <= '0;
      rn_resp_lq_pos  <= '0;
      rn_resp_dep     <= '0;
      rn_resp_dep_pos <= '0;
    end else begin
      rn_resp_sq_pos  <= stage4_sq_pos;
      rn_resp_lq_pos  <= stage4_lq_pos;
      rn_resp_dep     <= dep;
      rn_resp_dep_pos <= dep_pos;
    end
  end

  // Check that rename keeps to rn_ready and to the flush rule
  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    !squash_valid || (input_valid == '0));

  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    CountWidth'(store_total) <= free_entries(sq_head_pos, sq_tail));

  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    CountWidth'(load_total) <= free_entries(lq_head_pos, lq_tail));

endmodule
