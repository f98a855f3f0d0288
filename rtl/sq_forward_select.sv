// Load forwarding select

module sq_forward_select
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1,
  localparam int WordWidth   = IndexWidth - 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Load pins
  input  logic                                ld_valid,
  input  logic [AddrWidth-1:0]                ld_addr,
  input  logic [MaskWidth-1:0]                ld_mask,
  input  logic [PosWidth-1:0]                 ld_lq_pos,
  input  logic [PosWidth-1:0]                 ld_sq_pos,

  // Search request, cycle 1
  output logic                                search_valid,
  output logic [AddrWidth-1:0]                search_addr,
  output logic [MaskWidth-1:0]                search_mask,
  output logic [PosWidth-1:0]                 search_lq_pos,
  output logic [PosWidth-1:0]                 search_sq_pos,

  // Hits, cycle 3
  input  logic [QUEUE_DEPTH-1:0][MaskWidth-1:0] hit,
  input  logic [QUEUE_DEPTH-1:0]              hit_data_valid,

  // Data read, cycle 4
  output logic                                read_request,
  output logic                                read_parity,
  output logic [WordWidth-1:0]                read_word,
  input  logic                                borrow,

  // Data, cycle 5
  input  logic [DataWidth-1:0]                even_data,
  input  logic [DataWidth-1:0]                odd_data,

  // Result pins
  output logic                                resp_valid,
  output logic [PosWidth-1:0]                 resp_lq_pos,
  output logic                                resp_forward,
  output logic                                resp_replay,
  output logic [MaskWidth-1:0]                resp_mask,
  output logic [DataWidth-1:0]                resp_data,

  // Counter events, a cycle ahead of the result pins
  output logic                                forward_event,
  output logic                                replay_event
);

  localparam int Span = 1 << IndexWidth;

  typedef logic [PosWidth-1:0] position_t;

  position_t                         stage2_lq_pos;
  logic [IndexWidth-1:0]             stage2_sq_index;
  logic                              stage2_valid;

  position_t                         stage3_lq_pos;
  logic [IndexWidth-1:0]             stage3_sq_index;
  logic                              stage3_valid;

  logic [QUEUE_DEPTH-1:0]            below;
  logic [MaskWidth-1:0]              byte_found;
  logic [MaskWidth-1:0][IndexWidth-1:0] byte_index;
  logic [MaskWidth-1:0]              byte_data_valid;

  logic                              stage4_clk;
  logic                              stage4_valid;
  position_t                         stage4_lq_pos;
  logic [MaskWidth-1:0]              stage4_found;
  logic [MaskWidth-1:0][IndexWidth-1:0] stage4_index;
  logic [MaskWidth-1:0]              stage4_data_valid;

  logic [IndexWidth-1:0]             first_index;
  logic                              first_data_valid;
  logic                              single_source;
  logic                              any_found;
  logic                              would_forward;
  logic                              must_replay;

  logic                              stage5_valid;
  position_t                         stage5_lq_pos;
  logic                              stage5_forward;
  logic                              stage5_replay;
  logic [MaskWidth-1:0]              stage5_mask;
  logic                              stage5_parity;

  logic                              data_enable;
  logic                              data_clk;
  logic                              input_clk;

  // Register the load pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= ld_valid;
    end
  end

  // Take the fields only with the valid, so that idle values on the pins do
  // not toggle the broadcast to the search blocks
  sq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    search_addr   <= ld_addr;
    search_mask   <= ld_mask;
    search_lq_pos <= ld_lq_pos;
    search_sq_pos <= ld_sq_pos;
  end

  // Follow the search through the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= search_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_lq_pos   <= search_lq_pos;
    stage2_sq_index <= search_sq_pos[IndexWidth-1:0];
    stage3_lq_pos   <= stage2_lq_pos;
    stage3_sq_index <= stage2_sq_index;
  end

  // Pick the youngest older store for every byte. Hits below the load's
  // index are younger than those at or above it, which come from the
  // previous lap of the queue, so they fill the upper half of a
  // double-length vector whose highest set bit is taken.
  always_comb begin
    logic [2*Span-1:0]     node_valid;
    logic [2*Span-1:0]     node_data_valid;
    logic [IndexWidth:0]   node_index [2*Span];

    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      below[e] = IndexWidth'(e) < stage3_sq_index;
    end

    for (int b = 0; b < MaskWidth; b++) begin
      node_valid      = '0;
      node_data_valid = '0;
      for (int n = 0; n < 2 * Span; n++) begin
        node_index[n] = '0;
      end
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        node_valid[e]           = hit[e][b];
        node_valid[Span+e]      = hit[e][b] & below[e];
        node_data_valid[e]      = hit_data_valid[e];
        node_data_valid[Span+e] = hit_data_valid[e];
      end
      for (int level = 0; level <= IndexWidth; level++) begin
        for (int n = 0; n < (Span >> level); n++) begin
          if (node_valid[2*n+1]) begin
            node_index[n]      = node_index[2*n+1] | (IndexWidth + 1)'(1 << level);
            node_data_valid[n] = node_data_valid[2*n+1];
          end else begin
            node_index[n]      = node_index[2*n];
            node_data_valid[n] = node_data_valid[2*n];
          end
          node_valid[n] = node_valid[2*n+1] | node_valid[2*n];
        end
      end

      byte_found[b]      = node_valid[0];
      byte_index[b]      = node_index[0][IndexWidth-1:0];
      byte_data_valid[b] = node_data_valid[0];
    end
  end

  // Register the per-byte result
  sq_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_lq_pos     <= stage3_lq_pos;
    stage4_found      <= byte_found;
    stage4_index      <= byte_index;
    stage4_data_valid <= byte_data_valid;
  end

  // Check that one store supplies every found byte
  always_comb begin
    first_index      = '0;
    first_data_valid = 1'b0;
    for (int b = MaskWidth - 1; b >= 0; b--) begin
      if (stage4_found[b]) begin
        first_index      = stage4_index[b];
        first_data_valid = stage4_data_valid[b];
      end
    end
    single_source = 1'b1;
    for (int b = 0; b < MaskWidth; b++) begin
      if (stage4_found[b] && (stage4_index[b] != first_index)) begin
        single_source = 1'b0;
      end
    end
    any_found     = |stage4_found;
    would_forward = stage4_valid & any_found & single_source & first_data_valid;
    must_replay   = stage4_valid & any_found & ~(single_source & first_data_valid);
  end

  // Ask for the data word of the supplying store
  assign read_request = would_forward;
  assign read_parity  = first_index[0];
  assign read_word    = first_index[IndexWidth-1:1];

  // Register the decision. A borrowed port turns a forward into a replay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid   <= 1'b0;
      stage5_forward <= 1'b0;
      stage5_replay  <= 1'b0;
    end else begin
      stage5_valid   <= stage4_valid;
      stage5_forward <= would_forward & ~borrow;
      stage5_replay  <= must_replay | (would_forward & borrow);
    end
  end

  always_ff @(posedge clk) begin
    stage5_lq_pos <= stage4_lq_pos;
    stage5_mask   <= (would_forward & ~borrow) ? stage4_found : '0;
    stage5_parity <= first_index[0];
  end

  // Count from the decision, so that the pin flops drive the pins alone
  assign forward_event = stage5_forward;
  assign replay_event  = stage5_replay;

  // Drive the result pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid   <= 1'b0;
      resp_lq_pos  <= '0;
      resp_forward <= 1'b0;
      resp_replay  <= 1'b0;
      resp_mask    <= '0;
    end else begin
      resp_valid   <= stage5_valid;
      resp_lq_pos  <= stage5_lq_pos;
      resp_forward <= stage5_forward;
      resp_replay  <= stage5_replay;
      resp_mask    <= stage5_mask;
    end
  end

  // Load the data word only on a forward. The gate also opens in reset to
  // clear the pins.
  assign data_enable = stage5_forward | ~rst_n;

  sq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      resp_data <= '0;
    end else begin
      resp_data <= stage5_parity ? odd_data : even_data;
    end
  end

endmodule
