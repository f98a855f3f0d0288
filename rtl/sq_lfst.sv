// Last-fetched-store table

module sq_lfst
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

  // Slots in cycle 3, after the flush kill
  input  logic [Slots-1:0]                     slot_valid,
  input  logic [Slots-1:0]                     slot_store,
  input  logic [Slots-1:0][PosWidth-1:0]       slot_sq_pos,
  input  logic [Slots-1:0][SsitEntryWidth-1:0] slot_entry,

  // Dependence, cycle 4
  output logic [Slots-1:0]                     dep,
  output logic [Slots-1:0][PosWidth-1:0]       dep_pos,

  // Drain handshake
  input  logic                                 drain_valid,
  input  logic [PosWidth-1:0]                  drain_pos,
  input  logic [SsitEntryWidth-1:0]            drain_entry,

  // Flush, cycle 1
  input  logic                                 squash_valid,
  input  logic [PosWidth-1:0]                  squash_sq_tail,

  // Live store range, for the assertions
  input  logic [PosWidth-1:0]                  sq_head_pos,
  input  logic [PosWidth-1:0]                  sq_tail
);

  localparam int Sets = 1 << (SsitEntryWidth - 1);

  typedef logic [PosWidth-1:0] position_t;

  function automatic logic older(position_t a, position_t b);
    return position_older(a, b, IndexWidth);
  endfunction

  function automatic logic live(position_t pos, position_t head, position_t tail);
    if (head[IndexWidth] == tail[IndexWidth]) begin
      return (pos[IndexWidth] == head[IndexWidth]) &&
             (pos[IndexWidth-1:0] >= head[IndexWidth-1:0]) && (pos[IndexWidth-1:0] < tail[IndexWidth-1:0]);
    end
    if (pos[IndexWidth] == head[IndexWidth]) begin
      return pos[IndexWidth-1:0] >= head[IndexWidth-1:0];
    end
    return pos[IndexWidth-1:0] < tail[IndexWidth-1:0];
  endfunction

  logic [Sets-1:0]               entry_valid;
  logic [PosWidth-1:0][Sets-1:0] entry_pos_bit;
  position_t                     entry_pos [Sets];
  logic [Sets-1:0]               entry_update;
  position_t                     entry_update_pos [Sets];
  logic [Slots-1:0][Sets-1:0]    update_select;
  logic [Sets-1:0]               entry_clear;
  logic [Sets-1:0]               entry_enable;
  logic [Sets-1:0]               entry_clk;

  logic [Slots-1:0][6:0]         slot_set;
  logic [Slots-1:0]              slot_has_set;
  logic [Slots-1:0]              slot_update;
  logic [Slots-1:0]              slot_last_update;
  logic [Slots-1:0]              read_valid;
  position_t [Slots-1:0]         read_pos;
  logic [Slots-1:0]              bypass_hit;
  position_t [Slots-1:0]         bypass_pos;
  logic [Slots-1:0]              table_dep;
  logic [Slots-1:0]              dep_next;
  position_t [Slots-1:0]         dep_pos_next;
  logic                          dep_clk;

  logic                          drain_check;
  logic [6:0]                    drain_set;
  position_t                     drain_check_pos;
  logic                          drain_read_valid;
  position_t                     drain_read_pos;
  logic                          drain_match;

  // Decode the slots
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      slot_set[k]     = slot_entry[k][6:0];
      slot_has_set[k] = slot_valid[k] & slot_entry[k][7];
      slot_update[k]  = slot_has_set[k] & slot_store[k];
    end
  end

  // Read the table for each slot. The positions are read from bit planes,
  // which keeps each read port a 128-to-1 multiplexer per bit rather than a
  // shifter over the whole table.
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      read_valid[k] = entry_valid[slot_set[k]];
      for (int b = 0; b < PosWidth; b++) begin
        read_pos[k][b] = entry_pos_bit[b][slot_set[k]];
      end
    end
  end

  // Take the youngest older store of the group in the same set ahead of the
  // table. That store is always older than the reader, so a bypass needs no
  // position compare.
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      bypass_hit[k] = 1'b0;
      bypass_pos[k] = slot_sq_pos[k];
      for (int j = 0; j < k; j++) begin
        if (slot_update[j] && (slot_set[j] == slot_set[k])) begin
          bypass_hit[k] = 1'b1;
          bypass_pos[k] = slot_sq_pos[j];
        end
      end
      table_dep[k]    = read_valid[k] && older(read_pos[k], slot_sq_pos[k]);
      dep_next[k]     = slot_has_set[k] && (bypass_hit[k] || table_dep[k]);
      dep_pos_next[k] = '0;
      if (dep_next[k]) begin
        dep_pos_next[k] = bypass_hit[k] ? bypass_pos[k] : read_pos[k];
      end
    end
  end

  sq_clock_gate u_dep_gate (
    .clk         (clk),
    .enable      (|slot_valid),
    .test_enable (scan_en),
    .gated_clk   (dep_clk)
  );

  always_ff @(posedge dep_clk) begin
    dep     <= dep_next;
    dep_pos <= dep_pos_next;
  end

  // Register the drain. Its clear lands a cycle after the handshake, well
  // before the entry can be allocated again, and keeps dc_ready off the
  // table's gate enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_check <= 1'b0;
    end else begin
      drain_check <= drain_valid & drain_entry[7];
    end
  end

  always_ff @(posedge clk) begin
    drain_set       <= drain_entry[6:0];
    drain_check_pos <= drain_pos;
  end

  always_comb begin
    drain_read_valid = entry_valid[drain_set];
    for (int b = 0; b < PosWidth; b++) begin
      drain_read_pos[b] = entry_pos_bit[b][drain_set];
    end
  end

  assign drain_match = drain_check && drain_read_valid && (drain_read_pos == drain_check_pos);

  // Keep only the youngest store of the group in each set
  always_comb begin
    for (int k = 0; k < Slots; k++) begin
      slot_last_update[k] = slot_update[k];
      for (int j = k + 1; j < Slots; j++) begin
        if (slot_update[j] && (slot_set[j] == slot_set[k])) begin
          slot_last_update[k] = 1'b0;
        end
      end
      for (int s = 0; s < Sets; s++) begin
        update_select[k][s] = slot_last_update[k] && (slot_set[k] == 7'(s));
      end
    end
  end

  // Update each set from that store, and clear it on its store's drain or on
  // a flush past its position. An update wins.
  always_comb begin
    for (int s = 0; s < Sets; s++) begin
      entry_update[s]     = 1'b0;
      entry_update_pos[s] = '0;
      for (int k = 0; k < Slots; k++) begin
        entry_update[s]     = entry_update[s] | update_select[k][s];
        entry_update_pos[s] = entry_update_pos[s] | (slot_sq_pos[k] & {PosWidth{update_select[k][s]}});
      end
      entry_clear[s]  = entry_valid[s] &&
                        ((squash_valid && !older(entry_pos[s], squash_sq_tail)) ||
                         (drain_match && (drain_set == 7'(s))));
      entry_enable[s] = entry_update[s] || entry_clear[s] || !rst_n;
    end
  end

  // Entries, each behind its own gate. The gate opens only for an update, a
  // clear or reset, so the valid bit takes the update.
  for (genvar s = 0; s < Sets; s++) begin : g_entry
    sq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[s])
    );

    logic      valid;
    position_t pos;

    always_ff @(posedge entry_clk[s]) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= entry_update[s];
      end
    end

    always_ff @(posedge entry_clk[s]) begin
      pos <= entry_update_pos[s];
    end

    assign entry_valid[s] = valid;
    assign entry_pos[s]   = pos;

    for (genvar b = 0; b < PosWidth; b++) begin : g_bit
      assign entry_pos_bit[b][s] = pos[b];
    end

    // Check that the entry names a live store
    assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
      !entry_valid[s] || live(entry_pos[s], sq_head_pos, sq_tail));
  end

  // Check that no squashed store updates the table
  for (genvar k = 0; k < Slots; k++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
      !(squash_valid && slot_update[k] && !older(slot_sq_pos[k], squash_sq_tail)));
  end

endmodule
