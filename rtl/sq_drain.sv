// Store drain

module sq_drain
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1,
  localparam int WordWidth   = IndexWidth - 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      scan_loaded,

  // Committed stores, and the stores retiring in the commit input flops
  input  logic [PosWidth-1:0]                       commit_pos,
  input  logic [Slots-1:0]                          commit_valid,
  input  logic [Slots-1:0]                          commit_store,

  // Port use by the loads, cycle 4
  input  logic [LoadPipes-1:0]                      load_read,
  input  logic [LoadPipes-1:0]                      load_parity,

  // Drain reads, by pair and parity
  output logic [LoadPipes-1:0][1:0]                 drain_read,
  output logic [1:0][WordWidth-1:0]                 drain_word,
  output logic                                      borrow,
  input  logic [LoadPipes-1:0][1:0][DataWidth-1:0]  read_data,

  // Offered store fields from the SQ
  output logic [IndexWidth-1:0]                     offer_index,
  input  logic [AddrWidth-1:0]                      offer_addr,
  input  logic [MaskWidth-1:0]                      offer_mask,
  input  logic [SsitEntryWidth-1:0]                 offer_entry,

  // Cache pins
  input  logic                                      dc_ready,
  output logic                                      dc_valid,
  output logic [AddrWidth-1:0]                      dc_addr,
  output logic [MaskWidth-1:0]                      dc_mask,
  output logic [DataWidth-1:0]                      dc_data,

  // Handshake
  output logic                                      drain_valid,
  output logic [PosWidth-1:0]                       drain_pos,
  output logic [SsitEntryWidth-1:0]                 drain_entry
);

  localparam int SlotWidth  = $clog2(DrainBufferDepth);
  localparam int CountWidth = $clog2(DrainBufferDepth + 1);

  typedef logic [PosWidth-1:0] position_t;

  function automatic logic older(position_t a, position_t b);
    return position_older(a, b, IndexWidth);
  endfunction

  function automatic position_t advance(position_t pos, logic [1:0] count);
    return position_t'(position_advance(pos, count, IndexWidth, QUEUE_DEPTH));
  endfunction

  position_t                        read_pos;
  position_t                        second_pos;
  position_t                        offer_pos;
  logic [CountWidth-1:0]            occupancy;
  logic [SlotWidth-1:0]             write_slot;
  logic [SlotWidth-1:0]             head_slot;
  logic [DrainBufferDepth-1:0]      slot_full;
  logic [DataWidth-1:0]             slot_data [DrainBufferDepth];

  logic [Slots-1:0]                 retiring;
  logic                             retiring_one;
  logic                             retiring_two;
  logic                             committed_one;

  logic [1:0]                       port_free;
  logic [1:0][1:0]                  free_pair;
  logic                             first_parity;
  logic                             second_parity;
  logic                             first_ready;
  logic                             second_ready;
  logic                             can_borrow;
  logic                             issue_first;
  logic                             issue_second;
  logic [1:0]                       issue_count;
  logic [1:0]                       issue;
  logic [1:0][1:0]                  issue_pair;
  logic [1:0][SlotWidth-1:0]        issue_slot;

  logic [1:0]                       flight_valid;
  logic [1:0][1:0]                  flight_pair;
  logic [1:0][SlotWidth-1:0]        flight_slot;
  logic [1:0][DataWidth-1:0]        flight_data;

  logic [1:0]                       flight_head;
  logic                             head_full;
  logic                             head_valid;
  logic [DataWidth-1:0]             head_data;

  logic                             offer_valid;
  logic                             output_free;
  logic                             pop;
  logic                             output_enable;
  logic                             output_clk;

  // Find a free port of each parity. Pair 2 is the one that can be
  // borrowed, so it is taken last.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      port_free[parity] = 1'b0;
      free_pair[parity] = 2'd2;
      for (int p = LoadPipes - 1; p >= 0; p--) begin
        if (!(load_read[p] && (load_parity[p] == 1'(parity)))) begin
          port_free[parity] = 1'b1;
          free_pair[parity] = 2'(p);
        end
      end
    end
  end

  // Count the stores that retire in the commit flops, up to two. They
  // take the positions from commit_pos on, so a store can be read in the
  // cycle before commit_pos passes it.
  assign retiring = commit_valid & commit_store;

  always_comb begin
    retiring_one = 1'b0;
    retiring_two = 1'b0;
    for (int k = 0; k < Slots; k++) begin
      retiring_two = retiring_two | (retiring_one & retiring[k]);
      retiring_one = retiring_one | retiring[k];
    end
  end

  // Read the next one or two committed stores, in order. The count does not
  // wait for this cycle's handshake, to keep dc_ready off the macro inputs.
  assign second_pos    = advance(read_pos, 2'd1);
  assign first_parity  = read_pos[0];
  assign second_parity = second_pos[0];
  assign committed_one = read_pos != commit_pos;
  assign first_ready   = committed_one | retiring_one;
  assign second_ready  = (committed_one & ((second_pos != commit_pos) | retiring_one)) | retiring_two;
  assign can_borrow    = occupancy < CountWidth'(DrainBorrowBelow);

  assign issue_first  = first_ready &&
                        (occupancy <= CountWidth'(DrainBufferDepth - 1)) &&
                        (port_free[first_parity] || can_borrow);
  assign issue_second = issue_first && second_ready &&
                        (second_parity != first_parity) &&
                        (occupancy <= CountWidth'(DrainBufferDepth - 2)) &&
                        (port_free[second_parity] || can_borrow);
  assign issue_count  = {1'b0, issue_first} + {1'b0, issue_second};

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (first_parity == 1'(parity)) begin
        issue[parity]      = issue_first;
        drain_word[parity] = read_pos[IndexWidth-1:1];
        issue_slot[parity] = write_slot;
      end else begin
        issue[parity]      = issue_second;
        drain_word[parity] = second_pos[IndexWidth-1:1];
        issue_slot[parity] = write_slot + 1'b1;
      end
      issue_pair[parity] = free_pair[parity];
    end
    for (int p = 0; p < LoadPipes; p++) begin
      for (int parity = 0; parity < 2; parity++) begin
        drain_read[p][parity] = issue[parity] & (issue_pair[parity] == 2'(p));
      end
    end
    borrow = (issue[0] & ~port_free[0]) | (issue[1] & ~port_free[1]);
  end

  // Follow the reads to the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    flight_pair <= issue_pair;
    flight_slot <= issue_slot;
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      flight_data[parity] = read_data[0][parity];
      for (int p = 1; p < LoadPipes; p++) begin
        if (flight_pair[parity] == 2'(p)) begin
          flight_data[parity] = read_data[p][parity];
        end
      end
    end
  end

  // Buffer slots
  for (genvar s = 0; s < DrainBufferDepth; s++) begin : g_slot
    logic [1:0]           slot_write;
    logic                 slot_clk;
    logic [DataWidth-1:0] data_q;

    always_comb begin
      for (int parity = 0; parity < 2; parity++) begin
        slot_write[parity] = flight_valid[parity] & (flight_slot[parity] == SlotWidth'(s));
      end
    end

    sq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (|slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= slot_write[1] ? flight_data[1] : flight_data[0];
    end

    assign slot_data[s] = data_q;

    // Leave the slot empty when its read went straight to the output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[s] <= 1'b0;
      end else begin
        slot_full[s] <= (slot_full[s] | (|slot_write)) & ~(pop & (head_slot == SlotWidth'(s)));
      end
    end
  end

  // Take the head from its slot, or straight from the macros in the cycle
  // that its read data arrives. The selects come from flops, so the macro
  // data passes one multiplexer more than on its way into a slot.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      flight_head[parity] = flight_valid[parity] & (flight_slot[parity] == head_slot);
    end
  end

  assign head_full  = slot_full[head_slot];
  assign head_valid = head_full | (|flight_head);

  always_comb begin
    if (head_full) begin
      head_data = slot_data[head_slot];
    end else if (flight_head[1]) begin
      head_data = flight_data[1];
    end else begin
      head_data = flight_data[0];
    end
  end

  // Offer the head slot to the cache. dc_ready is the load enable of the
  // output register. offer_valid copies dc_valid, so that the pin flop
  // drives the pin alone.
  assign output_free = ~offer_valid | dc_ready;
  assign pop         = output_free & head_valid;
  assign offer_index = offer_pos[IndexWidth-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pos    <= '0;
      offer_pos   <= '0;
      occupancy   <= '0;
      write_slot  <= '0;
      head_slot   <= '0;
      dc_valid    <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      read_pos    <= advance(read_pos, issue_count);
      offer_pos   <= advance(offer_pos, {1'b0, pop});
      occupancy   <= occupancy + CountWidth'(issue_count) - CountWidth'(pop);
      write_slot  <= write_slot + SlotWidth'(issue_count);
      head_slot   <= head_slot + SlotWidth'(pop);
      if (output_free) begin
        dc_valid    <= head_valid;
        offer_valid <= head_valid;
      end
    end
  end

  assign output_enable = pop | ~rst_n;

  sq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      dc_addr     <= '0;
      dc_mask     <= '0;
      dc_data     <= '0;
      drain_pos   <= '0;
      drain_entry <= '0;
    end else begin
      dc_addr     <= offer_addr;
      dc_mask     <= offer_mask;
      dc_data     <= head_data;
      drain_pos   <= offer_pos;
      drain_entry <= offer_entry;
    end
  end

  assign drain_valid = offer_valid & dc_ready;

  // Check that only committed stores leave
  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    !drain_valid || older(drain_pos, commit_pos));

  assert property (@(posedge clk) disable iff (!rst_n || scan_loaded)
    !issue_first || older(read_pos, commit_pos) || ((read_pos == commit_pos) && retiring_one));

endmodule
