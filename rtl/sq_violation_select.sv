// Violation select

module sq_violation_select
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Store check, cycle 1
  input  logic                                       check_valid,
  input  logic [PosWidth-1:0]                        check_pos,

  // Store fields, cycle 2
  output logic [IndexWidth-1:0]                      info_index,
  input  logic [SsitIndexWidth-1:0]                  info_ssit_index,
  input  logic [SsitEntryWidth-1:0]                  info_entry,

  // LQ hits and fields, cycle 3
  input  logic [QUEUE_DEPTH-1:0]                     hit,
  input  logic [QUEUE_DEPTH-1:0]                     lq_squash_now,
  input  logic [IndexWidth-1:0]                      lq_head_index,
  input  logic [QUEUE_DEPTH-1:0]                     entry_wrap,
  input  logic [QUEUE_DEPTH-1:0][RobWidth-1:0]       entry_rob,
  input  logic [QUEUE_DEPTH-1:0][SsitIndexWidth-1:0] entry_ssit_index,
  input  logic [QUEUE_DEPTH-1:0][SsitEntryWidth-1:0] entry_pred,

  // Squash, cycle 1
  input  logic                                       squash_valid,
  input  logic [PosWidth-1:0]                        squash_sq_tail,
  input  logic [PosWidth-1:0]                        sq_tail,
  input  logic [PosWidth-1:0]                        squash_lq_tail,
  input  logic [PosWidth-1:0]                        lq_tail,

  // Finding, cycle 4
  output logic                                       found,
  output logic [PosWidth-1:0]                        found_lq_pos,
  output logic [RobWidth-1:0]                        found_rob,
  output logic                                       merge_valid,
  output logic [SsitIndexWidth-1:0]                  merge_load_index,
  output logic [SsitEntryWidth-1:0]                  merge_load_entry,
  output logic [SsitIndexWidth-1:0]                  merge_store_index,
  output logic [SsitEntryWidth-1:0]                  merge_store_entry
);

  typedef logic [PosWidth-1:0] position_t;

  function automatic logic older(position_t a, position_t b);
    return position_older(a, b, IndexWidth);
  endfunction

  logic                        sq_squash;
  logic                        lq_squash;

  logic                        stage2_valid;
  position_t                   stage2_store_pos;

  logic                        stage3_clk;
  logic                        stage3_valid;
  position_t                   stage3_store_pos;
  logic [SsitIndexWidth-1:0]   stage3_store_index;
  logic [SsitEntryWidth-1:0]   stage3_store_entry;

  logic                        oldest_found;
  logic [QUEUE_DEPTH-1:0]      oldest;
  logic                        oldest_squashed;
  position_t                   oldest_pos;
  logic [RobWidth-1:0]         oldest_rob;
  logic [SsitIndexWidth-1:0]   oldest_index;
  logic [SsitEntryWidth-1:0]   oldest_entry;

  logic                        stage4_clk;
  logic                        stage4_valid;
  position_t                   stage4_store_pos;
  position_t                   stage4_load_pos;
  logic [RobWidth-1:0]         stage4_rob;
  logic [SsitIndexWidth-1:0]   stage4_load_index;
  logic [SsitEntryWidth-1:0]   stage4_load_entry;
  logic [SsitIndexWidth-1:0]   stage4_store_index;
  logic [SsitEntryWidth-1:0]   stage4_store_entry;

  // Flush in progress, with a non-empty range in each queue
  assign sq_squash = squash_valid & (squash_sq_tail != sq_tail);
  assign lq_squash = squash_valid & (squash_lq_tail != lq_tail);

  // Stage 2, beside the compare. A store squashed in cycle 1 still reaches
  // the LQ copies, so its check is dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= check_valid & ~(sq_squash & !older(check_pos, squash_sq_tail));
    end
  end

  always_ff @(posedge clk) begin
    stage2_store_pos <= check_pos;
  end

  assign info_index = stage2_store_pos[IndexWidth-1:0];

  // Stage 3, the hits. A store squashed on the way drops its finding.
  sq_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid & ~(sq_squash & !older(stage2_store_pos, squash_sq_tail));
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_store_pos   <= stage2_store_pos;
    stage3_store_index <= info_ssit_index;
    stage3_store_entry <= info_entry;
  end

  // Find the oldest hit from the LQ head as a one-hot select. Hits at or
  // above the head index are older than those below it, so they go first in
  // a double-length vector, and a prefix OR finds its lowest set bit.
  always_comb begin
    logic [2*QUEUE_DEPTH-1:0] ordered;
    logic [2*QUEUE_DEPTH-1:0] earlier;

    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      ordered[e] = hit[e] & (IndexWidth'(e) >= lq_head_index);
    end
    ordered[2*QUEUE_DEPTH-1:QUEUE_DEPTH] = hit;

    earlier = ordered << 1;
    for (int shift = 1; shift < 2 * QUEUE_DEPTH; shift = shift * 2) begin
      earlier = earlier | (earlier << shift);
    end

    oldest_found = |hit;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      oldest[e] = (ordered[e] & ~earlier[e]) | (ordered[QUEUE_DEPTH+e] & ~earlier[QUEUE_DEPTH+e]);
    end
  end

  // Read the oldest load's fields through the one-hot select
  always_comb begin
    oldest_squashed = 1'b0;
    oldest_pos      = '0;
    oldest_rob      = '0;
    oldest_index    = '0;
    oldest_entry    = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (oldest[e]) begin
        oldest_squashed = oldest_squashed | lq_squash_now[e];
        oldest_pos      = oldest_pos | {entry_wrap[e], IndexWidth'(e)};
        oldest_rob      = oldest_rob | entry_rob[e];
        oldest_index    = oldest_index | entry_ssit_index[e];
        oldest_entry    = oldest_entry | entry_pred[e];
      end
    end
  end

  // Stage 4, the oldest load and both sets. A flush squashes a suffix of the
  // LQ, so when it takes the oldest hit it takes every hit, and the finding
  // is dropped. This keeps the squash compare off the select.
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
      stage4_valid <= stage3_valid & oldest_found & ~oldest_squashed &
                      ~(sq_squash & !older(stage3_store_pos, squash_sq_tail));
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_store_pos   <= stage3_store_pos;
    stage4_load_pos    <= oldest_pos;
    stage4_rob         <= oldest_rob;
    stage4_load_index  <= oldest_index;
    stage4_load_entry  <= oldest_entry;
    stage4_store_index <= stage3_store_index;
    stage4_store_entry <= stage3_store_entry;
  end

  // Drop a finding whose store or load the flush squashes now
  assign found = stage4_valid &
                 ~(sq_squash & !older(stage4_store_pos, squash_sq_tail)) &
                 ~(lq_squash & !older(stage4_load_pos, squash_lq_tail));

  assign found_lq_pos      = stage4_load_pos;
  assign found_rob         = stage4_rob;
  assign merge_valid       = found;
  assign merge_load_index  = stage4_load_index;
  assign merge_load_entry  = stage4_load_entry;
  assign merge_store_index = stage4_store_index;
  assign merge_store_entry = stage4_store_entry;

endmodule
