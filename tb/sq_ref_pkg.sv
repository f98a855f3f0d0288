// Treehopper-SQ reference model

`timescale 1ns/1ps

`ifndef SQ_TB_QUEUE_DEPTH
`define SQ_TB_QUEUE_DEPTH 44
`endif

package sq_ref_pkg;

  localparam int D = `SQ_TB_QUEUE_DEPTH;
  localparam int I = $clog2(D);
  localparam int P = I + 1;
  localparam int W = I - 1;
  localparam int CACHE_LATENCY = 2;
  localparam int SWEEP_LENGTH = 128;
  localparam int CLEAR_PERIOD_RESET = 32'h0004_0000;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int HISTORY = 32;

  // Failures printed, and the count at which a run stops
  int fail_limit = 30;

  // Lookups and merges this close to either end of a sweep may see it or not.
  localparam int SWEEP_MARGIN = 6;

  // Cycles from a free's event at the pins to the end of the cycle in which the entry is free
  localparam int DRAIN_FREE_DELAY = 4;
  localparam int RETIRE_FREE_DELAY = 1;
  localparam int SQUASH_FREE_DELAY = 1;
  localparam int READY_FREE = 4;

  // Register numbers
  localparam int REG_CLEAR_PERIOD = 0;
  localparam int REG_LOAD_COUNT = 1;
  localparam int REG_FORWARD_COUNT = 2;
  localparam int REG_REPLAY_COUNT = 3;
  localparam int REG_VIOLATION_COUNT = 4;
  localparam int REG_DRAIN_COUNT = 5;
  localparam int REG_MERGE_DROP_COUNT = 6;
  localparam int REG_SWEEP_COUNT = 7;

  // Position helpers
  function automatic int pos_of(int serial);
    return (((serial / D) % 2) << I) | (serial % D);
  endfunction

  function automatic int serial_of(int pos, int ref_serial);
    int seq;
    int back;
    seq = ((pos >> I) & 1) * D + (pos & ((1 << I) - 1));
    back = (ref_serial - seq) % (2 * D);
    if (back < 0) back += 2 * D;
    return ref_serial - back;
  endfunction

  function automatic int ssit_index(bit [45:0] pc_field);
    bit [47:0] pc;
    bit [13:0] h;
    pc = {pc_field, 2'b00};
    h = pc[15:2] ^ pc[29:16] ^ pc[43:30] ^ {10'b0, pc[47:44]};
    return int'(h);
  endfunction

  function automatic int ssit_bank(int h);
    return h & 15;
  endfunction

  // Build a PC field whose table index is exactly h
  function automatic bit [45:0] pc_for_index(int h, int salt);
    bit [45:0] pc;
    bit [13:0] part;
    part = 14'(salt);
    pc = '0;
    pc[13:0] = 14'(h) ^ part;
    pc[27:14] = part;
    return pc;
  endfunction

  // Pin values driven in one clk cycle
  class sq_pins;
    bit rst_n;
    bit [3:0] rn_valid;
    bit [3:0] rn_store;
    bit [45:0] rn_pc[4];
    bit [7:0] rn_rob[4];
    bit [3:0] cm_valid;
    bit [3:0] cm_store;
    bit fl_valid;
    bit [P-1:0] fl_sq_tail;
    bit [P-1:0] fl_lq_tail;
    bit [2:0] ld_valid;
    bit [44:0] ld_addr[3];
    bit [7:0] ld_mask[3];
    bit [P-1:0] ld_lq_pos[3];
    bit [P-1:0] ld_sq_pos[3];
    bit [1:0] sa_valid;
    bit [I-1:0] sa_idx[2];
    bit [44:0] sa_addr[2];
    bit [7:0] sa_mask[2];
    bit [1:0] sd_valid;
    bit [W-1:0] sd_word[2];
    bit [63:0] sd_data[2];
    bit dc_ready;

    function new();
      clear();
      rst_n = 1'b0;
    endfunction

    function void clear();
      rn_valid = '0;
      rn_store = '0;
      cm_valid = '0;
      cm_store = '0;
      fl_valid = 1'b0;
      fl_sq_tail = '0;
      fl_lq_tail = '0;
      ld_valid = '0;
      sa_valid = '0;
      sd_valid = '0;
      dc_ready = 1'b0;
      for (int k = 0; k < 4; k++) begin
        rn_pc[k] = '0;
        rn_rob[k] = '0;
      end
      for (int k = 0; k < 3; k++) begin
        ld_addr[k] = '0;
        ld_mask[k] = '0;
        ld_lq_pos[k] = '0;
        ld_sq_pos[k] = '0;
      end
      for (int k = 0; k < 2; k++) begin
        sa_idx[k] = '0;
        sa_addr[k] = '0;
        sa_mask[k] = '0;
        sd_word[k] = '0;
        sd_data[k] = '0;
      end
    endfunction
  endclass

  // Output values seen in one clk cycle
  class sq_outs;
    logic rn_ready;
    logic [3:0] rn_resp_valid;
    logic [P-1:0] rn_resp_sq_pos[4];
    logic [P-1:0] rn_resp_lq_pos[4];
    logic [3:0] rn_resp_dep;
    logic [P-1:0] rn_resp_dep_pos[4];
    logic fl_viol_valid;
    logic [7:0] fl_viol_rob;
    logic [2:0] ld_resp_valid;
    logic [P-1:0] ld_resp_lq_pos[3];
    logic [2:0] ld_resp_forward;
    logic [2:0] ld_resp_replay;
    logic [7:0] ld_resp_mask[3];
    logic [63:0] ld_resp_data[3];
    logic dc_valid;
    logic [44:0] dc_addr;
    logic [7:0] dc_mask;
    logic [63:0] dc_data;

    function new();
      rn_ready = 1'b0;
      rn_resp_valid = '0;
      rn_resp_dep = '0;
      fl_viol_valid = 1'b0;
      fl_viol_rob = '0;
      ld_resp_valid = '0;
      ld_resp_forward = '0;
      ld_resp_replay = '0;
      dc_valid = 1'b0;
      dc_addr = '0;
      dc_mask = '0;
      dc_data = '0;
      for (int k = 0; k < 4; k++) begin
        rn_resp_sq_pos[k] = '0;
        rn_resp_lq_pos[k] = '0;
        rn_resp_dep_pos[k] = '0;
      end
      for (int k = 0; k < 3; k++) begin
        ld_resp_lq_pos[k] = '0;
        ld_resp_mask[k] = '0;
        ld_resp_data[k] = '0;
      end
    endfunction

    // Every clk-domain output is 0
    function bit all_zero();
      bit zero;
      zero = (rn_ready === 1'b0) && (rn_resp_valid === '0) && (rn_resp_dep === '0)
          && (fl_viol_valid === 1'b0) && (fl_viol_rob === '0)
          && (ld_resp_valid === '0) && (ld_resp_forward === '0) && (ld_resp_replay === '0)
          && (dc_valid === 1'b0) && (dc_addr === '0) && (dc_mask === '0) && (dc_data === '0);
      for (int k = 0; k < 4; k++)
        zero &= (rn_resp_sq_pos[k] === '0) && (rn_resp_lq_pos[k] === '0) && (rn_resp_dep_pos[k] === '0);
      for (int k = 0; k < 3; k++)
        zero &= (ld_resp_lq_pos[k] === '0) && (ld_resp_mask[k] === '0) && (ld_resp_data[k] === '0);
      return zero;
    endfunction

    function bit control_unknown();
      return $isunknown(rn_ready) || $isunknown(rn_resp_valid) || $isunknown(fl_viol_valid)
          || $isunknown(ld_resp_valid) || $isunknown(dc_valid);
    endfunction
  endclass

  // One memory operation as the block sees it
  class m_op;
    bit is_store;
    int serial;
    int sq_serial;
    int lq_serial;
    bit [7:0] rob;
    int h;
    bit e_known;
    bit e_valid;
    int e_set;
    int accept_cycle;
    int slot;
    bit addr_valid;
    bit [44:0] addr;
    bit [7:0] mask;
    bit data_valid;
    bit [63:0] data;
    bit executed;
    bit committed;
    int commit_cycle;
    bit drained;
    int drain_cycle;
    bit squashed;
    int squash_cycle;
    m_op lfst_prev;
    bit lfst_updated;

    function new();
      is_store = 1'b0;
      serial = 0;
      sq_serial = 0;
      lq_serial = 0;
      rob = '0;
      h = 0;
      e_known = 1'b1;
      e_valid = 1'b0;
      e_set = 0;
      accept_cycle = 0;
      slot = 0;
      addr_valid = 1'b0;
      addr = '0;
      mask = '0;
      data_valid = 1'b0;
      data = '0;
      executed = 1'b0;
      committed = 1'b0;
      commit_cycle = NEVER;
      drained = 1'b0;
      drain_cycle = NEVER;
      squashed = 1'b0;
      squash_cycle = NEVER;
      lfst_prev = null;
      lfst_updated = 1'b0;
    endfunction
  endclass

  // Acceptable predictions for one rename slot
  class m_pred;
    bit any;
    bit none_ok;
    m_op choice[$];

    function new();
      any = 1'b0;
      none_ok = 1'b0;
    endfunction
  endclass

  class m_rn_exp;
    int due;
    int accept_cycle;
    bit [3:0] valid;
    m_op op[4];
    m_pred pred[4];

    function new();
      due = 0;
      accept_cycle = 0;
      valid = '0;
      for (int k = 0; k < 4; k++) begin
        op[k] = null;
        pred[k] = null;
      end
    endfunction
  endclass

  class m_ld_exp;
    int due;
    int issue;
    int pipe;
    bit [P-1:0] lq_pos;
    m_op load;
    bit forward;
    bit replay;
    bit [7:0] mask;
    bit [63:0] data;

    function new();
      due = 0;
      issue = 0;
      pipe = 0;
      lq_pos = '0;
      load = null;
      forward = 1'b0;
      replay = 1'b0;
      mask = '0;
      data = '0;
    endfunction
  endclass

  // Queue of load results for one pipe. Verilator 5.046 loses pushes and pops on a queue reached
  // through an array index, so each per-pipe queue is an object used only through its methods.
  // For a similar fault, a null test is never joined to another term in one condition.
  class m_ld_fifo;
    m_ld_exp items[$];

    function void push(m_ld_exp e);
      items.push_back(e);
    endfunction

    function m_ld_exp front();
      return (items.size() > 0) ? items[0] : null;
    endfunction

    function m_ld_exp pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class m_finding;
    int found;
    int pipe;
    m_op store;
    m_op load;

    function new();
      found = 0;
      pipe = 0;
      store = null;
      load = null;
    endfunction
  endclass

  // Event history of one counter, with the earliest and latest cycle at which each counts
  class m_counter;
    int early[$];
    int late[$];
    bit certain[$];
    int epoch[$];

    function void add(int ep, int e, int l, bit c);
      early.push_back(e);
      late.push_back(l);
      certain.push_back(c);
      epoch.push_back(ep);
    endfunction

    function void bounds(int ep, int from, int upto, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      foreach (early[k]) begin
        if (epoch[k] != ep) continue;
        if (certain[k] && late[k] <= from) lo++;
        if (early[k] <= upto) hi++;
      end
    endfunction
  endclass

  class m_reg_write;
    int epoch;
    int early;
    int late;
    bit certain;
    bit [31:0] value;
  endclass

  class m_sweep;
    int lo;
    int hi;
  endclass

  class sq_model;
    int errors;
    int cycle;
    bit quiet;

    // queues in age order, oldest first
    m_op sq_live[$];
    m_op lq_live[$];
    int sq_tail;
    int lq_tail;
    int commit_serial;

    // recently gone stores, for prediction checks
    m_op gone[$];

    m_rn_exp rn_exp[$];
    m_ld_fifo ld_exp[3];
    m_finding findings[$];

    // store-set tables
    bit [7:0] ssit_value[16384];
    bit ssit_unknown[16384];
    bit ssit_pending[16384];
    bit [7:0] ssit_pend_value[16384];
    int ssit_pend_start[16384];
    int ssit_pend_from[16384];
    bit lfst_valid[128];
    m_op lfst_store[128];
    m_op lfst_alt[128];
    m_op lfst_cleared[128];
    int lfst_cleared_cycle[128];
    bit lfst_unsure;
    int set_counter;
    bit counter_unsure;
    int merge_busy_until;
    int merge_busy_certain;
    int recent_merge_cycle[$];
    int recent_merge_index[$];

    // sweeps
    m_sweep sweeps[$];
    bit sweep_scheduled;
    int sweep_next_lo;
    int sweep_next_hi;
    int clear_period;
    bit clear_period_known;
    int sweep_cleared_upto;

    // resets and epochs
    bit in_reset;
    int epoch_id;
    int epoch_start[$];
    int epoch_stop[$];
    bit rst_hist[HISTORY];
    int initial_checks_from;

    // counters and the clear-period register
    m_counter counter[8];
    m_reg_write writes[$];

    // rn_ready accounting, totals by the cycle of their event at the pins
    int sq_alloc_cum[HISTORY];
    int lq_alloc_cum[HISTORY];
    int sq_drain_cum[HISTORY];
    int sq_squash_cum[HISTORY];
    int lq_retire_cum[HISTORY];
    int lq_squash_cum[HISTORY];
    int sq_alloc_total;
    int lq_alloc_total;
    int sq_drain_total;
    int sq_squash_total;
    int lq_retire_total;
    int lq_squash_total;
    int ready_checks;
    int ready_ones;
    int ready_at_threshold;

    // drain state
    bit drain_pending_hist[HISTORY];
    bit dc_valid_last;
    bit dc_ready_last;
    m_op dc_offer_last;
    int flush_last;

    // figures
    int observed_forwards;
    int observed_replays;
    int observed_violations;
    int observed_drains;
    int max_load_result_cycles;

    function new();
      errors = 0;
      cycle = 0;
      quiet = 1'b0;
      epoch_id = 0;
      in_reset = 1'b1;
      initial_checks_from = 3;
      for (int k = 0; k < 8; k++) counter[k] = new();
      for (int k = 0; k < 3; k++) ld_exp[k] = new();
      for (int k = 0; k < HISTORY; k++) rst_hist[k] = 1'b0;
      observed_forwards = 0;
      observed_replays = 0;
      observed_violations = 0;
      observed_drains = 0;
      max_load_result_cycles = 0;
      ready_checks = 0;
      ready_ones = 0;
      ready_at_threshold = 0;
      clear_state();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= fail_limit)
        $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    endfunction

    function void note(string msg);
      if (!quiet) $display("[%0d] %s", cycle, msg);
    endfunction

    // Clear everything that rst_n clears
    function void clear_state();
      sq_live.delete();
      lq_live.delete();
      gone.delete();
      rn_exp.delete();
      for (int k = 0; k < 3; k++) ld_exp[k].clear();
      findings.delete();
      sq_tail = 0;
      lq_tail = 0;
      commit_serial = 0;
      for (int k = 0; k < 16384; k++) begin
        ssit_value[k] = '0;
        ssit_unknown[k] = 1'b0;
        ssit_pending[k] = 1'b0;
        ssit_pend_value[k] = '0;
        ssit_pend_start[k] = 0;
        ssit_pend_from[k] = 0;
      end
      for (int k = 0; k < 128; k++) begin
        lfst_valid[k] = 1'b0;
        lfst_store[k] = null;
        lfst_alt[k] = null;
        lfst_cleared[k] = null;
        lfst_cleared_cycle[k] = -NEVER;
      end
      lfst_unsure = 1'b0;
      set_counter = 0;
      counter_unsure = 1'b0;
      merge_busy_until = -NEVER;
      merge_busy_certain = -NEVER;
      recent_merge_cycle.delete();
      recent_merge_index.delete();
      sweeps.delete();
      sweep_scheduled = 1'b0;
      sweep_next_lo = NEVER;
      sweep_next_hi = NEVER;
      clear_period = CLEAR_PERIOD_RESET;
      clear_period_known = 1'b1;
      sweep_cleared_upto = -NEVER;
      for (int k = 0; k < HISTORY; k++) begin
        sq_alloc_cum[k] = 0;
        lq_alloc_cum[k] = 0;
        sq_drain_cum[k] = 0;
        sq_squash_cum[k] = 0;
        lq_retire_cum[k] = 0;
        lq_squash_cum[k] = 0;
        drain_pending_hist[k] = 1'b0;
      end
      sq_alloc_total = 0;
      lq_alloc_total = 0;
      sq_drain_total = 0;
      sq_squash_total = 0;
      lq_retire_total = 0;
      lq_squash_total = 0;
      dc_valid_last = 1'b0;
      dc_ready_last = 1'b0;
      dc_offer_last = null;
      flush_last = -NEVER;
    endfunction

    //------------------------------------------------------------------
    // Queue lookups

    function m_op sq_find_serial(int serial);
      int off;
      if (sq_live.size() == 0) return null;
      off = serial - sq_live[0].serial;
      if (off < 0 || off >= sq_live.size()) return null;
      return sq_live[off];
    endfunction

    function m_op sq_find_index(int idx);
      int off;
      if (sq_live.size() == 0) return null;
      off = (idx - (sq_live[0].serial % D) + D) % D;
      if (off >= sq_live.size()) return null;
      return sq_live[off];
    endfunction

    function m_op lq_find_serial(int serial);
      int off;
      if (lq_live.size() == 0) return null;
      off = serial - lq_live[0].serial;
      if (off < 0 || off >= lq_live.size()) return null;
      return lq_live[off];
    endfunction

    function m_op sq_next_drain();
      foreach (sq_live[k])
        if (!sq_live[k].drained) return sq_live[k];
      return null;
    endfunction

    function int sq_used();
      return sq_live.size();
    endfunction

    function int lq_used();
      return lq_live.size();
    endfunction

    function bit drain_pending();
      m_op next;
      next = sq_next_drain();
      if (next == null) return 1'b0;
      return next.committed;
    endfunction

    //------------------------------------------------------------------
    // Sweeps

    // 0 normal, 1 every entry invalid, 2 either
    function int sweep_state(int t);
      int result;
      result = 0;
      foreach (sweeps[k]) begin
        int lo;
        int hi;
        lo = sweeps[k].lo;
        hi = sweeps[k].hi;
        if (t < lo - SWEEP_MARGIN) continue;
        if (t > hi + SWEEP_LENGTH + SWEEP_MARGIN) continue;
        if (t <= hi + SWEEP_MARGIN) return 2;
        if (t < lo + SWEEP_LENGTH - SWEEP_MARGIN) result = 1;
        else return 2;
      end
      if (sweep_scheduled && t >= sweep_next_lo - SWEEP_MARGIN) begin
        if (t <= sweep_next_hi + SWEEP_MARGIN) return 2;
        if (t < sweep_next_lo + SWEEP_LENGTH - SWEEP_MARGIN) return 1;
        return 2;
      end
      return result;
    endfunction

    // 0 written, 1 dropped, 2 either
    function int merge_sweep_state(int v);
      foreach (sweeps[k]) begin
        int lo;
        int hi;
        lo = sweeps[k].lo;
        hi = sweeps[k].hi;
        if (v < lo - 14 || v > hi + SWEEP_LENGTH + 14) continue;
        if (v > hi + SWEEP_MARGIN && v < lo + SWEEP_LENGTH - SWEEP_MARGIN) return 1;
        return 2;
      end
      if (sweep_scheduled && v >= sweep_next_lo - 14) return 2;
      return 0;
    endfunction

    function void start_sweep(int lo, int hi);
      m_sweep s;
      s = new();
      s.lo = lo;
      s.hi = hi;
      sweeps.push_back(s);
      if (sweeps.size() > 4) void'(sweeps.pop_front());
      counter[REG_SWEEP_COUNT].add(epoch_id, lo, hi + 2, 1'b1);
      note($sformatf("model: SSIT sweep starts between cycles %0d and %0d", lo, hi));

      // The sweep clears the table, and merges caught at its edges become unknown.
      for (int k = 0; k < 16384; k++) begin
        ssit_value[k] = '0;
        ssit_unknown[k] = 1'b0;
        ssit_pending[k] = 1'b0;
      end
      foreach (recent_merge_cycle[k])
        if (recent_merge_cycle[k] >= lo - 14) ssit_unknown[recent_merge_index[k]] = 1'b1;
      if (clear_period != 0 && clear_period_known) begin
        sweep_scheduled = 1'b1;
        sweep_next_lo = lo + clear_period + 2;
        sweep_next_hi = hi + clear_period + 2;
      end else begin
        sweep_scheduled = 1'b0;
      end
    endfunction

    function void step_sweeps(int t);
      if (sweep_scheduled && t >= sweep_next_lo) begin
        sweep_scheduled = 1'b0;
        start_sweep(sweep_next_lo, sweep_next_hi);
      end
    endfunction

    //------------------------------------------------------------------
    // SSIT

    // Returns 0 invalid, 1 valid, 2 unknown; set in value
    function int ssit_lookup(int t, int h, output int set);
      int state;
      set = 0;
      state = sweep_state(t);
      if (state == 1) return 0;
      if (state == 2) return 2;
      if (ssit_unknown[h]) return 2;
      if (ssit_pending[h]) begin
        if (t >= ssit_pend_from[h]) begin
          ssit_value[h] = ssit_pend_value[h];
          ssit_pending[h] = 1'b0;
        end else if (t >= ssit_pend_start[h]) begin
          return 2;
        end
      end
      set = ssit_value[h][6:0];
      return ssit_value[h][7] ? 1 : 0;
    endfunction

    function void ssit_write(int h, bit [7:0] value, int v, int visible);
      if (ssit_pending[h]) begin
        if (ssit_pend_start[h] > v - 6) ssit_pend_start[h] = v - 6;
        if (ssit_pend_from[h] < visible) ssit_pend_from[h] = visible;
      end else begin
        ssit_pend_start[h] = v - 6;
        ssit_pend_from[h] = visible;
      end
      ssit_pending[h] = 1'b1;
      ssit_pend_value[h] = value;
      recent_merge_cycle.push_back(v);
      recent_merge_index.push_back(h);
      if (recent_merge_cycle.size() > 64) begin
        void'(recent_merge_cycle.pop_front());
        void'(recent_merge_index.pop_front());
      end
    endfunction

    function void ssit_mark_unknown(int h, int v);
      ssit_unknown[h] = 1'b1;
      recent_merge_cycle.push_back(v);
      recent_merge_index.push_back(h);
    endfunction

    // Queue one merge found at cycle v; reported tells whether it is certainly queued
    function void merge(int v, m_op load, m_op store, bit reported);
      int sweep;
      int ahead;
      int ahead_certain;
      bit drop_possible;
      bit drop_certain;
      bit creates_set;
      int visible;
      bit known;

      // A finding that a flush hides queues no merge.
      if (!reported) return;
      creates_set = !(load.e_known && store.e_known) || (!load.e_valid && !store.e_valid);
      known = load.e_known && store.e_known && reported && !(creates_set && counter_unsure);
      sweep = merge_sweep_state(v);

      // Merge queue of four, one write a cycle. Only reported findings are sure to occupy it.
      ahead = (merge_busy_until >= v) ? merge_busy_until - v + 1 : 0;
      ahead_certain = (merge_busy_certain >= v) ? merge_busy_certain - v + 1 : 0;
      drop_certain = reported && (ahead_certain >= 6);
      drop_possible = (ahead >= 3) && !drop_certain;
      if (sweep == 1) begin
        if (creates_set) counter_unsure = 1'b1;
        return;
      end
      if (drop_certain) begin
        counter[REG_MERGE_DROP_COUNT].add(epoch_id, v - 4, v + 3, 1'b1);
        return;
      end
      if (drop_possible) counter[REG_MERGE_DROP_COUNT].add(epoch_id, v - 4, v + 3, 1'b0);
      merge_busy_until = (ahead > 0) ? merge_busy_until + 1 : v + 1;
      if (reported && !drop_possible) merge_busy_certain = (ahead_certain > 0) ? merge_busy_certain + 1 : v + 1;
      visible = v + 8 + ahead + 1;

      if (!known || drop_possible || sweep == 2) begin
        ssit_mark_unknown(load.h, v);
        ssit_mark_unknown(store.h, v);
        if (creates_set) counter_unsure = 1'b1;
        return;
      end

      if (!load.e_valid && !store.e_valid) begin
        set_counter = (set_counter + 1) % 128;
        if (set_counter == 0) counter_unsure = 1'b1;
        ssit_write(load.h, {1'b1, 7'(set_counter)}, v, visible);
        ssit_write(store.h, {1'b1, 7'(set_counter)}, v, visible);
        note($sformatf("model: merge gives SSIT %0d and %0d the new set %0d", load.h, store.h, set_counter));
      end else if (load.e_valid && !store.e_valid) begin
        ssit_write(store.h, {1'b1, 7'(load.e_set)}, v, visible);
        note($sformatf("model: merge gives SSIT %0d the load's set %0d", store.h, load.e_set));
      end else if (!load.e_valid && store.e_valid) begin
        ssit_write(load.h, {1'b1, 7'(store.e_set)}, v, visible);
        note($sformatf("model: merge gives SSIT %0d the store's set %0d", load.h, store.e_set));
      end else begin
        int low;
        low = (load.e_set < store.e_set) ? load.e_set : store.e_set;
        ssit_write(load.h, {1'b1, 7'(low)}, v, visible);
        ssit_write(store.h, {1'b1, 7'(low)}, v, visible);
        note($sformatf("model: merge gives SSIT %0d and %0d the smaller set %0d", load.h, store.h, low));
      end
    endfunction

    //------------------------------------------------------------------
    // Rename

    function m_pred predict(m_op op, int t);
      m_pred pred;
      int s;
      int own;
      pred = new();
      own = op.sq_serial;
      if (!op.e_known) begin
        pred.any = 1'b1;
        return pred;
      end
      if (!op.e_valid) begin
        pred.none_ok = 1'b1;
        return pred;
      end
      if (lfst_unsure) begin
        pred.any = 1'b1;
        return pred;
      end
      s = op.e_set;
      if (lfst_valid[s] && lfst_store[s].serial < own) pred.choice.push_back(lfst_store[s]);
      else pred.none_ok = 1'b1;
      if (lfst_alt[s] != null) begin
        pred.none_ok = 1'b1;
        if (lfst_alt[s].serial < own && !(lfst_alt[s].drained && lfst_alt[s].drain_cycle < t - 3))
          pred.choice.push_back(lfst_alt[s]);
      end
      if (lfst_cleared[s] != null)
        if (!lfst_valid[s] && lfst_cleared_cycle[s] >= t - 3 && lfst_cleared[s].serial < own)
          pred.choice.push_back(lfst_cleared[s]);
      return pred;
    endfunction

    function void rename(int t, sq_pins pins, sq_outs outs);
      m_rn_exp exp;
      int banks_seen[$];
      int n_sq;
      int n_lq;
      exp = new();
      exp.due = t + 5;
      exp.accept_cycle = t;
      n_sq = 0;
      n_lq = 0;
      if (outs.rn_ready !== 1'b1) begin
        fail("bench sent a rename group while rn_ready was 0");
        return;
      end
      if (t <= flush_last + 1) fail("bench sent a rename group in the two cycles of a flush");
      for (int k = 0; k < 4; k++) begin
        m_op op;
        int set;
        int state;
        bit collide;
        if (!pins.rn_valid[k]) continue;
        if (k > 0 && !pins.rn_valid[k-1]) fail("rename slots are not a prefix");
        op = new();
        op.is_store = pins.rn_store[k];
        op.rob = pins.rn_rob[k];
        op.h = ssit_index(pins.rn_pc[k]);
        op.accept_cycle = t;
        op.slot = k;
        if (op.is_store) begin
          op.serial = sq_tail;
          op.sq_serial = sq_tail;
          op.lq_serial = lq_tail;
          sq_tail++;
          n_sq++;
        end else begin
          op.serial = lq_tail;
          op.lq_serial = lq_tail;
          op.sq_serial = sq_tail;
          lq_tail++;
          n_lq++;
        end

        // SSIT lookup, bank collisions with older slots
        collide = 1'b0;
        foreach (banks_seen[j]) if (banks_seen[j] == ssit_bank(op.h)) collide = 1'b1;
        banks_seen.push_back(ssit_bank(op.h));
        state = ssit_lookup(t, op.h, set);
        if (collide) state = 0;
        op.e_known = (state != 2);
        op.e_valid = (state == 1);
        op.e_set = set;

        // LFST read, then the store's own update
        exp.pred[k] = predict(op, t);
        if (op.is_store) begin
          if (!op.e_known) begin
            lfst_unsure = 1'b1;
          end else if (op.e_valid) begin
            op.lfst_prev = lfst_valid[set] ? lfst_store[set] : null;
            op.lfst_updated = 1'b1;
            lfst_valid[set] = 1'b1;
            lfst_store[set] = op;
            lfst_alt[set] = null;
          end
          sq_live.push_back(op);
        end else begin
          lq_live.push_back(op);
        end
        exp.op[k] = op;
        exp.valid[k] = 1'b1;
      end

      // Allocation never passes the head
      if (n_sq > D - sq_taken_after(t - 1))
        fail($sformatf("SQ allocation passes the head: a group of %0d stores with %0d entries not taken", n_sq,
                       D - sq_taken_after(t - 1)));
      if (n_lq > D - lq_taken_after(t - 1))
        fail($sformatf("LQ allocation passes the head: a group of %0d loads with %0d entries not taken", n_lq,
                       D - lq_taken_after(t - 1)));
      if (sq_live.size() > D) fail($sformatf("SQ allocation passes the head: %0d entries in use", sq_live.size()));
      if (lq_live.size() > D) fail($sformatf("LQ allocation passes the head: %0d entries in use", lq_live.size()));
      sq_alloc_total += n_sq;
      lq_alloc_total += n_lq;
      rn_exp.push_back(exp);
    endfunction

    //------------------------------------------------------------------
    // Flush

    function void flush(int t, sq_pins pins);
      int sq_new;
      int lq_new;
      int sq_count;
      int lq_count;
      sq_new = serial_of(pins.fl_sq_tail, sq_tail);
      lq_new = serial_of(pins.fl_lq_tail, lq_tail);
      if (sq_new < commit_serial) fail("bench flushed a retired store");
      if (lq_live.size() > 0 && lq_new < lq_live[0].serial) fail("bench flushed a retired load");
      sq_count = 0;
      lq_count = 0;
      while (sq_live.size() > 0 && sq_live[$].serial >= sq_new) begin
        m_op op;
        op = sq_live.pop_back();
        op.squashed = 1'b1;
        op.squash_cycle = t;
        gone.push_back(op);
        sq_count++;
      end
      while (lq_live.size() > 0 && lq_live[$].serial >= lq_new) begin
        m_op op;
        op = lq_live.pop_back();
        op.squashed = 1'b1;
        op.squash_cycle = t;
        lq_count++;
      end
      sq_tail = sq_new;
      lq_tail = lq_new;
      sq_squash_total += sq_count;
      lq_squash_total += lq_count;
      flush_last = t;

      // LFST entries of squashed stores are cleared; a killed update in flight leaves the older store
      for (int s = 0; s < 128; s++) begin
        m_op x;
        m_op keep;
        bit may_keep;
        if (lfst_alt[s] != null)
          if (lfst_alt[s].squashed) lfst_alt[s] = null;
        if (!lfst_valid[s] || !lfst_store[s].squashed) continue;
        x = lfst_store[s];
        may_keep = 1'b1;
        keep = null;
        while (x != null) begin
          if (!x.squashed) break;
          if (x.accept_cycle < t - 6) may_keep = 1'b0;
          x = x.lfst_prev;
        end
        if (x != null) if (may_keep) keep = x;
        lfst_valid[s] = 1'b0;
        lfst_store[s] = null;
        lfst_alt[s] = keep;
        lfst_cleared[s] = null;
      end
    endfunction

    //------------------------------------------------------------------
    // Commit

    function void commit(int t, sq_pins pins);
      for (int k = 0; k < 4; k++) begin
        if (!pins.cm_valid[k]) continue;
        if (k > 0 && !pins.cm_valid[k-1]) fail("commit slots are not a prefix");
        if (pins.cm_store[k]) begin
          m_op op;
          op = sq_find_serial(commit_serial);
          if (op == null) begin
            fail("bench retired a store that is not in the SQ");
            continue;
          end
          if (!op.addr_valid || !op.data_valid) fail("bench retired a store without address or data");
          op.committed = 1'b1;
          op.commit_cycle = t;
          commit_serial++;
        end else begin
          m_op op;
          if (lq_live.size() == 0) begin
            fail("bench retired a load with an empty LQ");
            continue;
          end
          op = lq_live.pop_front();
          op.committed = 1'b1;
          op.commit_cycle = t;
          lq_retire_total++;
        end
      end
    endfunction

    //------------------------------------------------------------------
    // Store address and data

    function void store_address(int t, int pipe, sq_pins pins);
      m_op op;
      op = sq_find_index(pins.sa_idx[pipe]);
      if (op == null) return;
      if (op.drained) return;
      op.addr_valid = 1'b1;
      op.addr = pins.sa_addr[pipe];
      op.mask = pins.sa_mask[pipe];
      if (pins.sa_mask[pipe] == 0) fail("bench sent a store address with an empty mask");
    endfunction

    function void store_data(int t, int pipe, sq_pins pins);
      m_op op;
      int idx;
      idx = 2 * int'(pins.sd_word[pipe]) + pipe;
      if (idx >= D) return;
      op = sq_find_index(idx);
      if (op == null) return;
      if (op.drained) return;
      op.data_valid = 1'b1;
      op.data = pins.sd_data[pipe];
    endfunction

    // Oldest younger executed load that overlaps the store
    function m_op violation_compare(m_op store, bit [44:0] addr, bit [7:0] mask);
      foreach (lq_live[k]) begin
        m_op l;
        l = lq_live[k];
        if (!l.executed) continue;
        if (l.sq_serial <= store.serial) continue;
        if (l.addr != addr) continue;
        if ((l.mask & mask) == 0) continue;
        return l;
      end
      return null;
    endfunction

    //------------------------------------------------------------------
    // Load search

    function void load_search(int t, int pipe, sq_pins pins);
      m_ld_exp exp;
      m_op load;
      m_op found[8];
      m_op source;
      int q;
      int sources;
      bit [7:0] found_mask;
      exp = new();
      exp.due = t + 6;
      exp.issue = t;
      exp.pipe = pipe;
      exp.lq_pos = pins.ld_lq_pos[pipe];
      if (pins.ld_mask[pipe] == 0) fail("bench sent a load with an empty mask");
      load = lq_find_serial(serial_of(pins.ld_lq_pos[pipe], lq_tail));
      exp.load = load;
      q = serial_of(pins.ld_sq_pos[pipe], sq_tail);
      if (load != null)
        if (load.sq_serial != q) fail("bench sent a load with a wrong SQ position");

      // youngest older store for every byte
      for (int b = 0; b < 8; b++) found[b] = null;
      for (int k = sq_live.size() - 1; k >= 0; k--) begin
        m_op s;
        s = sq_live[k];
        if (s.serial >= q) continue;
        if (!s.addr_valid || s.addr != pins.ld_addr[pipe]) continue;
        for (int b = 0; b < 8; b++)
          if (found[b] == null)
            if (pins.ld_mask[pipe][b] && s.mask[b]) found[b] = s;
      end
      source = null;
      sources = 0;
      found_mask = '0;
      for (int b = 0; b < 8; b++) begin
        if (found[b] == null) continue;
        found_mask[b] = 1'b1;
        if (source == null) begin
          source = found[b];
          sources = 1;
        end else if (found[b] != source) begin
          sources = 2;
        end
      end
      if (sources == 0) begin
        exp.forward = 1'b0;
        exp.replay = 1'b0;
      end else if (sources == 1 && source.data_valid) begin
        exp.forward = 1'b1;
        exp.mask = found_mask;
        exp.data = source.data;
      end else begin
        exp.replay = 1'b1;
      end

      if (load != null) begin
        load.executed = 1'b1;
        load.addr = pins.ld_addr[pipe];
        load.mask = pins.ld_mask[pipe];
      end
      counter[REG_LOAD_COUNT].add(epoch_id, t, t + 7, 1'b1);
      ld_exp[pipe].push(exp);
    endfunction

    //------------------------------------------------------------------
    // Apply the inputs of cycle t

    function void apply(int t, sq_pins pins, sq_outs outs);
      int slot;
      cycle = t;
      slot = t % HISTORY;
      rst_hist[slot] = pins.rst_n;

      if (!pins.rst_n) begin
        if (!in_reset) begin
          epoch_stop.push_back(t);
          note("model: rst_n asserted");
          in_reset = 1'b1;
          clear_state();
        end
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        epoch_id++;
        epoch_start.push_back(t);
        while (epoch_stop.size() < epoch_start.size() - 1) epoch_stop.push_back(t);
        start_sweep(t - 1, t + 2);
        note("model: rst_n released");
      end
      step_sweeps(t);

      // free drained stores after their last searched cycle
      while (sq_live.size() > 0 && sq_live[0].drained && t > sq_live[0].drain_cycle + CACHE_LATENCY + 2) begin
        gone.push_back(sq_live.pop_front());
      end
      while (gone.size() > 0 && (gone[0].drained ? gone[0].drain_cycle : gone[0].squash_cycle) < t - 40)
        void'(gone.pop_front());
      while (gone.size() > 200) void'(gone.pop_front());

      if (pins.cm_valid != 0) commit(t, pins);
      if (pins.fl_valid) flush(t, pins);
      if (pins.rn_valid != 0) rename(t, pins, outs);
      for (int p = 0; p < 2; p++) if (pins.sa_valid[p]) store_address(t, p, pins);
      for (int p = 0; p < 2; p++) if (pins.sd_valid[p]) store_data(t, p, pins);
      for (int p = 0; p < 3; p++) if (pins.ld_valid[p]) load_search(t, p, pins);

      // violation compares, against loads searched in this cycle or earlier
      for (int p = 0; p < 2; p++) begin
        m_op store;
        m_op load;
        m_finding f;
        if (!pins.sa_valid[p]) continue;
        store = sq_find_index(pins.sa_idx[p]);
        if (store == null) continue;
        if (store.drained) continue;
        load = violation_compare(store, pins.sa_addr[p], pins.sa_mask[p]);
        if (load == null) continue;
        f = new();
        f.found = t;
        f.pipe = p;
        f.store = store;
        f.load = load;
        findings.push_back(f);
      end

      // drain handshake
      if (outs.dc_valid === 1'b1 && pins.dc_ready) begin
        m_op op;
        bit same;
        op = sq_next_drain();
        if (op != null) begin
          op.drained = 1'b1;
          op.drain_cycle = t;
          sq_drain_total++;
          counter[REG_DRAIN_COUNT].add(epoch_id, t, t + 3, 1'b1);
          observed_drains++;
          for (int s = 0; s < 128; s++) begin
            same = (lfst_store[s] == op);
            if (lfst_valid[s] && same) begin
              lfst_valid[s] = 1'b0;
              lfst_store[s] = null;
              lfst_cleared[s] = op;
              lfst_cleared_cycle[s] = t;
            end
          end
        end
      end
      dc_valid_last = (outs.dc_valid === 1'b1);
      dc_ready_last = pins.dc_ready;
      dc_offer_last = (outs.dc_valid === 1'b1) ? sq_next_drain() : null;

      // an empty SQ leaves no stale LFST entry
      if (lfst_unsure && sq_live.size() == 0 && t > flush_last + 8) begin
        bit busy;
        busy = 1'b0;
        foreach (rn_exp[k]) busy = 1'b1;
        if (!busy) begin
          lfst_unsure = 1'b0;
          for (int s = 0; s < 128; s++) begin
            lfst_valid[s] = 1'b0;
            lfst_store[s] = null;
            lfst_alt[s] = null;
            lfst_cleared[s] = null;
          end
        end
      end

      sq_alloc_cum[slot] = sq_alloc_total;
      lq_alloc_cum[slot] = lq_alloc_total;
      sq_drain_cum[slot] = sq_drain_total;
      sq_squash_cum[slot] = sq_squash_total;
      lq_retire_cum[slot] = lq_retire_total;
      lq_squash_cum[slot] = lq_squash_total;
      drain_pending_hist[slot] = drain_pending();
    endfunction

    //------------------------------------------------------------------
    // Check the outputs of cycle t

    function int hist(int c);
      return ((c % HISTORY) + HISTORY) % HISTORY;
    endfunction

    function void check(int t, sq_outs outs);
      cycle = t;
      if (t < initial_checks_from) return;

      // reset: every output is 0 from the second cycle of rst_n to the cycle after it
      if (!rst_hist[hist(t - 1)]) begin
        if (!outs.all_zero()) fail("a clk-domain output is not 0 during rst_n or in the cycle after");
        return;
      end
      if (outs.control_unknown()) fail("a control output is unknown after reset");
      check_ready(t, outs);
      check_rename(t, outs);
      check_loads(t, outs);
      check_violation(t, outs);
      check_drain(t, outs);
    endfunction

    // Entries taken after cycle c: given to groups up to c, less those whose free takes effect by the end of c
    function int sq_taken_after(int c);
      return sq_alloc_cum[hist(c)] - sq_drain_cum[hist(c - DRAIN_FREE_DELAY)] - sq_squash_cum[hist(c - SQUASH_FREE_DELAY)];
    endfunction

    function int lq_taken_after(int c);
      return lq_alloc_cum[hist(c)] - lq_retire_cum[hist(c - RETIRE_FREE_DELAY)] - lq_squash_cum[hist(c - SQUASH_FREE_DELAY)];
    endfunction

    function bit ready_due(int t);
      if (in_reset) return 1'b1;
      return (D - sq_taken_after(t - 1) >= READY_FREE) && (D - lq_taken_after(t - 1) >= READY_FREE);
    endfunction

    // rn_ready in cycle t is 1 exactly when both queues have four entries not taken after cycle t-1
    function void check_ready(int t, sq_outs outs);
      int sq_left;
      int lq_left;
      bit expected;
      sq_left = D - sq_taken_after(t - 1);
      lq_left = D - lq_taken_after(t - 1);
      expected = (sq_left >= READY_FREE) && (lq_left >= READY_FREE);
      ready_checks++;
      if (expected) ready_ones++;
      if (sq_left == READY_FREE || lq_left == READY_FREE || sq_left == READY_FREE - 1 || lq_left == READY_FREE - 1)
        ready_at_threshold++;
      if (outs.rn_ready !== expected)
        fail($sformatf("rn_ready is %b, expected %b with %0d SQ and %0d LQ entries not taken after cycle %0d",
                       outs.rn_ready, expected, sq_left, lq_left, t - 1));
    endfunction

    // A named store is older than the op, was renamed before it, and is live or just gone
    function bit dep_sane(m_op op, int serial, int t, output string why);
      m_op x;
      bit usable;
      why = "";
      if (serial >= op.sq_serial) begin
        why = "names a store that is not older";
        return 1'b0;
      end
      x = sq_find_serial(serial);
      usable = 1'b0;
      if (x != null) usable = (x.accept_cycle <= op.accept_cycle);
      if (usable) begin
        if (x.drained && x.drain_cycle < op.accept_cycle - 3) begin
          why = "names a store drained before the lookup";
          return 1'b0;
        end
        return 1'b1;
      end
      // the newest instance of that position renamed before the reader
      for (int k = gone.size() - 1; k >= 0; k--) begin
        x = gone[k];
        if (x.serial != serial || x.accept_cycle > op.accept_cycle) continue;
        if (x.squashed) begin
          if (t <= x.squash_cycle + 1) return 1'b1;
          why = "names a squashed store";
          return 1'b0;
        end
        if (x.drain_cycle >= op.accept_cycle - 3) return 1'b1;
        why = "names a store drained before the lookup";
        return 1'b0;
      end
      why = "names no live store";
      return 1'b0;
    endfunction

    function void check_rename(int t, sq_outs outs);
      m_rn_exp exp;
      exp = null;
      while (rn_exp.size() > 0 && rn_exp[0].due < t) void'(rn_exp.pop_front());
      if (rn_exp.size() > 0 && rn_exp[0].due == t) exp = rn_exp.pop_front();
      for (int k = 0; k < 4; k++) begin
        m_op op;
        m_pred pred;
        int dep_serial;
        bit ok;
        string why;
        op = (exp != null) ? exp.op[k] : null;
        if (op == null) begin
          if (outs.rn_resp_valid[k] !== 1'b0) fail($sformatf("rn_resp_valid[%0d] without an accepted slot", k));
          continue;
        end
        if (outs.rn_resp_valid[k] !== 1'b1) begin
          if (!op.squashed) fail($sformatf("no rename response for slot %0d accepted in cycle %0d", k, exp.accept_cycle));
          continue;
        end
        if (outs.rn_resp_sq_pos[k] !== P'(pos_of(op.sq_serial)))
          fail($sformatf("rn_resp_sq_pos[%0d] is %0h, expected %0h", k, outs.rn_resp_sq_pos[k], pos_of(op.sq_serial)));
        if (outs.rn_resp_lq_pos[k] !== P'(pos_of(op.lq_serial)))
          fail($sformatf("rn_resp_lq_pos[%0d] is %0h, expected %0h", k, outs.rn_resp_lq_pos[k], pos_of(op.lq_serial)));
        if (outs.rn_resp_dep[k] === 1'b0) begin
          if (outs.rn_resp_dep_pos[k] !== '0) fail($sformatf("rn_resp_dep_pos[%0d] is not 0 without a dependence", k));
        end

        // every named store is live and older
        dep_serial = -1;
        if (outs.rn_resp_dep[k] === 1'b1) begin
          dep_serial = serial_of(outs.rn_resp_dep_pos[k], op.sq_serial);
          if (!dep_sane(op, dep_serial, t, why))
            fail($sformatf("slot %0d prediction %s (position %0h)", k, why, outs.rn_resp_dep_pos[k]));
        end
        if (op.squashed) continue;

        pred = exp.pred[k];
        if (pred.any) continue;
        ok = 1'b0;
        if (dep_serial < 0) begin
          ok = pred.none_ok;
          foreach (pred.choice[j]) if (pred.choice[j].drained) ok = 1'b1;
        end else begin
          foreach (pred.choice[j]) if (pred.choice[j].serial == dep_serial) ok = 1'b1;
        end
        if (!ok) begin
          string want;
          want = pred.none_ok ? "none" : "";
          foreach (pred.choice[j]) want = {want, $sformatf(" %0h", pos_of(pred.choice[j].serial))};
          fail($sformatf("slot %0d (%s, SSIT %0d) predicted %s, expected %s", k, op.is_store ? "store" : "load",
                         op.h, (dep_serial < 0) ? "none" : $sformatf("%0h", pos_of(dep_serial)), want));
        end
      end
    endfunction

    function void check_loads(int t, sq_outs outs);
      for (int p = 0; p < 3; p++) begin
        m_ld_exp exp;
        bit alt_replay;
        exp = null;
        if (ld_exp[p].size() > 0 && ld_exp[p].front().due == t) exp = ld_exp[p].pop();
        if (exp == null) begin
          if (outs.ld_resp_valid[p] !== 1'b0) fail($sformatf("ld_resp_valid[%0d] without a search", p));
          continue;
        end
        if (outs.ld_resp_valid[p] !== 1'b1) begin
          fail($sformatf("no load result in pipe %0d for the search of cycle %0d", p, exp.issue));
          continue;
        end
        if (t - exp.issue > max_load_result_cycles) max_load_result_cycles = t - exp.issue;
        if (outs.ld_resp_forward[p] === 1'b1) observed_forwards++;
        if (outs.ld_resp_replay[p] === 1'b1) observed_replays++;
        if (outs.ld_resp_forward[p] === 1'b1) counter[REG_FORWARD_COUNT].add(epoch_id, t - 5, t + 2, 1'b1);
        if (outs.ld_resp_replay[p] === 1'b1) counter[REG_REPLAY_COUNT].add(epoch_id, t - 5, t + 2, 1'b1);
        if (outs.ld_resp_lq_pos[p] !== exp.lq_pos)
          fail($sformatf("ld_resp_lq_pos[%0d] is %0h, expected %0h", p, outs.ld_resp_lq_pos[p], exp.lq_pos));
        if (outs.ld_resp_forward[p] === 1'b1 && outs.ld_resp_replay[p] === 1'b1)
          fail($sformatf("pipe %0d forwards and replays at once", p));
        if (exp.load == null) continue;
        if (exp.load.squashed) continue;

        // pipe 2 may replay a forward while the drain has a committed store
        alt_replay = 1'b0;
        if (p == 2 && exp.forward)
          for (int c = exp.issue; c <= t; c++) if (drain_pending_hist[hist(c)]) alt_replay = 1'b1;
        if (alt_replay && outs.ld_resp_forward[p] === 1'b0 && outs.ld_resp_replay[p] === 1'b1) begin
          if (outs.ld_resp_mask[p] !== '0) fail("pipe 2 replays with a nonzero mask");
          continue;
        end
        if (outs.ld_resp_forward[p] !== exp.forward || outs.ld_resp_replay[p] !== exp.replay) begin
          fail($sformatf("pipe %0d search of cycle %0d: forward %b replay %b, expected %b %b (mask %02h)", p, exp.issue,
                         outs.ld_resp_forward[p], outs.ld_resp_replay[p], exp.forward, exp.replay, exp.mask));
          continue;
        end
        if (exp.forward) begin
          if (outs.ld_resp_mask[p] !== exp.mask)
            fail($sformatf("pipe %0d forward mask %02h, expected %02h", p, outs.ld_resp_mask[p], exp.mask));
          for (int b = 0; b < 8; b++)
            if (exp.mask[b] && outs.ld_resp_data[p][8*b +: 8] !== exp.data[8*b +: 8])
              fail($sformatf("pipe %0d forward data %016h, expected %016h (mask %02h)", p,
                             outs.ld_resp_data[p], exp.data, exp.mask));
        end else if (outs.ld_resp_mask[p] !== '0) begin
          fail($sformatf("pipe %0d mask %02h without a forward", p, outs.ld_resp_mask[p]));
        end
      end
    endfunction

    function void check_violation(int t, sq_outs outs);
      m_finding due[$];
      m_op oldest;
      int n;
      while (findings.size() > 0 && findings[0].found + 5 < t) void'(findings.pop_front());
      while (findings.size() > 0 && findings[0].found + 5 == t) due.push_back(findings.pop_front());
      oldest = null;
      foreach (due[k]) begin
        bit hidden;
        hidden = (due[k].store.squashed && due[k].store.squash_cycle <= t - 2)
              || (due[k].load.squashed && due[k].load.squash_cycle <= t - 2);
        if (!hidden) begin
          if (oldest == null) oldest = due[k].load;
          else if (due[k].load.serial < oldest.serial) oldest = due[k].load;
        end
      end
      foreach (due[k]) begin
        bit hidden;
        hidden = (due[k].store.squashed && due[k].store.squash_cycle <= t - 2)
              || (due[k].load.squashed && due[k].load.squash_cycle <= t - 2);
        merge(t, due[k].load, due[k].store, !hidden);
      end
      if (outs.fl_viol_valid === 1'b1) begin
        observed_violations++;
        counter[REG_VIOLATION_COUNT].add(epoch_id, t - 3, t + 2, 1'b1);
      end
      if (oldest == null) begin
        if (outs.fl_viol_valid !== 1'b0) fail($sformatf("violation reported for ROB tag %0h without a cause", outs.fl_viol_rob));
        return;
      end
      if (outs.fl_viol_valid !== 1'b1) begin
        fail($sformatf("no violation reported for the load with ROB tag %0h", oldest.rob));
        return;
      end
      if (outs.fl_viol_rob !== oldest.rob)
        fail($sformatf("violation names ROB tag %0h, expected %0h", outs.fl_viol_rob, oldest.rob));
    endfunction

    function void check_drain(int t, sq_outs outs);
      m_op next;
      next = sq_next_drain();
      if (dc_valid_last && !dc_ready_last && outs.dc_valid !== 1'b1)
        fail("dc_valid fell while dc_ready was 0");
      if (outs.dc_valid !== 1'b1) begin
        if (next != null)
          if (next.committed && next.commit_cycle <= t - 3) fail($sformatf("the drain idles with a store committed in cycle %0d", next.commit_cycle));
        return;
      end
      if (next == null) begin
        fail("dc_valid without a committed store");
        return;
      end
      if (!next.committed) begin
        fail("dc_valid without a committed store");
        return;
      end
      if (next.commit_cycle > t - 3) fail($sformatf("store committed in cycle %0d offered too early", next.commit_cycle));
      if (outs.dc_addr !== next.addr || outs.dc_mask !== next.mask || outs.dc_data !== next.data)
        fail($sformatf("drain offers %0h/%02h/%016h, expected SQ %0h: %0h/%02h/%016h", outs.dc_addr, outs.dc_mask,
                       outs.dc_data, pos_of(next.serial), next.addr, next.mask, next.data));
    endfunction

    //------------------------------------------------------------------
    // Register port

    // Epoch that is running at clk cycle c, or -1 during reset
    function int epoch_at(int c);
      for (int e = epoch_start.size() - 1; e >= 0; e--) begin
        if (c < epoch_start[e]) continue;
        if (e < epoch_stop.size() && c > epoch_stop[e]) return -1;
        return e + 1;
      end
      return -1;
    endfunction

    function int epoch_first(int e);
      return epoch_start[e - 1];
    endfunction

    function int epoch_last(int e);
      return (e - 1 < epoch_stop.size()) ? epoch_stop[e - 1] : NEVER;
    endfunction

    // Values the clear-period register holds in epoch e between cycles a and b
    function bit clear_period_ok(int e, int a, int b, bit [31:0] value);
      bit [31:0] settled;
      bit ok;
      settled = CLEAR_PERIOD_RESET;
      ok = 1'b0;
      foreach (writes[k]) begin
        if (writes[k].epoch != e) continue;
        if (writes[k].certain && writes[k].late <= a) settled = writes[k].value;
      end
      if (value == settled) ok = 1'b1;
      foreach (writes[k]) begin
        if (writes[k].epoch != e || writes[k].early > b || writes[k].value != value) continue;
        if (writes[k].certain ? writes[k].late >= a : !overwritten(e, writes[k].late, a)) ok = 1'b1;
      end
      return ok;
    endfunction

    // A write of epoch e that surely landed after cycle late and before cycle a
    function bit overwritten(int e, int late, int a);
      foreach (writes[k])
        if (writes[k].epoch == e && writes[k].certain && writes[k].early > late && writes[k].late <= a) return 1'b1;
      return 1'b0;
    endfunction

    function bit counter_ok(int reg_num, int e, int a, int b, bit [31:0] value);
      longint lo;
      longint hi;
      counter[reg_num].bounds(e, a, b, lo, hi);
      return (longint'(value) >= lo) && (longint'(value) <= hi);
    endfunction

    function string counter_range(int reg_num, int e, int a, int b);
      longint lo;
      longint hi;
      counter[reg_num].bounds(e, a, b, lo, hi);
      return $sformatf("%0d to %0d", lo, hi);
    endfunction

    // Reset history near an access: 0 none, 1 overlapping, 2 the port must refuse it
    function int reset_overlap(int req_c, int ack_c);
      int state;
      state = 0;
      for (int e = 0; e < epoch_stop.size(); e++) begin
        int j;
        int k;
        j = epoch_stop[e];
        k = (e + 1 < epoch_start.size()) ? epoch_start[e + 1] - 1 : NEVER;
        // The port sees the core leave reset within three rp_clk cycles.
        if (ack_c >= j && req_c <= k + 75) state = 1;
        if (req_c >= j + 2 && req_c <= k) return 2;
      end
      return state;
    endfunction

    function void rp_done(bit write, int addr, bit [31:0] wdata, logic [31:0] rdata, logic err, int req_c, int ack_c);
      int overlap;
      bit ok;
      string text;
      overlap = reset_overlap(req_c, ack_c);
      text = $sformatf("register %s %0d (cycles %0d to %0d)", write ? "write" : "read", addr, req_c, ack_c);
      if ($isunknown(err)) begin
        fail({text, ": rp_err is unknown"});
        return;
      end
      if (overlap == 2 && err !== 1'b1) fail({text, ": starts during rst_n and completes without rp_err"});
      if (overlap == 0 && err === 1'b1 && !(write && addr != REG_CLEAR_PERIOD))
        fail({text, ": ends with rp_err"});
      if (write && addr != REG_CLEAR_PERIOD && err !== 1'b1) fail({text, ": a read-only register takes a write"});
      if (err === 1'b1) return;

      // the core side served the access at some cycle outside reset
      ok = 1'b0;
      for (int e = 1; e <= epoch_start.size(); e++) begin
        int a;
        int b;
        a = (req_c > epoch_first(e)) ? req_c : epoch_first(e);
        b = (ack_c < epoch_last(e)) ? ack_c : epoch_last(e);
        if (a > b) continue;
        if (write) begin
          m_reg_write w;
          if (addr != REG_CLEAR_PERIOD) continue;
          w = new();
          w.epoch = e;
          w.early = a;
          w.late = b;
          w.certain = 1'b1;
          w.value = wdata;
          writes.push_back(w);
          apply_clear_period(wdata, a, b);
          ok = 1'b1;
          break;
        end else if (addr == REG_CLEAR_PERIOD) begin
          if (!$isunknown(rdata) && clear_period_ok(e, a, b, rdata)) ok = 1'b1;
        end else begin
          if (!$isunknown(rdata) && counter_ok(addr, e, a, b, rdata)) ok = 1'b1;
        end
      end
      if (!ok) begin
        if (write) begin
          fail({text, ": completes without the core out of reset"});
        end else begin
          int e;
          e = epoch_at(ack_c);
          if (e < 0) e = epoch_start.size();
          if (addr == REG_CLEAR_PERIOD) fail($sformatf("%s: reads %0h", text, rdata));
          else fail($sformatf("%s: reads %0d, the counter held %s", text, rdata, counter_range(addr, e, req_c, ack_c)));
        end
      end else if (!write) begin
        note($sformatf("model: %s reads %0d", text, rdata));
      end
    endfunction

    // A write that the register port reset cut off may or may not have landed. The core side takes a request
    // within a few clk cycles of the port's reset edge, which is half an rp_clk period after this call.
    function void rp_write_unsure(bit [31:0] wdata, int req_c);
      m_reg_write w;
      w = new();
      w.epoch = epoch_id;
      w.early = req_c;
      w.late = cycle + 21;
      w.certain = 1'b0;
      w.value = wdata;
      writes.push_back(w);
      clear_period_known = 1'b0;
    endfunction

    function void apply_clear_period(bit [31:0] value, int a, int b);
      clear_period = value;
      clear_period_known = 1'b1;
      if (value == 0) begin
        sweep_scheduled = 1'b0;
      end else begin
        sweep_scheduled = 1'b1;
        sweep_next_lo = a + value + 2;
        sweep_next_hi = b + value + 2;
      end
      note($sformatf("model: CLEAR_PERIOD %0d, next sweep %0d to %0d", value, sweep_next_lo, sweep_next_hi));
    endfunction
  endclass

endpackage
