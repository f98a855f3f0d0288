// Treehopper-SQ

module treehopper_sq
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 44,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int PosWidth    = IndexWidth + 1,
  localparam int WordWidth   = IndexWidth - 1
) (
  // Clocks, resets and test
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rp_clk,
  input  logic                              rp_rst_n,
  input  logic                              test_clk,
  input  logic                              test_mode,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                       scan_out,

  // Rename
  input  logic [Slots-1:0]                  rn_valid,
  input  logic [Slots-1:0]                  rn_store,
  input  logic [Slots*PcWidth-1:0]          rn_pc,
  input  logic [Slots*RobWidth-1:0]         rn_rob,
  output logic                              rn_ready,
  output logic [Slots-1:0]                  rn_resp_valid,
  output logic [Slots*PosWidth-1:0]         rn_resp_sq_pos,
  output logic [Slots*PosWidth-1:0]         rn_resp_lq_pos,
  output logic [Slots-1:0]                  rn_resp_dep,
  output logic [Slots*PosWidth-1:0]         rn_resp_dep_pos,

  // Commit and flush
  input  logic [Slots-1:0]                  cm_valid,
  input  logic [Slots-1:0]                  cm_store,
  input  logic                              fl_valid,
  input  logic [PosWidth-1:0]               fl_sq_tail,
  input  logic [PosWidth-1:0]               fl_lq_tail,
  output logic                              fl_viol_valid,
  output logic [RobWidth-1:0]               fl_viol_rob,

  // Load pipes
  input  logic [LoadPipes-1:0]              ld_valid,
  input  logic [LoadPipes*AddrWidth-1:0]    ld_addr,
  input  logic [LoadPipes*MaskWidth-1:0]    ld_mask,
  input  logic [LoadPipes*PosWidth-1:0]     ld_lq_pos,
  input  logic [LoadPipes*PosWidth-1:0]     ld_sq_pos,
  output logic [LoadPipes-1:0]              ld_resp_valid,
  output logic [LoadPipes*PosWidth-1:0]     ld_resp_lq_pos,
  output logic [LoadPipes-1:0]              ld_resp_forward,
  output logic [LoadPipes-1:0]              ld_resp_replay,
  output logic [LoadPipes*MaskWidth-1:0]    ld_resp_mask,
  output logic [LoadPipes*DataWidth-1:0]    ld_resp_data,

  // Store-address and store-data pipes
  input  logic [StorePipes-1:0]             sa_valid,
  input  logic [StorePipes*IndexWidth-1:0]  sa_idx,
  input  logic [StorePipes*AddrWidth-1:0]   sa_addr,
  input  logic [StorePipes*MaskWidth-1:0]   sa_mask,
  input  logic [StorePipes-1:0]             sd_valid,
  input  logic [StorePipes*WordWidth-1:0]   sd_word,
  input  logic [StorePipes*DataWidth-1:0]   sd_data,

  // Drain
  output logic                              dc_valid,
  input  logic                              dc_ready,
  output logic [AddrWidth-1:0]              dc_addr,
  output logic [MaskWidth-1:0]              dc_mask,
  output logic [DataWidth-1:0]              dc_data,

  // Register port
  input  logic                              rp_req,
  input  logic                              rp_write,
  input  logic [2:0]                        rp_addr,
  input  logic [31:0]                       rp_wdata,
  output logic                              rp_ack,
  output logic                              rp_err,
  output logic [31:0]                       rp_rdata
);

  typedef logic [PosWidth-1:0] position_t;

  function automatic logic older(position_t a, position_t b);
    return position_older(a, b, IndexWidth);
  endfunction

  // Clocks
  logic [3:0]                                   group_clk;
  logic                                         rp_gclk;
  logic                                         rename_clk;
  logic                                         violation_clk;

  // Rename side
  logic [Slots-1:0]                             slot_valid;
  logic [Slots-1:0][PcWidth-1:0]                slot_pc;
  logic [Slots-1:0][SsitIndexWidth-1:0]         slot_ssit_index;
  logic [Slots-1:0][SsitEntryWidth-1:0]         lookup_entry;
  logic [Slots-1:0]                             alloc_valid;
  logic [Slots-1:0]                             alloc_store;
  position_t [Slots-1:0]                        alloc_sq_pos;
  position_t [Slots-1:0]                        alloc_lq_pos;
  logic [Slots-1:0][RobWidth-1:0]               alloc_rob;
  logic [Slots-1:0][SsitIndexWidth-1:0]         alloc_ssit_index;
  logic [Slots-1:0]                             pred_valid;
  logic [Slots-1:0]                             pred_store;
  position_t [Slots-1:0]                        pred_sq_pos;
  position_t [Slots-1:0]                        pred_lq_pos;
  logic [Slots-1:0][SsitEntryWidth-1:0]         pred_entry;
  logic [Slots-1:0]                             dep;
  position_t [Slots-1:0]                        dep_pos;
  logic                                         squash_valid;
  position_t                                    squash_sq_tail;
  position_t                                    squash_lq_tail;
  position_t                                    sq_tail;
  position_t                                    lq_tail;
  position_t                                    sq_head_pos;
  position_t                                    lq_head_pos;
  logic                                         sq_free_now;
  logic [2:0]                                   lq_free_now;

  // Commit
  logic [Slots-1:0]                             commit_valid;
  logic [Slots-1:0]                             commit_store;

  // Load search
  logic [LoadPipes-1:0]                         search_valid;
  logic [LoadPipes-1:0][AddrWidth-1:0]          search_addr;
  logic [LoadPipes-1:0][MaskWidth-1:0]          search_mask;
  position_t [LoadPipes-1:0]                    search_lq_pos;
  position_t [LoadPipes-1:0]                    search_sq_pos;
  logic [LoadPipes-1:0][QUEUE_DEPTH-1:0][MaskWidth-1:0] search_hit;
  logic [LoadPipes-1:0][QUEUE_DEPTH-1:0]        search_data_valid;
  logic [LoadPipes-1:0]                         read_request;
  logic [LoadPipes-1:0]                         read_parity;
  logic [LoadPipes-1:0][WordWidth-1:0]          read_word;
  logic [LoadPipes-1:0]                         load_borrow;
  logic [LoadPipes-1:0][1:0][DataWidth-1:0]     read_data;
  logic [LoadPipes-1:0]                         forward_event;
  logic [LoadPipes-1:0]                         replay_event;

  // Store address, store data and drain
  logic [StorePipes-1:0]                        check_valid;
  position_t [StorePipes-1:0]                   check_pos;
  position_t [StorePipes-1:0]                   check_lq_pos;
  logic [StorePipes-1:0][AddrWidth-1:0]         check_addr;
  logic [StorePipes-1:0][MaskWidth-1:0]         check_mask;
  logic [StorePipes-1:0][IndexWidth-1:0]        info_index;
  logic [StorePipes-1:0][SsitIndexWidth-1:0]    info_ssit_index;
  logic [StorePipes-1:0][SsitEntryWidth-1:0]    info_entry;
  logic [StorePipes-1:0]                        data_write_valid;
  logic [StorePipes-1:0][WordWidth-1:0]         data_write_word;
  position_t                                    commit_pos;
  logic [IndexWidth-1:0]                        offer_index;
  logic [AddrWidth-1:0]                         offer_addr;
  logic [MaskWidth-1:0]                         offer_mask;
  logic [SsitEntryWidth-1:0]                    offer_entry;
  logic [LoadPipes-1:0][1:0]                    drain_read;
  logic [1:0][WordWidth-1:0]                    drain_word;
  logic                                         drain_borrow;
  logic                                         drain_valid;
  position_t                                    drain_pos;
  logic [SsitEntryWidth-1:0]                    drain_entry;

  // Violations
  logic [QUEUE_DEPTH-1:0]                       lq_squash_now;
  logic [StorePipes-1:0][QUEUE_DEPTH-1:0]       check_hit;
  logic [QUEUE_DEPTH-1:0]                       lq_entry_wrap;
  logic [QUEUE_DEPTH-1:0][RobWidth-1:0]         lq_entry_rob;
  logic [QUEUE_DEPTH-1:0][SsitIndexWidth-1:0]   lq_entry_ssit_index;
  logic [QUEUE_DEPTH-1:0][SsitEntryWidth-1:0]   lq_entry_pred;
  logic [StorePipes-1:0]                        found;
  position_t [StorePipes-1:0]                   found_lq_pos;
  logic [StorePipes-1:0][RobWidth-1:0]          found_rob;
  logic                                         report_second;
  logic                                         violation_event;
  logic [StorePipes-1:0]                        merge_valid;
  logic [StorePipes-1:0][SsitIndexWidth-1:0]    merge_load_index;
  logic [StorePipes-1:0][SsitEntryWidth-1:0]    merge_load_entry;
  logic [StorePipes-1:0][SsitIndexWidth-1:0]    merge_store_index;
  logic [StorePipes-1:0][SsitEntryWidth-1:0]    merge_store_entry;
  logic [1:0]                                   merge_dropped;

  // Registers
  logic                                         sweep_request;
  logic                                         sweep_started;
  logic [1:0]                                   search_count;
  logic [1:0]                                   forward_count;
  logic [1:0]                                   replay_count;
  logic                                         reg_request;
  logic                                         reg_write;
  logic [2:0]                                   reg_addr;
  logic [31:0]                                  reg_wdata;
  logic                                         reg_ack;
  logic                                         reg_error;
  logic [31:0]                                  reg_rdata;
  logic                                         reg_in_reset;

  // Scan chains are connected at stitching
  assign scan_out = '0;

  // Clock muxes and group gates
  sq_test_ctrl u_test_ctrl (
    .clk       (clk),
    .rp_clk    (rp_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .group_clk (group_clk),
    .rp_gclk   (rp_gclk)
  );

  assign rename_clk    = group_clk[RenameGroup];
  assign violation_clk = group_clk[ViolationGroup];

  // Keep the checks off in scan-loaded state
  logic scan_loaded;

  sq_scan_loaded u_scan_loaded (
    .clk         (group_clk[LoadPipeGroup]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_loaded (scan_loaded)
  );

  // Rename
  sq_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk              (rename_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_loaded      (scan_loaded),
    .rn_valid         (rn_valid),
    .rn_store         (rn_store),
    .rn_pc            (rn_pc),
    .rn_rob           (rn_rob),
    .rn_ready         (rn_ready),
    .rn_resp_valid    (rn_resp_valid),
    .rn_resp_sq_pos   (rn_resp_sq_pos),
    .rn_resp_lq_pos   (rn_resp_lq_pos),
    .rn_resp_dep      (rn_resp_dep),
    .rn_resp_dep_pos  (rn_resp_dep_pos),
    .fl_valid         (fl_valid),
    .fl_sq_tail       (fl_sq_tail),
    .fl_lq_tail       (fl_lq_tail),
    .slot_valid       (slot_valid),
    .slot_pc          (slot_pc),
    .slot_ssit_index  (slot_ssit_index),
    .alloc_valid      (alloc_valid),
    .alloc_store      (alloc_store),
    .alloc_sq_pos     (alloc_sq_pos),
    .alloc_lq_pos     (alloc_lq_pos),
    .alloc_rob        (alloc_rob),
    .alloc_ssit_index (alloc_ssit_index),
    .lookup_entry     (lookup_entry),
    .pred_valid       (pred_valid),
    .pred_store       (pred_store),
    .pred_sq_pos      (pred_sq_pos),
    .pred_lq_pos      (pred_lq_pos),
    .pred_entry       (pred_entry),
    .dep              (dep),
    .dep_pos          (dep_pos),
    .squash_valid     (squash_valid),
    .squash_sq_tail   (squash_sq_tail),
    .squash_lq_tail   (squash_lq_tail),
    .sq_tail          (sq_tail),
    .lq_tail          (lq_tail),
    .sq_head_pos      (sq_head_pos),
    .lq_head_pos      (lq_head_pos),
    .sq_free_now      (sq_free_now),
    .lq_free_now      (lq_free_now)
  );

  sq_ssit u_ssit (
    .clk               (rename_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_loaded       (scan_loaded),
    .slot_valid        (slot_valid),
    .slot_pc           (slot_pc),
    .slot_ssit_index   (slot_ssit_index),
    .lookup_entry      (lookup_entry),
    .merge_valid       (merge_valid),
    .merge_load_index  (merge_load_index),
    .merge_load_entry  (merge_load_entry),
    .merge_store_index (merge_store_index),
    .merge_store_entry (merge_store_entry),
    .merge_dropped     (merge_dropped),
    .sweep_request     (sweep_request),
    .sweep_started     (sweep_started)
  );

  sq_lfst #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_lfst (
    .clk            (rename_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_loaded    (scan_loaded),
    .slot_valid     (pred_valid),
    .slot_store     (pred_store),
    .slot_sq_pos    (pred_sq_pos),
    .slot_entry     (pred_entry),
    .dep            (dep),
    .dep_pos        (dep_pos),
    .drain_valid    (drain_valid),
    .drain_pos      (drain_pos),
    .drain_entry    (drain_entry),
    .squash_valid   (squash_valid),
    .squash_sq_tail (squash_sq_tail),
    .sq_head_pos    (sq_head_pos),
    .sq_tail        (sq_tail)
  );

  // Register the commit pins
  always_ff @(posedge rename_clk) begin
    if (!rst_n) begin
      commit_valid <= '0;
    end else begin
      commit_valid <= cm_valid;
    end
  end

  always_ff @(posedge rename_clk) begin
    commit_store <= cm_store;
  end

  // Load pipes
  for (genvar p = 0; p < LoadPipes; p++) begin : g_load
    sq_forward_select #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_forward_select (
      .clk            (group_clk[LoadPipeGroup]),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ld_valid       (ld_valid[p]),
      .ld_addr        (ld_addr[p*AddrWidth +: AddrWidth]),
      .ld_mask        (ld_mask[p*MaskWidth +: MaskWidth]),
      .ld_lq_pos      (ld_lq_pos[p*PosWidth +: PosWidth]),
      .ld_sq_pos      (ld_sq_pos[p*PosWidth +: PosWidth]),
      .search_valid   (search_valid[p]),
      .search_addr    (search_addr[p]),
      .search_mask    (search_mask[p]),
      .search_lq_pos  (search_lq_pos[p]),
      .search_sq_pos  (search_sq_pos[p]),
      .hit            (search_hit[p]),
      .hit_data_valid (search_data_valid[p]),
      .read_request   (read_request[p]),
      .read_parity    (read_parity[p]),
      .read_word      (read_word[p]),
      .borrow         (load_borrow[p]),
      .even_data      (read_data[p][0]),
      .odd_data       (read_data[p][1]),
      .resp_valid     (ld_resp_valid[p]),
      .resp_lq_pos    (ld_resp_lq_pos[p*PosWidth +: PosWidth]),
      .resp_forward   (ld_resp_forward[p]),
      .resp_replay    (ld_resp_replay[p]),
      .resp_mask      (ld_resp_mask[p*MaskWidth +: MaskWidth]),
      .resp_data      (ld_resp_data[p*DataWidth +: DataWidth]),
      .forward_event  (forward_event[p]),
      .replay_event   (replay_event[p])
    );
  end

  // Only pipe 2 gives up its port to the drain
  assign load_borrow = {drain_borrow, 2'b00};

  // Store queue
  sq_store_array #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_store_array (
    .group_clk         (group_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_loaded       (scan_loaded),
    .alloc_valid       (alloc_valid),
    .alloc_store       (alloc_store),
    .alloc_sq_pos      (alloc_sq_pos),
    .alloc_lq_pos      (alloc_lq_pos),
    .alloc_ssit_index  (alloc_ssit_index),
    .pred_valid        (pred_valid),
    .pred_store        (pred_store),
    .pred_sq_pos       (pred_sq_pos),
    .pred_entry        (pred_entry),
    .squash_valid      (squash_valid),
    .squash_sq_tail    (squash_sq_tail),
    .sq_tail           (sq_tail),
    .commit_valid      (commit_valid),
    .commit_store      (commit_store),
    .sa_valid          (sa_valid),
    .sa_idx            (sa_idx),
    .sa_addr           (sa_addr),
    .sa_mask           (sa_mask),
    .check_valid       (check_valid),
    .check_pos         (check_pos),
    .check_lq_pos      (check_lq_pos),
    .check_addr        (check_addr),
    .check_mask        (check_mask),
    .info_index        (info_index),
    .info_ssit_index   (info_ssit_index),
    .info_entry        (info_entry),
    .data_write_valid  (data_write_valid),
    .data_write_word   (data_write_word),
    .search_valid      (search_valid),
    .search_addr       (search_addr),
    .search_mask       (search_mask),
    .search_sq_pos     (search_sq_pos),
    .search_hit        (search_hit),
    .search_data_valid (search_data_valid),
    .commit_pos        (commit_pos),
    .offer_index       (offer_index),
    .offer_addr        (offer_addr),
    .offer_mask        (offer_mask),
    .offer_entry       (offer_entry),
    .drain_valid       (drain_valid),
    .sq_head_pos       (sq_head_pos),
    .sq_free_now       (sq_free_now)
  );

  // Store data macros
  sq_store_data #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_store_data (
    .clk         (group_clk[DataGroup]),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sd_valid    (sd_valid),
    .sd_word     (sd_word),
    .sd_data     (sd_data),
    .write_valid (data_write_valid),
    .write_word  (data_write_word),
    .load_read   (read_request),
    .load_parity (read_parity),
    .load_word   (read_word),
    .drain_read  (drain_read),
    .drain_word  (drain_word),
    .read_data   (read_data)
  );

  // Drain
  sq_drain #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_drain (
    .clk          (group_clk[DrainGroup]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_loaded  (scan_loaded),
    .commit_pos   (commit_pos),
    .commit_valid (commit_valid),
    .commit_store (commit_store),
    .load_read    (read_request),
    .load_parity  (read_parity),
    .drain_read   (drain_read),
    .drain_word   (drain_word),
    .borrow       (drain_borrow),
    .read_data    (read_data),
    .offer_index  (offer_index),
    .offer_addr   (offer_addr),
    .offer_mask   (offer_mask),
    .offer_entry  (offer_entry),
    .dc_ready     (dc_ready),
    .dc_valid     (dc_valid),
    .dc_addr      (dc_addr),
    .dc_mask      (dc_mask),
    .dc_data      (dc_data),
    .drain_valid  (drain_valid),
    .drain_pos    (drain_pos),
    .drain_entry  (drain_entry)
  );

  // Load queue
  sq_load_array #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_load_array (
    .group_clk        (group_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_loaded      (scan_loaded),
    .alloc_valid      (alloc_valid),
    .alloc_store      (alloc_store),
    .alloc_lq_pos     (alloc_lq_pos),
    .alloc_rob        (alloc_rob),
    .alloc_ssit_index (alloc_ssit_index),
    .pred_valid       (pred_valid),
    .pred_store       (pred_store),
    .pred_lq_pos      (pred_lq_pos),
    .pred_entry       (pred_entry),
    .squash_valid     (squash_valid),
    .squash_lq_tail   (squash_lq_tail),
    .lq_tail          (lq_tail),
    .squash_now       (lq_squash_now),
    .commit_valid     (commit_valid),
    .commit_store     (commit_store),
    .search_valid     (search_valid),
    .search_addr      (search_addr),
    .search_mask      (search_mask),
    .search_lq_pos    (search_lq_pos),
    .check_valid      (check_valid),
    .check_lq_pos     (check_lq_pos),
    .check_addr       (check_addr),
    .check_mask       (check_mask),
    .check_hit        (check_hit),
    .entry_wrap       (lq_entry_wrap),
    .entry_rob        (lq_entry_rob),
    .entry_ssit_index (lq_entry_ssit_index),
    .entry_pred       (lq_entry_pred),
    .lq_head_pos      (lq_head_pos),
    .lq_free_now      (lq_free_now)
  );

  // Violation selects, one per store-address pipe
  for (genvar q = 0; q < StorePipes; q++) begin : g_violation
    sq_violation_select #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_violation_select (
      .clk               (violation_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .check_valid       (check_valid[q]),
      .check_pos         (check_pos[q]),
      .info_index        (info_index[q]),
      .info_ssit_index   (info_ssit_index[q]),
      .info_entry        (info_entry[q]),
      .hit               (check_hit[q]),
      .lq_squash_now     (lq_squash_now),
      .lq_head_index     (lq_head_pos[IndexWidth-1:0]),
      .entry_wrap        (lq_entry_wrap),
      .entry_rob         (lq_entry_rob),
      .entry_ssit_index  (lq_entry_ssit_index),
      .entry_pred        (lq_entry_pred),
      .squash_valid      (squash_valid),
      .squash_sq_tail    (squash_sq_tail),
      .sq_tail           (sq_tail),
      .squash_lq_tail    (squash_lq_tail),
      .lq_tail           (lq_tail),
      .found             (found[q]),
      .found_lq_pos      (found_lq_pos[q]),
      .found_rob         (found_rob[q]),
      .merge_valid       (merge_valid[q]),
      .merge_load_index  (merge_load_index[q]),
      .merge_load_entry  (merge_load_entry[q]),
      .merge_store_index (merge_store_index[q]),
      .merge_store_entry (merge_store_entry[q])
    );
  end

  // Report the older load when both pipes find one
  assign report_second = found[1] & (~found[0] | older(found_lq_pos[1], found_lq_pos[0]));

  always_ff @(posedge violation_clk) begin
    if (!rst_n) begin
      fl_viol_valid <= 1'b0;
      fl_viol_rob   <= '0;
    end else begin
      fl_viol_valid <= |found;
      fl_viol_rob   <= report_second ? found_rob[1] : found_rob[0];
    end
  end

  // Count events for the registers. Results and violations are counted a
  // cycle before they reach the pins, so that the pin flops drive the pins
  // alone.
  assign search_count    = 2'(search_valid[0]) + 2'(search_valid[1]) + 2'(search_valid[2]);
  assign forward_count   = 2'(forward_event[0]) + 2'(forward_event[1]) + 2'(forward_event[2]);
  assign replay_count    = 2'(replay_event[0]) + 2'(replay_event[1]) + 2'(replay_event[2]);
  assign violation_event = |found;

  sq_regs u_regs (
    .clk           (group_clk[RegisterGroup]),
    .rst_n         (rst_n),
    .search_count  (search_count),
    .forward_count (forward_count),
    .replay_count  (replay_count),
    .violation     (violation_event),
    .drain         (drain_valid),
    .merge_dropped (merge_dropped),
    .sweep_started (sweep_started),
    .sweep_request (sweep_request),
    .reg_request   (reg_request),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .reg_in_reset  (reg_in_reset)
  );

  // Register port on rp_clk
  sq_rp_bridge u_rp_bridge (
    .clk          (rp_gclk),
    .rst_n        (rp_rst_n),
    .rp_req       (rp_req),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_err       (rp_err),
    .rp_rdata     (rp_rdata),
    .reg_request  (reg_request),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .reg_in_reset (reg_in_reset)
  );

  // Check that a forward reads a store whose data has arrived. An entry
  // freed or squashed since the compare is left out, and so is one given to
  // a new store since then, which has no address yet. The old data stays in
  // the macro until the new store's data arrives.
  for (genvar p = 0; p < LoadPipes; p++) begin : g_forward_check
    logic [IndexWidth-1:0] read_index;

    assign read_index = {read_word[p], read_parity[p]};

    assert property (@(posedge group_clk[LoadPipeGroup]) disable iff (!rst_n || scan_loaded)
      !read_request[p] || u_store_array.entry_data_valid[read_index] ||
      !u_store_array.entry_live[read_index] || !u_store_array.entry_addr_valid[read_index]);
  end

endmodule
