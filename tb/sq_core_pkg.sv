// Treehopper-SQ core stimulus

`timescale 1ns/1ps

package sq_core_pkg;

  import sq_ref_pkg::*;

  localparam int ADDR_MODE_FIXED = 0;
  localparam int ADDR_MODE_FORWARD = 1;
  localparam int ADDR_MODE_FORWARD_EVEN = 2;
  localparam int ADDR_MODE_FORWARD_PATTERN = 3;

  localparam int EXPECT_ANY = -1;
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_FORWARD = 1;
  localparam int EXPECT_REPLAY = 2;

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_FORWARD = 2;
  localparam int GEN_FORWARD_EVEN = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_FORWARD_PATTERN = 5;

  localparam int DC_ALWAYS = 0;
  localparam int DC_HOLD = 1;
  localparam int DC_RANDOM_DROPS = 2;
  localparam int DC_RANDOM = 3;

  function automatic bit [63:0] byte_mask(bit [7:0] mask);
    bit [63:0] m;
    for (int b = 0; b < 8; b++) m[8*b +: 8] = {8{mask[b]}};
    return m;
  endfunction

  function automatic bit [63:0] memory_init(bit [44:0] addr);
    return {addr[31:0] ^ 32'h5a17_c3e9, ~addr[31:0] ^ 32'h0f1e_2d3c};
  endfunction

  function automatic bit [7:0] random_mask();
    case ($urandom_range(0, 5))
      0: return 8'hff;
      1: return 8'h0f;
      2: return 8'hf0;
      3: return 8'h3c;
      default: return 8'($urandom_range(1, 255));
    endcase
  endfunction

  function automatic bit [7:0] random_submask(bit [7:0] mask);
    bit [7:0] m;
    m = mask & 8'($urandom_range(1, 255));
    if (m == 0) m = mask;
    return m;
  endfunction

  // One operation of the program
  class core_op;
    int id;
    bit is_store;
    bit [45:0] pc;
    bit [7:0] rob;
    int sq_serial;
    int lq_serial;
    bit accepted;
    bit dispatched;
    bit squashed;
    bit retired;
    int accept_cycle;
    int resp_cycle;
    bit [44:0] addr;
    bit [7:0] mask;
    bit [63:0] data;
    int addr_mode;
    bit addr_set;
    int sa_count;
    int sd_count;
    int first_sa_cycle;
    int last_sa_cycle;
    int last_sd_cycle;
    bit sa_locked;
    int searches_out;
    int search_count;
    int first_search_cycle;
    int last_result_cycle;
    bit good;
    bit dep;
    int dep_serial;
    int sa_delay;
    int sd_delay;
    int ld_delay;
    int sa_at;
    int sd_at;
    int ld_at;
    int replay_delay;
    core_op after_sa;
    core_op after_result;
    bit follow_dep;
    bit group_start;
    int rename_at;
    bit hold_commit;
    int expect_first;
    bit [7:0] expect_mask;
    bit expect_dep_given;
    core_op expect_dep;
    int reissues_left;
    int slot;
    bit drained;
    int drain_cycle;
    int retry_at;
    int source_parity;
    int search_at[$];
    string name;

    function new();
      id = 0;
      is_store = 1'b0;
      pc = '0;
      rob = '0;
      sq_serial = 0;
      lq_serial = 0;
      accepted = 1'b0;
      dispatched = 1'b0;
      squashed = 1'b0;
      retired = 1'b0;
      accept_cycle = NEVER;
      resp_cycle = NEVER;
      addr = '0;
      mask = 8'hff;
      data = '0;
      addr_mode = ADDR_MODE_FIXED;
      addr_set = 1'b1;
      sa_count = 0;
      sd_count = 0;
      first_sa_cycle = NEVER;
      last_sa_cycle = -NEVER;
      last_sd_cycle = -NEVER;
      sa_locked = 1'b0;
      searches_out = 0;
      search_count = 0;
      first_search_cycle = NEVER;
      last_result_cycle = -NEVER;
      good = 1'b0;
      dep = 1'b0;
      dep_serial = 0;
      sa_delay = 0;
      sd_delay = 0;
      ld_delay = 0;
      sa_at = NEVER;
      sd_at = NEVER;
      ld_at = NEVER;
      replay_delay = 2;
      after_sa = null;
      after_result = null;
      follow_dep = 1'b0;
      group_start = 1'b0;
      rename_at = 0;
      hold_commit = 1'b0;
      expect_first = EXPECT_ANY;
      expect_mask = '0;
      expect_dep_given = 1'b0;
      expect_dep = null;
      reissues_left = 0;
      slot = 0;
      drained = 1'b0;
      drain_cycle = NEVER;
      retry_at = 0;
      source_parity = -1;
      name = "";
    endfunction

    // A new instance of the same instruction, fetched again after a flush
    function core_op refetch(int new_id);
      core_op c;
      c = new();
      c.id = new_id;
      c.is_store = is_store;
      c.pc = pc;
      c.addr = addr;
      c.mask = mask;
      c.data = data;
      c.addr_mode = addr_mode;
      c.addr_set = addr_set;
      c.sa_delay = sa_delay;
      c.sd_delay = sd_delay;
      c.ld_delay = ld_delay;
      c.follow_dep = follow_dep;
      c.after_sa = null;
      if (after_sa != null) if (!after_sa.squashed) c.after_sa = after_sa;
      c.replay_delay = replay_delay;
      c.name = name;
      return c;
    endfunction
  endclass

  class search_rec;
    core_op op;
    int issue;
    bit check_value;
    bit [63:0] truth;
    bit [63:0] cache;
  endclass

  // Per-pipe queues as objects, for the Verilator fault noted in the model
  class search_fifo;
    search_rec items[$];

    function void push(search_rec r);
      items.push_back(r);
    endfunction

    function search_rec front();
      return (items.size() > 0) ? items[0] : null;
    endfunction

    function search_rec pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class int_fifo;
    int items[$];

    function void push(int v);
      items.push_back(v);
    endfunction

    function int pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class cache_write;
    int cycle;
    bit [44:0] addr;
    bit [7:0] mask;
    bit [63:0] data;
  endclass

  class sq_core;
    sq_model model;
    int cycle;
    int errors;

    core_op rob[$];
    core_op fetch[$];
    core_op in_sq[$];
    core_op accepted_at[$];
    search_fifo searches[3];
    int sq_tail;
    int lq_tail;
    bit [7:0] rob_next;
    int next_id;

    // knobs
    bit rename_en;
    bit commit_en;
    int commit_max;
    bit flush_on_violation;
    bit refetch;
    int group_max;
    int gen_mode;
    int dc_mode;
    int dc_pct;
    bit reissue_sa;
    bit reissue_sd;
    bit reissue_ld;
    int reissue_window;
    int flush_permille;
    bit late_requests;
    bit truth_check;
    int dual_sa_permille;
    int dc_override;
    int reissue_ld_window;
    int pool_words;
    int pattern_period;
    int pattern_parity;
    int retire_gap;

    // Set by the top in a cycle where the reference model expects rn_ready 0. The core then
    // sends no group even if rn_ready is 1, so that a block that raises rn_ready early fails on
    // that check alone and does not overwrite its head.
    bit room_hold;

    // requests from a test for the next cycle
    core_op flush_op;
    bit flush_tail;

    // flush state
    int last_flush;
    core_op late_ops[$];

    // cache and program-order memory
    bit [63:0] arch_mem[bit [44:0]];
    bit [63:0] cache_mem[bit [44:0]];
    cache_write cache_log[$];

    // figures
    int window_start;
    int window_end;
    int fig_searches;
    int fig_store_addresses;
    int fig_store_data;
    int fig_drains;
    int max_result_cycles;
    int fig_borrows;
    longint fig_sq_free;
    int_fifo issue_fifo[3];
    int drains_total;
    int commits_total;
    int violations_seen;
    int flushes_sent;
    int progress_cycle;
    int store_counter;
    int load_counter;
    int value_checks;
    bit last_dc_ready;

    function new(sq_model m);
      model = m;
      errors = 0;
      rob_next = '0;
      next_id = 0;
      rename_en = 1'b1;
      commit_en = 1'b1;
      commit_max = 4;
      flush_on_violation = 1'b1;
      refetch = 1'b1;
      group_max = 4;
      gen_mode = GEN_OFF;
      dc_mode = DC_ALWAYS;
      dc_pct = 80;
      reissue_sa = 1'b0;
      reissue_sd = 1'b0;
      reissue_ld = 1'b0;
      reissue_window = 3;
      flush_permille = 0;
      late_requests = 1'b0;
      truth_check = 1'b1;
      dual_sa_permille = 0;
      dc_override = -1;
      reissue_ld_window = 8;
      pool_words = 6;
      pattern_period = 3;
      pattern_parity = 0;
      retire_gap = 6;
      room_hold = 1'b0;
      window_start = NEVER;
      window_end = NEVER;
      fig_searches = 0;
      fig_store_addresses = 0;
      fig_store_data = 0;
      fig_drains = 0;
      max_result_cycles = 0;
      fig_borrows = 0;
      fig_sq_free = 0;
      drains_total = 0;
      commits_total = 0;
      violations_seen = 0;
      flushes_sent = 0;
      progress_cycle = 0;
      store_counter = 0;
      load_counter = 0;
      value_checks = 0;
      last_dc_ready = 1'b0;
      for (int p = 0; p < 3; p++) begin
        searches[p] = new();
        issue_fifo[p] = new();
      end
      reset();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= fail_limit) $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    endfunction

    // Forget the program, as after rst_n
    function void reset();
      rob.delete();
      fetch.delete();
      in_sq.delete();
      accepted_at.delete();
      for (int p = 0; p < 3; p++) begin
        searches[p].clear();
        issue_fifo[p].clear();
      end
      sq_tail = 0;
      lq_tail = 0;
      flush_op = null;
      flush_tail = 1'b0;
      last_flush = -NEVER;
      late_ops.delete();
      arch_mem.delete();
      cache_mem.delete();
      cache_log.delete();
    endfunction

    //------------------------------------------------------------------
    // Program construction

    function core_op new_store(bit [45:0] pc, bit [44:0] addr, bit [7:0] mask, bit [63:0] data);
      core_op op;
      op = new();
      op.id = next_id++;
      op.is_store = 1'b1;
      op.pc = pc;
      op.addr = addr;
      op.mask = mask;
      op.data = data;
      return op;
    endfunction

    function core_op new_load(bit [45:0] pc, bit [44:0] addr, bit [7:0] mask);
      core_op op;
      op = new();
      op.id = next_id++;
      op.is_store = 1'b0;
      op.pc = pc;
      op.addr = addr;
      op.mask = mask;
      return op;
    endfunction

    function void push(core_op op);
      fetch.push_back(op);
    endfunction

    function bit idle();
      return fetch.size() == 0 && rob.size() == 0 && in_sq.size() == 0 && accepted_at.size() == 0
          && searches[0].size() == 0 && searches[1].size() == 0 && searches[2].size() == 0;
    endfunction

    function int stores_in_rob();
      int n;
      n = 0;
      foreach (rob[k]) if (rob[k].is_store) n++;
      return n;
    endfunction

    // State of the oldest operation, for a stalled program
    function string head_state();
      core_op op;
      if (rob.size() == 0) return $sformatf("empty ROB, %0d to rename, %0d stores in the SQ", fetch.size(), in_sq.size());
      op = rob[0];
      return $sformatf("%s %s at SQ %0d LQ %0d: dispatched %b, addresses %0d (last %0d), data %0d, searches %0d out %0d, good %b, dep %b on %0d, retry %0d, accepted %0d, response %0d, data delay %0d, data at %0d, squashed %b",
                       op.is_store ? "store" : "load", op.name, op.sq_serial, op.lq_serial, op.dispatched, op.sa_count,
                       op.last_sa_cycle, op.sd_count, op.search_count, op.searches_out, op.good, op.dep, op.dep_serial,
                       op.retry_at, op.accept_cycle, op.resp_cycle, op.sd_delay, op.sd_at, op.squashed);
    endfunction

    function core_op find_rob_tag(bit [7:0] tag);
      foreach (rob[k]) if (rob[k].rob == tag && !rob[k].is_store) return rob[k];
      return null;
    endfunction

    function core_op find_store_serial(int serial);
      foreach (rob[k]) if (rob[k].is_store && rob[k].sq_serial == serial) return rob[k];
      return null;
    endfunction

    //------------------------------------------------------------------
    // Memory views

    function bit [63:0] arch_word(bit [44:0] addr);
      return arch_mem.exists(addr) ? arch_mem[addr] : memory_init(addr);
    endfunction

    function bit [63:0] cache_word(bit [44:0] addr);
      return cache_mem.exists(addr) ? cache_mem[addr] : memory_init(addr);
    endfunction

    function void cache_advance(int t);
      while (cache_log.size() > 0 && cache_log[0].cycle + CACHE_LATENCY <= t) begin
        cache_write w;
        bit [63:0] m;
        w = cache_log.pop_front();
        m = byte_mask(w.mask);
        cache_mem[w.addr] = (cache_word(w.addr) & ~m) | (w.data & m);
      end
    endfunction

    // Program-order value of the load's word, and whether every older store has sent its address
    function void truth_of(core_op load, output bit [63:0] value, output bit known);
      bit [63:0] m;
      value = arch_word(load.addr);
      known = 1'b1;
      foreach (rob[k]) begin
        core_op s;
        s = rob[k];
        if (!s.is_store || s.sq_serial >= load.sq_serial) continue;
        if (s.sa_count == 0) known = 1'b0;
        if (s.addr != load.addr) continue;
        m = byte_mask(s.mask);
        value = (value & ~m) | (s.data & m);
      end
    endfunction


    //------------------------------------------------------------------
    // Observe the outputs of this cycle

    function void observe(int k, sq_outs outs);
      cycle = k;

      // rename responses
      while (accepted_at.size() > 0 && accepted_at[0].accept_cycle + 5 <= k) begin
        core_op op;
        op = accepted_at.pop_front();
        op.dispatched = 1'b1;
        op.resp_cycle = op.accept_cycle + 5;
        if (op.squashed) continue;
        progress_cycle = k;
        op.dep = (outs.rn_resp_dep[op.slot] === 1'b1);
        op.dep_serial = op.dep ? serial_of(int'(outs.rn_resp_dep_pos[op.slot]), op.sq_serial) : 0;
        if (op.expect_dep_given) begin
          if (op.expect_dep == null) begin
            if (op.dep) fail($sformatf("%s is predicted dependent, expected no dependence", op.name));
          end else if (!op.dep || op.dep_serial != op.expect_dep.sq_serial) begin
            fail($sformatf("%s should wait for %s", op.name, op.expect_dep.name));
          end
        end
      end

      // load results, matched by due cycle
      for (int p = 0; p < 3; p++) begin
        if (outs.ld_resp_valid[p] === 1'b1 && issue_fifo[p].size() > 0) begin
          int delay;
          delay = k - issue_fifo[p].pop();
          if (delay > max_result_cycles) max_result_cycles = delay;
        end
        while (searches[p].size() > 0 && searches[p].front().issue + 6 <= k) begin
          search_rec r;
          r = searches[p].pop();
          take_result(k, p, r, outs);
        end
      end

      // violations
      if (outs.fl_viol_valid === 1'b1) begin
        core_op l;
        violations_seen++;
        if (flush_on_violation) begin
          l = find_rob_tag(outs.fl_viol_rob);
          if (l != null) begin
            if (flush_op == null) flush_op = l;
            else if (l.lq_serial < flush_op.lq_serial) flush_op = l;
          end
        end
      end
    endfunction

    function void take_result(int k, int p, search_rec r, sq_outs outs);
      core_op op;
      bit fwd;
      bit rep;
      op = r.op;
      op.searches_out--;
      op.last_result_cycle = k;
      if (op.squashed || op.retired) return;
      fwd = (outs.ld_resp_valid[p] === 1'b1) && (outs.ld_resp_forward[p] === 1'b1);
      rep = (outs.ld_resp_valid[p] !== 1'b1) || (outs.ld_resp_replay[p] === 1'b1);

      // directed outcome of the first search
      if (r.issue == op.first_search_cycle && op.expect_first != EXPECT_ANY) begin
        case (op.expect_first)
          EXPECT_NONE: if (fwd || rep) fail($sformatf("%s should find no store", op.name));
          EXPECT_FORWARD:
            if (!(fwd && outs.ld_resp_mask[p] === op.expect_mask) && !(p == 2 && rep))
              fail($sformatf("%s should forward mask %02h, got forward %b replay %b mask %02h", op.name,
                             op.expect_mask, fwd, rep, outs.ld_resp_mask[p]));
          EXPECT_REPLAY: if (!rep) fail($sformatf("%s should replay", op.name));
          default: ;
        endcase
      end

      // value against program order, with the cache model under the forwarded bytes
      if (!rep && r.check_value) begin
        bit [63:0] m;
        bit [63:0] value;
        bit [63:0] want;
        m = byte_mask(outs.ld_resp_mask[p]);
        value = (outs.ld_resp_data[p] & m) | (r.cache & ~m);
        want = byte_mask(op.mask);
        value_checks++;
        if ((value & want) !== (r.truth & want))
          fail($sformatf("%s searched in cycle %0d returns %016h, program order gives %016h (mask %02h)",
                         (op.name == "") ? "load" : op.name, r.issue, value & want, r.truth & want, op.mask));
      end

      // count pipe 2's replays, which in the forwarding workloads are the drain's borrowed reads
      if (p == 2 && rep && r.issue >= window_start && r.issue < window_end) fig_borrows++;

      if (!rep) begin
        op.good = 1'b1;
        progress_cycle = k;
      end else if (!op.good) begin
        op.retry_at = k + op.replay_delay;
      end
    endfunction

    //------------------------------------------------------------------
    // Plan the inputs of this cycle

    function void plan(int k, sq_outs outs, sq_pins pins);
      bit dc_ready;
      cycle = k;
      pins.clear();
      pins.rst_n = 1'b1;
      generate_ops(k);
      cache_advance(k);
      if (gen_mode == GEN_FORWARD_PATTERN) pattern_parity = $urandom_range(0, 1);
      while (in_sq.size() > 0 && in_sq[0].drained && k > in_sq[0].drain_cycle + CACHE_LATENCY + 2)
        void'(in_sq.pop_front());

      // flush, from a violation, a test or at random
      if (flush_op == null) begin
        if (!flush_tail && flush_permille > 0 && rob.size() > 0 && $urandom_range(0, 999) < flush_permille
            && k > last_flush + 2)
          flush_op = rob[$urandom_range(0, rob.size() - 1)];
      end
      if (flush_op != null) do_flush(k, pins);
      else if (flush_tail) do_flush(k, pins);

      if (commit_en) do_commit(k, pins);
      if (rename_en && outs.rn_ready === 1'b1 && !room_hold && k > last_flush + 1) do_rename(k, pins);
      if (late_requests && k <= last_flush + 1) send_late(k, pins);
      else late_ops.delete();
      issue_store_addresses(k, pins);
      issue_store_data(k, pins);
      issue_loads(k, pins);

      // drain handshake
      case (dc_mode)
        DC_ALWAYS: dc_ready = 1'b1;
        DC_HOLD: dc_ready = 1'b0;
        DC_RANDOM_DROPS: dc_ready = !last_dc_ready ? 1'b1 : ($urandom_range(0, 99) < dc_pct);
        default: dc_ready = ($urandom_range(0, 99) < dc_pct);
      endcase
      if (dc_override >= 0) dc_ready = dc_override[0];
      pins.dc_ready = dc_ready;
      last_dc_ready = dc_ready;
      if (outs.dc_valid === 1'b1 && dc_ready) begin
        cache_write w;
        core_op s;
        w = new();
        w.cycle = k;
        w.addr = outs.dc_addr;
        w.mask = outs.dc_mask;
        w.data = outs.dc_data;
        cache_log.push_back(w);
        drains_total++;
        progress_cycle = k;
        s = null;
        foreach (in_sq[j]) if (!in_sq[j].drained) begin
          s = in_sq[j];
          break;
        end
        if (s != null) begin
          s.drained = 1'b1;
          s.drain_cycle = k;
        end
        if (k >= window_start && k < window_end) fig_drains++;
      end

      // workload figures
      if (k >= window_start && k < window_end) begin
        fig_searches += int'(pins.ld_valid[0]) + int'(pins.ld_valid[1]) + int'(pins.ld_valid[2]);
        fig_store_addresses += int'(pins.sa_valid[0]) + int'(pins.sa_valid[1]);
        fig_store_data += int'(pins.sd_valid[0]) + int'(pins.sd_valid[1]);
        fig_sq_free += D - model.sq_taken_after(k - 1);
      end
    endfunction

    function void do_flush(int k, sq_pins pins);
      int sq_t;
      int lq_t;
      int cut;
      bit usable;
      core_op gone_ops[$];
      usable = 1'b0;
      if (flush_op != null) usable = !flush_op.squashed && !flush_op.retired;
      if (usable) begin
        sq_t = flush_op.sq_serial;
        lq_t = flush_op.lq_serial;
        cut = rob.size();
        foreach (rob[j]) if (rob[j] == flush_op) begin
          cut = j;
          break;
        end
      end else begin
        sq_t = sq_tail;
        lq_t = lq_tail;
        cut = rob.size();
      end
      flush_op = null;
      flush_tail = 1'b0;
      pins.fl_valid = 1'b1;
      pins.fl_sq_tail = P'(pos_of(sq_t));
      pins.fl_lq_tail = P'(pos_of(lq_t));
      while (rob.size() > cut) gone_ops.push_front(rob.pop_back());
      foreach (gone_ops[j]) begin
        gone_ops[j].squashed = 1'b1;
        if (late_requests && gone_ops[j].dispatched) late_ops.push_back(gone_ops[j]);
      end
      for (int j = in_sq.size() - 1; j >= 0; j--) if (in_sq[j].squashed) in_sq.delete(j);
      if (refetch)
        for (int j = gone_ops.size() - 1; j >= 0; j--) fetch.push_front(gone_ops[j].refetch(next_id++));
      sq_tail = sq_t;
      lq_tail = lq_t;
      last_flush = k;
      flushes_sent++;
      progress_cycle = k;
    endfunction

    function bit can_commit(core_op op, int k);
      if (op.hold_commit || !op.dispatched) return 1'b0;
      if (op.is_store)
        return op.sa_count > 0 && op.last_sa_cycle <= k - retire_gap && op.sd_count > 0 && op.last_sd_cycle <= k - 1;
      return op.good && op.searches_out == 0 && op.search_at.size() == 0;
    endfunction

    function void do_commit(int k, sq_pins pins);
      int n;
      n = 0;
      while (n < commit_max && rob.size() > 0 && can_commit(rob[0], k)) begin
        core_op op;
        op = rob.pop_front();
        op.retired = 1'b1;
        pins.cm_valid[n] = 1'b1;
        pins.cm_store[n] = op.is_store;
        if (op.is_store) begin
          bit [63:0] m;
          m = byte_mask(op.mask);
          arch_mem[op.addr] = (arch_word(op.addr) & ~m) | (op.data & m);
        end
        n++;
        commits_total++;
        progress_cycle = k;
      end
    endfunction

    function void do_rename(int k, sq_pins pins);
      int n;
      n = 0;
      while (n < group_max && fetch.size() > 0) begin
        core_op op;
        op = fetch[0];
        if (op.rename_at > k) break;
        if (n > 0 && op.group_start) break;
        void'(fetch.pop_front());
        op.accepted = 1'b1;
        op.accept_cycle = k;
        op.slot = n;
        op.rob = rob_next;
        rob_next++;
        if (op.is_store) begin
          op.sq_serial = sq_tail;
          op.lq_serial = lq_tail;
          sq_tail++;
          in_sq.push_back(op);
        end else begin
          op.lq_serial = lq_tail;
          op.sq_serial = sq_tail;
          lq_tail++;
        end
        rob.push_back(op);
        accepted_at.push_back(op);
        pins.rn_valid[n] = 1'b1;
        pins.rn_store[n] = op.is_store;
        pins.rn_pc[n] = op.pc;
        pins.rn_rob[n] = op.rob;
        n++;
      end
    endfunction

    // Requests of operations that the flush of this or the last cycle squashed
    function void send_late(int k, sq_pins pins);
      foreach (late_ops[j]) begin
        core_op op;
        int idx;
        op = late_ops[j];
        idx = op.sq_serial % D;
        if (op.is_store) begin
          for (int p = 0; p < 2; p++) if (!pins.sa_valid[p]) begin
            pins.sa_valid[p] = 1'b1;
            pins.sa_idx[p] = I'(idx);
            pins.sa_addr[p] = op.addr;
            pins.sa_mask[p] = op.mask;
            break;
          end
          if (!pins.sd_valid[idx % 2]) begin
            pins.sd_valid[idx % 2] = 1'b1;
            pins.sd_word[idx % 2] = W'(idx / 2);
            pins.sd_data[idx % 2] = op.data;
          end
        end else begin
          for (int p = 0; p < 3; p++) if (!pins.ld_valid[p]) begin
            pins.ld_valid[p] = 1'b1;
            pins.ld_addr[p] = op.addr;
            pins.ld_mask[p] = op.mask;
            pins.ld_lq_pos[p] = P'(pos_of(op.lq_serial));
            pins.ld_sq_pos[p] = P'(pos_of(op.sq_serial));
            break;
          end
        end
      end
    endfunction

    //------------------------------------------------------------------
    // Issue

    function bit dep_ok(core_op op, int k);
      core_op s;
      if (!op.follow_dep || !op.dep) return 1'b1;
      s = find_store_serial(op.dep_serial);
      if (s == null) return 1'b1;
      return s.sa_count > 0 && s.first_sa_cycle < k;
    endfunction

    function bit order_ok(core_op op, int k);
      if (op.after_sa != null)
        if (!op.after_sa.squashed && !op.after_sa.retired
            && !(op.after_sa.sa_count > 0 && op.after_sa.first_sa_cycle < k)) return 1'b0;
      if (op.after_result != null)
        if (!op.after_result.squashed && !op.after_result.good) return 1'b0;
      return dep_ok(op, k);
    endfunction

    function bit sa_ready(core_op op, int k);
      if (op.sa_at != NEVER) begin
        if (k < op.sa_at) return 1'b0;
      end else if (op.sa_delay < 0 || k < op.resp_cycle + op.sa_delay) begin
        return 1'b0;
      end
      return order_ok(op, k);
    endfunction

    function bit sd_ready(core_op op, int k);
      if (op.sd_at != NEVER) return k >= op.sd_at;
      return op.sd_delay >= 0 && k >= op.resp_cycle + op.sd_delay;
    endfunction

    function bit ld_ready(core_op op, int k);
      if (op.search_at.size() > 0) return 1'b0;
      if (op.ld_at != NEVER) begin
        if (k < op.ld_at) return 1'b0;
      end else if (op.ld_delay < 0 || k < op.resp_cycle + op.ld_delay) begin
        return 1'b0;
      end
      if (k < op.retry_at) return 1'b0;
      return order_ok(op, k);
    endfunction

    function void send_sa(int k, int p, core_op op, sq_pins pins);
      pins.sa_valid[p] = 1'b1;
      pins.sa_idx[p] = I'(op.sq_serial % D);
      pins.sa_addr[p] = op.addr;
      pins.sa_mask[p] = op.mask;
      if (op.sa_count == 0) op.first_sa_cycle = k;
      op.sa_count++;
      op.last_sa_cycle = k;
      progress_cycle = k;
    endfunction

    function void issue_store_addresses(int k, sq_pins pins);
      int p;
      p = 0;
      while (p < 2 && pins.sa_valid[p]) p++;
      foreach (rob[j]) begin
        core_op op;
        op = rob[j];
        if (p >= 2) break;
        if (!op.is_store || !op.dispatched || op.sa_count != 0 || !sa_ready(op, k)) continue;

        // Two addresses for one index in one cycle, and pipe 1's must be kept.
        if (p == 0 && !pins.sa_valid[1] && dual_sa_permille > 0 && $urandom_range(0, 999) < dual_sa_permille) begin
          pins.sa_valid[0] = 1'b1;
          pins.sa_idx[0] = I'(op.sq_serial % D);
          pins.sa_addr[0] = 45'h3000_0000 + 45'($urandom_range(0, 1023));
          pins.sa_mask[0] = random_mask();
          send_sa(k, 1, op, pins);
          p = 2;
          break;
        end
        send_sa(k, p, op, pins);
        p++;
        while (p < 2 && pins.sa_valid[p]) p++;
      end
      if (!reissue_sa) return;
      for (int j = rob.size() - 1; j >= 0 && p < 2; j--) begin
        core_op op;
        op = rob[j];
        if (!op.is_store || op.sa_count == 0 || op.sa_locked || op.last_sa_cycle == k) continue;
        if (k - op.first_sa_cycle >= reissue_window) continue;
        send_sa(k, p, op, pins);
        p++;
        while (p < 2 && pins.sa_valid[p]) p++;
      end
    endfunction

    function void issue_store_data(int k, sq_pins pins);
      for (int p = 0; p < 2; p++) begin
        core_op pick;
        bit none;
        if (pins.sd_valid[p]) continue;
        pick = null;
        foreach (rob[j]) begin
          core_op op;
          op = rob[j];
          if (!op.is_store || !op.dispatched || op.sd_count != 0 || (op.sq_serial % D) % 2 != p) continue;
          if (!sd_ready(op, k)) continue;
          pick = op;
          break;
        end
        none = (pick == null);
        if (none && reissue_sd) begin
          for (int j = rob.size() - 1; j >= 0; j--) begin
            core_op op;
            op = rob[j];
            if (!op.is_store || !op.dispatched || op.sd_count == 0 || (op.sq_serial % D) % 2 != p) continue;
            pick = op;
            break;
          end
        end
        if (pick == null) continue;
        pins.sd_valid[p] = 1'b1;
        pins.sd_word[p] = W'((pick.sq_serial % D) / 2);
        pins.sd_data[p] = pick.data;
        pick.sd_count++;
        pick.last_sd_cycle = k;
        progress_cycle = k;
      end
    endfunction

    // Choose an older store for a load that must forward
    function bit pick_source(core_op op, int k, int parity);
      core_op cands[$];
      core_op s;
      foreach (in_sq[j]) begin
        s = in_sq[j];
        if (s.sq_serial >= op.sq_serial || s.squashed || s.drained) continue;
        if (s.sa_count == 0 || s.first_sa_cycle + reissue_window > k - 1) continue;
        if (s.sd_count == 0 || s.last_sd_cycle >= k) continue;
        if (op.addr_mode == ADDR_MODE_FORWARD_EVEN && (s.sq_serial % D) % 2 != 0) continue;
        if (parity >= 0 && (s.sq_serial % D) % 2 != parity) continue;
        cands.push_back(s);
      end
      if (cands.size() == 0) return 1'b0;
      s = cands[$urandom_range(0, cands.size() - 1)];
      s.sa_locked = 1'b1;
      op.source_parity = (s.sq_serial % D) % 2;
      op.addr = s.addr;
      op.mask = random_submask(s.mask);
      op.addr_set = 1'b1;
      return 1'b1;
    endfunction

    function void send_ld(int k, int p, core_op op, sq_pins pins);
      search_rec r;
      bit known;
      pins.ld_valid[p] = 1'b1;
      pins.ld_addr[p] = op.addr;
      pins.ld_mask[p] = op.mask;
      pins.ld_lq_pos[p] = P'(pos_of(op.lq_serial));
      pins.ld_sq_pos[p] = P'(pos_of(op.sq_serial));
      if (op.search_count == 0) op.first_search_cycle = k;
      op.search_count++;
      op.searches_out++;
      r = new();
      r.op = op;
      r.issue = k;
      truth_of(op, r.truth, known);
      r.check_value = truth_check && known;
      r.cache = cache_word(op.addr);
      searches[p].push(r);
      issue_fifo[p].push(k);
      progress_cycle = k;
    endfunction

    // Source parity that pipe p's load must forward from in cycle k, or -1 for any. One cycle in
    // pattern_period has every pipe on one parity, and the others have both parities in use.
    function int pipe_parity(int k, int p);
      if (gen_mode != GEN_FORWARD_PATTERN) return -1;
      if (k % pattern_period == pattern_period - 1) return pattern_parity;
      return p % 2;
    endfunction

    function bit parity_fits(core_op op, int k, int p);
      return pipe_parity(k, p) < 0 || op.source_parity < 0 || op.source_parity == pipe_parity(k, p);
    endfunction

    function void issue_loads(int k, sq_pins pins);
      int p;
      p = 0;
      while (p < 3 && pins.ld_valid[p]) p++;

      // searches placed on exact cycles first
      foreach (rob[j]) begin
        core_op op;
        op = rob[j];
        if (p >= 3) break;
        if (op.is_store || !op.dispatched || op.search_at.size() == 0 || op.search_at[0] > k) continue;
        void'(op.search_at.pop_front());
        send_ld(k, p, op, pins);
        p++;
        while (p < 3 && pins.ld_valid[p]) p++;
      end
      foreach (rob[j]) begin
        core_op op;
        op = rob[j];
        if (p >= 3) break;
        if (op.is_store || !op.dispatched || op.good || op.searches_out != 0 || !ld_ready(op, k)) continue;
        if (!parity_fits(op, k, p)) continue;
        if (!op.addr_set && !pick_source(op, k, pipe_parity(k, p))) continue;
        send_ld(k, p, op, pins);
        p++;
        while (p < 3 && pins.ld_valid[p]) p++;
      end
      if (!reissue_ld) return;
      for (int j = rob.size() - 1; j >= 0 && p < 3; j--) begin
        core_op op;
        bit used;
        op = rob[j];
        if (op.is_store || !op.dispatched || !op.addr_set || op.search_count == 0) continue;
        if (k - op.first_search_cycle >= reissue_ld_window) continue;
        if (!parity_fits(op, k, p)) continue;
        used = 1'b0;
        for (int q = 0; q < p; q++)
          if (pins.ld_valid[q] && pins.ld_lq_pos[q] == P'(pos_of(op.lq_serial))) used = 1'b1;
        if (used) continue;
        send_ld(k, p, op, pins);
        p++;
        while (p < 3 && pins.ld_valid[p]) p++;
      end
    endfunction

    //------------------------------------------------------------------
    // Generated programs

    function bit [45:0] random_pc();
      bit [45:0] pc;
      pc = {14'($urandom), 32'($urandom)};
      return pc;
    endfunction

    function void generate_ops(int k);
      if (gen_mode == GEN_OFF) return;
      while (fetch.size() < 16) begin
        if (gen_mode == GEN_RANDOM) gen_random_op();
        else gen_stream_group();
      end
    endfunction

    function void gen_stream_group();
      for (int j = 0; j < 4; j++) begin
        core_op op;
        if (j % 2 == 0) begin
          op = new_store(random_pc(), 45'h1000_0000 + 45'(store_counter), random_mask(), {$urandom, $urandom});
          store_counter++;
        end else begin
          op = new_load(random_pc(), 45'h2000_0000 + 45'($urandom_range(0, 4095)), 8'($urandom_range(1, 255)));
          if (gen_mode == GEN_FORWARD) op.addr_mode = ADDR_MODE_FORWARD;
          if (gen_mode == GEN_FORWARD_EVEN) op.addr_mode = ADDR_MODE_FORWARD_EVEN;
          if (gen_mode == GEN_FORWARD_PATTERN) op.addr_mode = ADDR_MODE_FORWARD_PATTERN;
          if (gen_mode == GEN_WORKLOAD && $urandom_range(0, 1) == 1) op.addr_mode = ADDR_MODE_FORWARD;
          op.addr_set = (op.addr_mode == ADDR_MODE_FIXED);
          op.replay_delay = 1;
          load_counter++;
        end
        op.group_start = (j == 0);
        push(op);
      end
    endfunction

    function void gen_random_op();
      core_op op;
      bit [44:0] addr;
      addr = 45'h4000 + 45'($urandom_range(0, pool_words - 1));
      if ($urandom_range(0, 1) == 1) begin
        op = new_store(pc_for_index(($urandom_range(0, 7) * 37 + 5) % 16384, 1), addr, random_mask(),
                       {$urandom, $urandom});
        op.sa_delay = $urandom_range(0, 8);
        op.sd_delay = $urandom_range(0, 8);
        store_counter++;
      end else begin
        op = new_load(pc_for_index(($urandom_range(0, 7) * 53 + 900) % 16384, 2), addr, 8'($urandom_range(1, 255)));
        op.ld_delay = $urandom_range(0, 6);
        op.replay_delay = $urandom_range(1, 4);
        load_counter++;
      end
      op.follow_dep = ($urandom_range(0, 1) == 1);
      op.group_start = ($urandom_range(0, 3) == 0);
      push(op);
    endfunction
  endclass

endpackage
