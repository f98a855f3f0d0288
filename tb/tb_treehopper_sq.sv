// Treehopper-SQ testbench

`timescale 1ns/1ps

module tb_treehopper_sq;

  import sq_ref_pkg::*;
  import sq_core_pkg::*;

  // Clocks, resets and test pins
  real clk_period_ns;
  real rp_period_ns;
  real test_period_ns;
  real rp_phase_ns;
  real test_phase_ns;
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Rename, commit and flush
  logic [3:0] rn_valid = '0;
  logic [3:0] rn_store = '0;
  logic [4*46-1:0] rn_pc = '0;
  logic [4*8-1:0] rn_rob = '0;
  wire rn_ready;
  wire [3:0] rn_resp_valid;
  wire [4*P-1:0] rn_resp_sq_pos;
  wire [4*P-1:0] rn_resp_lq_pos;
  wire [3:0] rn_resp_dep;
  wire [4*P-1:0] rn_resp_dep_pos;
  logic [3:0] cm_valid = '0;
  logic [3:0] cm_store = '0;
  logic fl_valid = 1'b0;
  logic [P-1:0] fl_sq_tail = '0;
  logic [P-1:0] fl_lq_tail = '0;
  wire fl_viol_valid;
  wire [7:0] fl_viol_rob;

  // Load, store-address and store-data pipes
  logic [2:0] ld_valid = '0;
  logic [3*45-1:0] ld_addr = '0;
  logic [3*8-1:0] ld_mask = '0;
  logic [3*P-1:0] ld_lq_pos = '0;
  logic [3*P-1:0] ld_sq_pos = '0;
  wire [2:0] ld_resp_valid;
  wire [3*P-1:0] ld_resp_lq_pos;
  wire [2:0] ld_resp_forward;
  wire [2:0] ld_resp_replay;
  wire [3*8-1:0] ld_resp_mask;
  wire [3*64-1:0] ld_resp_data;
  logic [1:0] sa_valid = '0;
  logic [2*I-1:0] sa_idx = '0;
  logic [2*45-1:0] sa_addr = '0;
  logic [2*8-1:0] sa_mask = '0;
  logic [1:0] sd_valid = '0;
  logic [2*W-1:0] sd_word = '0;
  logic [2*64-1:0] sd_data = '0;

  // Drain and register port
  wire dc_valid;
  logic dc_ready = 1'b0;
  wire [44:0] dc_addr;
  wire [7:0] dc_mask;
  wire [63:0] dc_data;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [2:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire rp_ack;
  wire rp_err;
  wire [31:0] rp_rdata;

  treehopper_sq dut (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rn_valid(rn_valid),
    .rn_store(rn_store),
    .rn_pc(rn_pc),
    .rn_rob(rn_rob),
    .rn_ready(rn_ready),
    .rn_resp_valid(rn_resp_valid),
    .rn_resp_sq_pos(rn_resp_sq_pos),
    .rn_resp_lq_pos(rn_resp_lq_pos),
    .rn_resp_dep(rn_resp_dep),
    .rn_resp_dep_pos(rn_resp_dep_pos),
    .cm_valid(cm_valid),
    .cm_store(cm_store),
    .fl_valid(fl_valid),
    .fl_sq_tail(fl_sq_tail),
    .fl_lq_tail(fl_lq_tail),
    .fl_viol_valid(fl_viol_valid),
    .fl_viol_rob(fl_viol_rob),
    .ld_valid(ld_valid),
    .ld_addr(ld_addr),
    .ld_mask(ld_mask),
    .ld_lq_pos(ld_lq_pos),
    .ld_sq_pos(ld_sq_pos),
    .ld_resp_valid(ld_resp_valid),
    .ld_resp_lq_pos(ld_resp_lq_pos),
    .ld_resp_forward(ld_resp_forward),
    .ld_resp_replay(ld_resp_replay),
    .ld_resp_mask(ld_resp_mask),
    .ld_resp_data(ld_resp_data),
    .sa_valid(sa_valid),
    .sa_idx(sa_idx),
    .sa_addr(sa_addr),
    .sa_mask(sa_mask),
    .sd_valid(sd_valid),
    .sd_word(sd_word),
    .sd_data(sd_data),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_addr(dc_addr),
    .dc_mask(dc_mask),
    .dc_data(dc_data),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_err(rp_err),
    .rp_rdata(rp_rdata)
  );

  //--------------------------------------------------------------------
  // Bench state

  sq_model model;
  sq_core core;
  sq_pins pins;
  sq_outs outs;
  sq_pins extra;
  bit extra_set = 1'b0;
  string test_name = "";
  int seed = 1;
  int cycle = 0;
  int tb_errors = 0;
  bit rst_ctl = 1'b0;
  bit garbage = 1'b0;
  bit idle_fields = 1'b0;
  bit idle_store_set = 1'b0;
  bit [63:0] idle_state = 64'h9e37_79b9_7f4a_7c15;
  bit checking = 1'b1;
  int watchdog_limit = 1500;
  int max_cycles = 40000;
  bit capture_reset_done = 1'b0;
  bit rp_ack_last = 1'b0;
  int rp_ack_rise_cycle = -NEVER;
  bit rename_guard = 1'b1;
  int trace_from = NEVER;
  int trace_to = NEVER;

  function automatic void tb_fail(string msg);
    tb_errors++;
    if (tb_errors <= fail_limit) $display("BENCH FAIL cycle %0d: %s", cycle, msg);
  endfunction

  function automatic int total_errors();
    return tb_errors + model.errors + core.errors;
  endfunction

  function automatic void say(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  function automatic void finish_bench();
    say($sformatf("%0d cycles, %0d commits, %0d drains, %0d violations, %0d flushes, %0d value checks", cycle,
                  core.commits_total, core.drains_total, core.violations_seen, core.flushes_sent, core.value_checks));
    say($sformatf("rn_ready checked in %0d cycles, 1 in %0d, %0d of them with a queue at four or three entries left",
                  model.ready_checks, model.ready_ones, model.ready_at_threshold));
    if (total_errors() != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
      $error("testbench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  //--------------------------------------------------------------------
  // Clocks

  // Set hold_clocks to stop clk and rp_clk low. Set rp_align_ps to delay the next rising edge of
  // rp_clk until it comes that many ps after a rising edge of clk.
  bit hold_clocks = 1'b0;
  int rp_align_ps = -1;
  longint rp_aligned_at_ps = -1;

  // Read $realtime into a variable first, because the simulator takes it in whole ns in an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Phase of a time against the rising edges of clk, which fall at half a period past a whole period
  function automatic int clk_phase_ps(longint t);
    int period;
    period = int'(clk_period_ns * 1000.0);
    return int'(((t - longint'(period / 2)) % period + period) % period);
  endfunction

  task automatic clk_loop();
    forever begin
      #(clk_period_ns / 2.0);
      if (!hold_clocks || clk) clk = ~clk;
    end
  endtask

  task automatic rp_clk_loop();
    #(rp_phase_ns);
    forever begin
      #(rp_period_ns / 2.0);

      // stretch one low half-period
      if (!rp_clk && rp_align_ps >= 0) begin
        int period;
        period = int'(clk_period_ns * 1000.0);
        #(real'((rp_align_ps - clk_phase_ps(now_ps()) + period) % period) / 1000.0);
        rp_align_ps = -1;
        rp_aligned_at_ps = now_ps();
      end

      if (!hold_clocks || rp_clk) rp_clk = ~rp_clk;
    end
  endtask

  task automatic test_clk_loop();
    #(test_phase_ns);
    forever #(test_period_ns / 2.0) test_clk = ~test_clk;
  endtask

  //--------------------------------------------------------------------
  // Pins

  function automatic void drive(sq_pins p);
    rst_n = p.rst_n;
    rn_valid = p.rn_valid;
    rn_store = p.rn_store;
    for (int k = 0; k < 4; k++) begin
      rn_pc[46*k +: 46] = p.rn_pc[k];
      rn_rob[8*k +: 8] = p.rn_rob[k];
    end
    cm_valid = p.cm_valid;
    cm_store = p.cm_store;
    fl_valid = p.fl_valid;
    fl_sq_tail = p.fl_sq_tail;
    fl_lq_tail = p.fl_lq_tail;
    ld_valid = p.ld_valid;
    for (int k = 0; k < 3; k++) begin
      ld_addr[45*k +: 45] = p.ld_addr[k];
      ld_mask[8*k +: 8] = p.ld_mask[k];
      ld_lq_pos[P*k +: P] = p.ld_lq_pos[k];
      ld_sq_pos[P*k +: P] = p.ld_sq_pos[k];
    end
    sa_valid = p.sa_valid;
    sd_valid = p.sd_valid;
    for (int k = 0; k < 2; k++) begin
      sa_idx[I*k +: I] = p.sa_idx[k];
      sa_addr[45*k +: 45] = p.sa_addr[k];
      sa_mask[8*k +: 8] = p.sa_mask[k];
      sd_word[W*k +: W] = p.sd_word[k];
      sd_data[64*k +: 64] = p.sd_data[k];
    end
    dc_ready = p.dc_ready;
  endfunction

  function automatic void sample(sq_outs o);
    o.rn_ready = rn_ready;
    o.rn_resp_valid = rn_resp_valid;
    o.rn_resp_dep = rn_resp_dep;
    for (int k = 0; k < 4; k++) begin
      o.rn_resp_sq_pos[k] = rn_resp_sq_pos[P*k +: P];
      o.rn_resp_lq_pos[k] = rn_resp_lq_pos[P*k +: P];
      o.rn_resp_dep_pos[k] = rn_resp_dep_pos[P*k +: P];
    end
    o.fl_viol_valid = fl_viol_valid;
    o.fl_viol_rob = fl_viol_rob;
    o.ld_resp_valid = ld_resp_valid;
    o.ld_resp_forward = ld_resp_forward;
    o.ld_resp_replay = ld_resp_replay;
    for (int k = 0; k < 3; k++) begin
      o.ld_resp_lq_pos[k] = ld_resp_lq_pos[P*k +: P];
      o.ld_resp_mask[k] = ld_resp_mask[8*k +: 8];
      o.ld_resp_data[k] = ld_resp_data[64*k +: 64];
    end
    o.dc_valid = dc_valid;
    o.dc_addr = dc_addr;
    o.dc_mask = dc_mask;
    o.dc_data = dc_data;
  endfunction

  // Inputs that rst_n must ignore
  function automatic void scramble(sq_pins p);
    p.rn_valid = 4'($urandom);
    p.rn_store = 4'($urandom);
    p.cm_valid = 4'($urandom);
    p.cm_store = 4'($urandom);
    p.fl_valid = 1'($urandom);
    p.fl_sq_tail = P'($urandom);
    p.fl_lq_tail = P'($urandom);
    p.ld_valid = 3'($urandom);
    p.sa_valid = 2'($urandom);
    p.sd_valid = 2'($urandom);
    p.dc_ready = 1'($urandom);
    for (int k = 0; k < 4; k++) p.rn_pc[k] = {14'($urandom), 32'($urandom)};
    for (int k = 0; k < 3; k++) begin
      p.ld_addr[k] = 45'($urandom);
      p.ld_mask[k] = 8'($urandom);
      p.ld_lq_pos[k] = P'($urandom);
      p.ld_sq_pos[k] = P'($urandom);
    end
    for (int k = 0; k < 2; k++) begin
      p.sa_idx[k] = I'($urandom);
      p.sa_addr[k] = 45'($urandom);
      p.sa_mask[k] = 8'($urandom);
      p.sd_word[k] = W'($urandom);
      p.sd_data[k] = {$urandom, $urandom};
    end
  endfunction

  // Draw from a generator of its own, so that the traffic's $urandom
  // stream, and with it every cycle count, stays as it was
  function automatic bit [31:0] idle_random();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return idle_state[63:32];
  endfunction

  // Put random values on the fields of every lane whose valid is low
  function automatic void fill_idle_fields(sq_pins p);
    for (int k = 0; k < 4; k++) begin
      if (p.rn_valid[k]) continue;
      p.rn_store[k] = 1'(idle_random()) | idle_store_set;
      p.rn_pc[k] = {14'(idle_random()), idle_random()};
      p.rn_rob[k] = 8'(idle_random());
    end
    for (int k = 0; k < 4; k++) if (!p.cm_valid[k]) p.cm_store[k] = 1'(idle_random());
    if (!p.fl_valid) begin
      p.fl_sq_tail = P'(idle_random());
      p.fl_lq_tail = P'(idle_random());
    end
    for (int k = 0; k < 3; k++) begin
      if (p.ld_valid[k]) continue;
      p.ld_addr[k] = {13'(idle_random()), idle_random()};
      p.ld_mask[k] = 8'(idle_random());
      p.ld_lq_pos[k] = P'(idle_random());
      p.ld_sq_pos[k] = P'(idle_random());
    end
    for (int k = 0; k < 2; k++) begin
      if (!p.sa_valid[k]) begin
        p.sa_idx[k] = I'(idle_random());
        p.sa_addr[k] = {13'(idle_random()), idle_random()};
        p.sa_mask[k] = 8'(idle_random());
      end
      if (!p.sd_valid[k]) begin
        p.sd_word[k] = W'(idle_random());
        p.sd_data[k] = {idle_random(), idle_random()};
      end
    end
  endfunction

  // Print the pins of one cycle
  function automatic void trace_cycle();
    string line;
    line = $sformatf("T%0d rdy %b", cycle, rn_ready);
    if (rn_valid != 0) line = {line, $sformatf(" rn %b/%b", rn_valid, rn_store)};
    if (rn_resp_valid != 0) line = {line, $sformatf(" resp %b sq %h lq %h dep %b %h", rn_resp_valid, rn_resp_sq_pos,
                                                    rn_resp_lq_pos, rn_resp_dep, rn_resp_dep_pos)};
    if (cm_valid != 0) line = {line, $sformatf(" cm %b/%b", cm_valid, cm_store)};
    if (fl_valid) line = {line, $sformatf(" fl %h %h", fl_sq_tail, fl_lq_tail)};
    if (fl_viol_valid) line = {line, $sformatf(" viol %h", fl_viol_rob)};
    for (int k = 0; k < 3; k++) begin
      if (ld_valid[k]) line = {line, $sformatf(" ld%0d %h/%h lq %h sq %h", k, ld_addr[45*k +: 45], ld_mask[8*k +: 8],
                                                ld_lq_pos[P*k +: P], ld_sq_pos[P*k +: P])};
      if (ld_resp_valid[k]) line = {line, $sformatf(" r%0d lq %h f%b r%b %h %h", k, ld_resp_lq_pos[P*k +: P],
                                                     ld_resp_forward[k], ld_resp_replay[k], ld_resp_mask[8*k +: 8],
                                                     ld_resp_data[64*k +: 64])};
    end
    for (int k = 0; k < 2; k++) begin
      if (sa_valid[k]) line = {line, $sformatf(" sa%0d %0d %h/%h", k, sa_idx[I*k +: I], sa_addr[45*k +: 45],
                                                sa_mask[8*k +: 8])};
      if (sd_valid[k]) line = {line, $sformatf(" sd%0d %0d", k, sd_word[W*k +: W])};
    end
    if (dc_valid) line = {line, $sformatf(" dc %h/%h rdy %b", dc_addr, dc_mask, dc_ready)};
    $display("%s", line);
  endfunction

  // Add a test's own requests in pipes that the core leaves free
  function automatic void add_extra(sq_pins p);
    for (int k = 0; k < 3; k++) begin
      if (!extra.ld_valid[k]) continue;
      if (p.ld_valid[k]) begin
        tb_fail($sformatf("load pipe %0d is busy for a test's own search", k));
        continue;
      end
      p.ld_valid[k] = 1'b1;
      p.ld_addr[k] = extra.ld_addr[k];
      p.ld_mask[k] = extra.ld_mask[k];
      p.ld_lq_pos[k] = extra.ld_lq_pos[k];
      p.ld_sq_pos[k] = extra.ld_sq_pos[k];
      core.issue_fifo[k].push(cycle);
    end
    for (int k = 0; k < 2; k++) begin
      if (extra.sa_valid[k] && p.sa_valid[k]) tb_fail($sformatf("store-address pipe %0d is busy", k));
      if (extra.sd_valid[k] && p.sd_valid[k]) tb_fail($sformatf("store-data pipe %0d is busy", k));
      if (extra.sa_valid[k] && !p.sa_valid[k]) begin
        p.sa_valid[k] = 1'b1;
        p.sa_idx[k] = extra.sa_idx[k];
        p.sa_addr[k] = extra.sa_addr[k];
        p.sa_mask[k] = extra.sa_mask[k];
      end
      if (extra.sd_valid[k] && !p.sd_valid[k]) begin
        p.sd_valid[k] = 1'b1;
        p.sd_word[k] = extra.sd_word[k];
        p.sd_data[k] = extra.sd_data[k];
      end
    end
    extra.clear();
    extra_set = 1'b0;
  endfunction

  // One clk cycle: plan and drive the inputs, let the model take them, then check the next outputs
  function automatic void step_begin();
    if (rst_ctl) begin
      core.room_hold = rename_guard && !model.ready_due(cycle);
      core.plan(cycle, outs, pins);
      if (extra_set) add_extra(pins);
      if (idle_fields) fill_idle_fields(pins);
    end else begin
      pins.clear();
      if (garbage) scramble(pins);
    end
    pins.rst_n = rst_ctl;
    drive(pins);
    if (cycle >= trace_from && cycle <= trace_to) trace_cycle();
    model.apply(cycle, pins, outs);
  endfunction

  function automatic void step_end();
    cycle++;
    sample(outs);
    if (checking) model.check(cycle, outs);

    // Fail on a control output that is unknown once its reset has ended
    if (rst_ctl && (test_mode === 1'b0 || capture_reset_done) && $isunknown({rn_ready, rn_resp_valid, fl_viol_valid, ld_resp_valid, dc_valid}))
      tb_fail($sformatf("a control output is unknown after reset: rn_ready %b, rn_resp_valid %b, fl_viol_valid %b, ld_resp_valid %b, dc_valid %b",
                        rn_ready, rn_resp_valid, fl_viol_valid, ld_resp_valid, dc_valid));
    if (rp_rst_n === 1'b1 && (test_mode === 1'b0 || capture_reset_done) && $isunknown({rp_ack, rp_err}))
      tb_fail($sformatf("a register-port control output is unknown after reset: rp_ack %b, rp_err %b", rp_ack, rp_err));
    if (rst_ctl) core.observe(cycle, outs);
    if (rp_ack === 1'b1 && !rp_ack_last) rp_ack_rise_cycle = cycle;
    rp_ack_last = (rp_ack === 1'b1);
    if (!rst_ctl) core.progress_cycle = cycle;
    if (cycle - core.progress_cycle > watchdog_limit) begin
      tb_fail($sformatf("no progress for %0d cycles: %s", watchdog_limit, core.head_state()));
      finish_bench();
    end
    if (cycle > max_cycles) begin
      tb_fail("run too long");
      finish_bench();
    end
    if (total_errors() > fail_limit) finish_bench();
  endfunction

  // Run the cycle body in one engine process. Verilator inlines module tasks at every call,
  // and with the body inside step() the bench took more than twenty minutes to compile.
  bit step_wanted = 1'b0;
  event step_taken;

  // The engine and the register-port host follow test_clk in the capture section. Switch only while
  // both clocks of a pair are low, so that the switch makes no edge.
  bit bench_on_test_clk = 1'b0;
  wire engine_clk = bench_on_test_clk ? test_clk : clk;
  wire host_clk = bench_on_test_clk ? test_clk : rp_clk;

  task automatic engine_loop();
    forever begin
      wait (step_wanted);
      step_wanted = 1'b0;
      step_begin();
      @(negedge engine_clk);
      step_end();
      ->step_taken;
    end
  endtask

  task automatic step();
    step_wanted = 1'b1;
    @(step_taken);
  endtask

  task automatic run(int n);
    repeat (n) step();
  endtask

  task automatic keep_alive(int n);
    repeat (n) begin
      core.progress_cycle = cycle;
      step();
    end
  endtask

  task automatic run_until_idle(int limit);
    int start;
    start = cycle;
    while (!core.idle()) begin
      if (cycle - start > limit) begin
        tb_fail($sformatf("program not finished after %0d cycles: %s", limit, core.head_state()));
        finish_bench();
      end
      step();
    end
  endtask

  task automatic reset_core(int n);
    rst_ctl = 1'b0;
    core.reset();
    run(n);
    rst_ctl = 1'b1;
  endtask

  //--------------------------------------------------------------------
  // Store retirement after the last store address

  // Count retired stores from the SQ head, which every rst_n returns to index 0, and fail a store
  // that retires before cycle 6 after its last address at sa_ (cycle 0).
  int port_cycle = 0;
  int stores_retired = 0;
  int last_address_cycle [D];

  always @(posedge clk) begin
    port_cycle++;
    if (rst_n !== 1'b1 || test_mode !== 1'b0) begin
      stores_retired = 0;
      foreach (last_address_cycle[j]) last_address_cycle[j] = -NEVER;
    end else begin
      for (int k = 0; k < 2; k++)
        if (sa_valid[k] === 1'b1 && int'(sa_idx[I*k +: I]) < D) last_address_cycle[sa_idx[I*k +: I]] = port_cycle;
      for (int k = 0; k < 4; k++) begin
        int index;
        int gap;
        if (cm_valid[k] !== 1'b1 || cm_store[k] !== 1'b1) continue;
        index = stores_retired % D;
        gap = port_cycle - last_address_cycle[index];
        store_retire_after_address: assert (gap >= 6)
          else tb_fail($sformatf("the store at SQ index %0d retires %0d cycles after its last address, before cycle 6",
                                 index, gap));
        stores_retired++;
      end
    end
  end

  //--------------------------------------------------------------------
  // Register port

  class rp_access;
    bit write;
    int addr;
    bit [31:0] wdata;
    logic [31:0] rdata;
    logic err;
    int req_cycle;
    int ack_cycle;
    int hold;
    bit done;
    bit aborted;
  endclass

  rp_access rp_queue[$];
  rp_access rp_current;
  rp_access rp_last;
  int rp_state = 0;
  int rp_timer = 0;
  int rp_reset_request = 0;
  int rp_reset_cycles = 0;
  bit rp_enable = 1'b0;
  int rp_done_count = 0;
  int rp_err_count = 0;

  // Hold a write request on the pins through rp_rst_n, which the block must
  // ignore: through every one with +rp_request_in_reset, and through every
  // second one in the reset run
  bit rp_request_in_reset = 1'b0;
  bit rp_request_in_second_reset = 1'b0;
  int rp_resets_started = 0;

  function automatic rp_access rp_post(bit write, int addr, bit [31:0] wdata, int hold);
    rp_access a;
    a = new();
    a.write = write;
    a.addr = addr;
    a.wdata = wdata;
    a.hold = hold;
    a.done = 1'b0;
    a.aborted = 1'b0;
    a.rdata = '0;
    a.err = 1'b0;
    a.req_cycle = 0;
    a.ack_cycle = 0;
    rp_queue.push_back(a);
    return a;
  endfunction

  function automatic bit rp_idle();
    return rp_queue.size() == 0 && rp_state == 0;
  endfunction

  task automatic rp_wait(int limit);
    int start;
    start = cycle;
    while (!rp_idle()) begin
      if (cycle - start > limit) begin
        tb_fail("register access not finished");
        finish_bench();
      end
      core.progress_cycle = cycle;
      step();
    end
  endtask

  task automatic rp_loop();
    forever begin
      @(negedge host_clk);
      if (idle_fields && rp_req === 1'b0) begin
        rp_write = 1'(idle_random());
        rp_addr = 3'(idle_random());
        rp_wdata = idle_random();
      end

      // register-port reset
      if (rp_reset_request > 0) begin
        if (rp_state != 0) begin
          rp_current.aborted = 1'b1;
          if (rp_state != 1)
            model.rp_done(rp_current.write, rp_current.addr, rp_current.wdata, rp_current.rdata, rp_current.err,
                          rp_current.req_cycle, rp_current.ack_cycle);
          else if (rp_current.write && rp_current.addr == REG_CLEAR_PERIOD)
            model.rp_write_unsure(rp_current.wdata, rp_current.req_cycle);
          rp_state = 0;
        end
        rp_req = 1'b0;
        if (rp_reset_cycles == 0) rp_resets_started++;
        if (rp_request_in_reset || (rp_request_in_second_reset && rp_resets_started % 2 == 0)) begin
          rp_req = 1'b1;
          rp_write = 1'b1;
          rp_addr = 3'(REG_CLEAR_PERIOD);
          rp_wdata = 32'h0bad_0000;
        end
        rp_rst_n = 1'b0;
        rp_reset_cycles++;
        rp_reset_request--;
        if (rp_reset_cycles >= 2 && (rp_ack !== 1'b0 || rp_err !== 1'b0))
          tb_fail("rp_ack or rp_err is not 0 during rp_rst_n");
        continue;
      end
      if (rp_rst_n !== 1'b1) begin
        if (rp_reset_cycles >= 2 && (rp_ack !== 1'b0 || rp_err !== 1'b0))
          tb_fail("rp_ack or rp_err is not 0 during rp_rst_n");
        rp_rst_n = 1'b1;
        rp_req = 1'b0;
        rp_reset_cycles = 0;
      end
      if (!rp_enable) continue;

      // The interface promises nothing at the outputs in shift, where the
      // port's flops shift with the chains, so the port is not judged. In
      // capture it is judged once both resets have been applied.
      if ((test_mode !== 1'b0 && !capture_reset_done) || scan_en !== 1'b0) continue;

      case (rp_state)
        0: begin
          if (rp_ack === 1'b1) tb_fail("rp_ack without a request");
          if (rp_queue.size() > 0) begin
            rp_current = rp_queue.pop_front();
            rp_current.req_cycle = cycle;
            rp_req = 1'b1;
            rp_write = rp_current.write;
            rp_addr = 3'(rp_current.addr);
            rp_wdata = rp_current.wdata;
            rp_timer = 0;
            rp_state = 1;
          end
        end
        1: begin
          rp_timer++;
          if (rp_ack === 1'b1) begin
            rp_current.rdata = rp_rdata;
            rp_current.err = rp_err;
            rp_current.ack_cycle = cycle;
            if (rp_current.hold > 0) begin
              rp_state = 2;
            end else begin
              rp_req = 1'b0;
              rp_state = 3;
            end
            rp_timer = 0;
          end else if (rp_timer > 60) begin
            tb_fail($sformatf("no rp_ack for register %0d", rp_current.addr));
            rp_req = 1'b0;
            rp_state = 0;
          end
        end
        2: begin
          if (rp_ack !== 1'b1) tb_fail("rp_ack fell while rp_req was 1");
          if (rp_err !== rp_current.err || (!rp_current.write && rp_err === 1'b0 && rp_rdata !== rp_current.rdata))
            tb_fail("rp_rdata or rp_err changed while rp_ack was 1");
          rp_current.hold--;
          if (rp_current.hold <= 0) begin
            rp_req = 1'b0;
            rp_state = 3;
          end
        end
        default: begin
          rp_timer++;
          if (rp_ack === 1'b0) begin
            rp_current.done = 1'b1;
            rp_done_count++;
            if (rp_current.err === 1'b1) rp_err_count++;
            model.rp_done(rp_current.write, rp_current.addr, rp_current.wdata, rp_current.rdata, rp_current.err,
                          rp_current.req_cycle, rp_current.ack_cycle);
            rp_last = rp_current;
            rp_state = 0;
          end else if (rp_timer > 60) begin
            tb_fail("rp_ack stays 1 after rp_req fell");
            rp_state = 0;
          end
        end
      endcase
    end
  endtask

  //--------------------------------------------------------------------
  // Program helpers

  function automatic bit [45:0] pc_bank(int bank, int row);
    return pc_for_index((bank & 15) | ((row & 127) << 4), 0);
  endfunction

  function automatic core_op store_op(bit [45:0] pc, bit [44:0] addr, bit [7:0] mask, string name);
    core_op op;
    op = core.new_store(pc, addr, mask, {$urandom, $urandom});
    op.name = name;
    return op;
  endfunction

  function automatic core_op load_op(bit [45:0] pc, bit [44:0] addr, bit [7:0] mask, string name);
    core_op op;
    op = core.new_load(pc, addr, mask);
    op.name = name;
    return op;
  endfunction

  task automatic wait_dispatch(core_op op, int limit);
    int start;
    start = cycle;
    while (!op.dispatched) begin
      if (cycle - start > limit) begin
        tb_fail($sformatf("%s never dispatched", op.name));
        finish_bench();
      end
      step();
    end
  endtask

  // Store S, then a younger load L that searches before S's address, for a violation and a merge
  task automatic train_pair(bit [45:0] store_pc, bit [45:0] load_pc, bit [44:0] addr, string name);
    core_op s;
    core_op l;
    int seen;
    seen = core.violations_seen;
    s = store_op(store_pc, addr, 8'hff, {name, " store"});
    l = load_op(load_pc, addr, 8'h0f, {name, " load"});
    s.sa_delay = 6;
    s.group_start = 1'b1;
    l.ld_delay = 0;
    core.push(s);
    core.push(l);
    run_until_idle(400);
    if (core.violations_seen != seen + 1)
      tb_fail($sformatf("%s: %0d violations, expected 1", name, core.violations_seen - seen));
    run(12);
  endtask

  // Store then load of one set in one group; the load must wait for the store
  task automatic expect_pair(bit [45:0] store_pc, bit [45:0] load_pc, bit [44:0] addr, bit dependent, string name);
    core_op s;
    core_op l;
    s = store_op(store_pc, addr, 8'hff, {name, " store"});
    l = load_op(load_pc, addr, 8'h0f, {name, " load"});
    s.group_start = 1'b1;
    l.ld_delay = 2;
    l.follow_dep = 1'b1;
    l.expect_dep_given = 1'b1;
    l.expect_dep = dependent ? s : null;
    core.push(s);
    core.push(l);
    run_until_idle(400);
  endtask

  // A load in a group of its own, which must be predicted to depend on no store
  task automatic load_without_store(bit [45:0] load_pc, bit [44:0] addr, string name);
    core_op l;
    l = load_op(load_pc, addr, 8'h0f, name);
    l.group_start = 1'b1;
    l.ld_delay = 2;
    l.expect_dep_given = 1'b1;
    l.expect_dep = null;
    core.push(l);
    run_until_idle(400);
  endtask

  task automatic pad_sq_to(int index);
    int n;
    n = (index - (core.sq_tail % D) + D) % D;
    for (int j = 0; j < n; j++) begin
      core_op s;
      s = store_op(pc_bank(15, 100), 45'h0070_0000 + 45'(j), 8'hff, "filler");
      core.push(s);
    end
    run_until_idle(2000);
  endtask

  task automatic pad_lq_to(int index);
    int n;
    n = (index - (core.lq_tail % D) + D) % D;
    for (int j = 0; j < n; j++) begin
      core_op l;
      l = load_op(pc_bank(15, 101), 45'h0071_0000 + 45'(j), 8'hff, "filler");
      core.push(l);
    end
    run_until_idle(2000);
  endtask

  //--------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    core.gen_mode = GEN_WORKLOAD;
    core.reissue_window = 6;
    core.reissue_sa = 1'b1;
    core.reissue_sd = 1'b1;
    core.reissue_ld = 1'b1;
    core.window_start = cycle + 250;
    core.window_end = core.window_start + 1200;
    say("sustained workload, window of 1200 cycles after 250 cycles of warm-up");
    while (cycle < core.window_end) begin
      step();
      if (cycle % 400 == 0) say($sformatf("%0d drains, %0d commits", core.drains_total, core.commits_total));
    end
    core.gen_mode = GEN_OFF;
    core.reissue_sa = 1'b0;
    core.reissue_sd = 1'b0;
    core.reissue_ld = 1'b0;
    run_until_idle(2000);
    $display("workload sustained drains %0d window %0d searches %0d store addresses %0d store data %0d mean free SQ %0.2f",
             core.fig_drains, core.window_end - core.window_start, core.fig_searches, core.fig_store_addresses,
             core.fig_store_data, mean_sq_free());
    $display("FIGURE window_cycles %0d", core.window_end - core.window_start);
    $display("FIGURE searches %0d", core.fig_searches);
    $display("FIGURE store_addresses %0d", core.fig_store_addresses);
    $display("FIGURE store_data %0d", core.fig_store_data);
    $display("FIGURE drains %0d", core.fig_drains);
    $display("FIGURE load_result_cycles %0d", core.max_result_cycles);
    if (core.violations_seen != 0) tb_fail("the workload raised violations");
  endtask

  // Mean over the window of the SQ entries not taken after the cycle before each cycle, the count
  // that rn_ready follows
  function automatic real mean_sq_free();
    return real'(core.fig_sq_free) / real'(core.window_end - core.window_start);
  endfunction

  task automatic forward_window(int mode, string label);
    core.gen_mode = mode;
    core.fig_drains = 0;
    core.fig_searches = 0;
    core.fig_borrows = 0;
    core.fig_sq_free = 0;
    core.window_start = cycle + 150;
    core.window_end = core.window_start + 800;
    while (cycle < core.window_end) step();
    run(6);
    $display("workload_forward %s drains %0d window %0d searches %0d borrowed %0d mean free SQ %0.2f", label,
             core.fig_drains, core.window_end - core.window_start, core.fig_searches, core.fig_borrows, mean_sq_free());
    if (core.fig_drains != core.window_end - core.window_start)
      tb_fail($sformatf("%s: %0d drains in a window of %0d cycles", label, core.fig_drains,
                        core.window_end - core.window_start));
  endtask

  // Two cycles in three leave a port of each parity idle, so a drain that reads two entries a cycle
  // stays ahead and never needs load pipe 2's port. A drain of one entry a cycle keeps the rate
  // only by borrowing whenever the parity of its next store is the busy one.
  task automatic forward_pattern_window();
    say("every load forwards, from one parity in one cycle of three and from both in the others");
    core.pattern_period = 3;
    forward_window(GEN_FORWARD_PATTERN, "one parity in three");
    if (core.fig_borrows != 0)
      tb_fail($sformatf("the drain took load pipe 2's port %0d times with idle ports of both parities two cycles in three",
                        core.fig_borrows));
  endtask

  task automatic test_workload_forward();
    core.reissue_sa = 1'b1;
    core.reissue_sd = 1'b1;
    core.reissue_ld = 1'b1;
    say("every load forwards, from stores of either parity");
    forward_window(GEN_FORWARD, "random parity");
    say("every load forwards from an even entry");
    forward_window(GEN_FORWARD_EVEN, "even entries");
    forward_pattern_window();
    core.gen_mode = GEN_OFF;
    core.reissue_sa = 1'b0;
    core.reissue_sd = 1'b0;
    core.reissue_ld = 1'b0;
    run_until_idle(2000);
    $display("workload_forward drains %0d window %0d", core.drains_total, cycle);
    if (core.violations_seen != 0) tb_fail("the workload raised violations");
  endtask

  task automatic test_random();
    int length;
    core.gen_mode = GEN_RANDOM;
    core.pool_words = $urandom_range(3, 8);
    core.flush_permille = $urandom_range(2, 8);
    core.dc_mode = DC_RANDOM;
    core.dc_pct = $urandom_range(60, 95);
    core.reissue_ld = $urandom_range(0, 1);
    core.reissue_sa = $urandom_range(0, 1);
    core.reissue_sd = $urandom_range(0, 1);
    core.dual_sa_permille = 40;
    length = 2500;
    say($sformatf("random mix of %0d cycles over %0d words, flush rate %0d per mille", length, core.pool_words,
                  core.flush_permille));
    while (cycle < length) begin
      step();
      if (cycle % 50 == 0) begin
        core.commit_max = $urandom_range(0, 4);
        core.group_max = $urandom_range(1, 4);
      end
      if (cycle % 300 == 0) begin
        void'(rp_post(1'b0, $urandom_range(1, 7), 0, 0));
        say($sformatf("%0d commits, %0d violations, %0d flushes", core.commits_total, core.violations_seen,
                      core.flushes_sent));
      end
    end
    core.gen_mode = GEN_OFF;
    core.flush_permille = 0;
    core.commit_max = 4;
    core.group_max = 4;
    core.dc_mode = DC_ALWAYS;
    run_until_idle(3000);
    rp_wait(2000);
    for (int r = 1; r < 8; r++) void'(rp_post(1'b0, r, 0, 0));
    rp_wait(4000);
  endtask

  task automatic test_forward();
    core_op s1;
    core_op s2;
    core_op s3;
    core_op l1;
    core_op l2;
    core_op l3;
    bit [45:0] spc;
    bit [45:0] lpc;
    spc = pc_bank(3, 10);
    lpc = pc_bank(4, 10);

    for (int pass = 0; pass < 3; pass++) begin
      bit [44:0] base;
      base = 45'h0100_0000 + 45'(pass * 64);
      if (pass == 1) begin
        say("SQ positions across the wrap");
        pad_sq_to(D - 2);
      end
      if (pass == 2) begin
        say("SQ and LQ positions across the wrap, one entry later");
        pad_sq_to(D - 1);
        pad_lq_to(D - 2);
      end

      say("one store supplies every byte");
      s1 = store_op(spc, base + 1, 8'h0f, "S");
      l1 = load_op(lpc, base + 1, 8'h0f, "full match");
      s1.group_start = 1'b1;
      l1.ld_delay = 3;
      l1.expect_first = EXPECT_FORWARD;
      l1.expect_mask = 8'h0f;
      core.push(s1);
      core.push(l1);
      run_until_idle(400);

      say("partial overlap");
      s1 = store_op(spc, base + 2, 8'h0f, "S");
      l1 = load_op(lpc, base + 2, 8'h3c, "partial overlap");
      s1.group_start = 1'b1;
      l1.ld_delay = 3;
      l1.expect_first = EXPECT_FORWARD;
      l1.expect_mask = 8'h0c;
      core.push(s1);
      core.push(l1);
      run_until_idle(400);

      say("two stores with different bytes");
      s1 = store_op(spc, base + 3, 8'h0f, "S1");
      s2 = store_op(spc, base + 3, 8'hf0, "S2");
      l1 = load_op(lpc, base + 3, 8'hff, "two stores");
      l2 = load_op(lpc, base + 3, 8'h0f, "low half");
      l3 = load_op(lpc, base + 3, 8'hf0, "high half");
      s1.group_start = 1'b1;
      l1.ld_delay = 3;
      l2.ld_delay = 3;
      l3.ld_delay = 3;
      l1.expect_first = EXPECT_REPLAY;
      l2.expect_first = EXPECT_FORWARD;
      l2.expect_mask = 8'h0f;
      l3.expect_first = EXPECT_FORWARD;
      l3.expect_mask = 8'hf0;
      l2.group_start = 1'b1;
      core.push(s1);
      core.push(s2);
      core.push(l1);
      core.push(l2);
      core.push(l3);
      run_until_idle(600);

      say("a younger store covers part of an older one, then a third covers all");
      s1 = store_op(spc, base + 4, 8'hff, "S1");
      s2 = store_op(spc, base + 4, 8'h0f, "S2");
      l1 = load_op(lpc, base + 4, 8'hff, "mixed sources");
      l2 = load_op(lpc, base + 4, 8'hf0, "older store's bytes");
      s1.group_start = 1'b1;
      l1.ld_delay = 3;
      l2.ld_delay = 3;
      l1.expect_first = EXPECT_REPLAY;
      l2.expect_first = EXPECT_FORWARD;
      l2.expect_mask = 8'hf0;
      core.push(s1);
      core.push(s2);
      core.push(l1);
      core.push(l2);
      s3 = store_op(spc, base + 4, 8'hff, "S3");
      l3 = load_op(lpc, base + 4, 8'hff, "youngest covers all");
      s3.group_start = 1'b1;
      l3.ld_delay = 3;
      l3.expect_first = EXPECT_FORWARD;
      l3.expect_mask = 8'hff;
      core.push(s3);
      core.push(l3);
      run_until_idle(600);

      say("data not yet arrived, then arrived");
      s1 = store_op(spc, base + 5, 8'hff, "S");
      l1 = load_op(lpc, base + 5, 8'hff, "data missing");
      s1.group_start = 1'b1;
      s1.sd_delay = 12;
      l1.ld_delay = 3;
      l1.expect_first = EXPECT_REPLAY;
      core.push(s1);
      core.push(l1);
      run_until_idle(400);

      say("store data and the load in one cycle");
      s1 = store_op(spc, base + 6, 8'hff, "S");
      l1 = load_op(lpc, base + 6, 8'hff, "data in the same cycle");
      s1.group_start = 1'b1;
      s1.sd_delay = 4;
      l1.ld_delay = 4;
      l1.expect_first = EXPECT_FORWARD;
      l1.expect_mask = 8'hff;
      core.push(s1);
      core.push(l1);
      run_until_idle(400);

      say("a store after the load is ignored");
      l1 = load_op(lpc, base + 7, 8'hff, "older load");
      s1 = store_op(spc, base + 7, 8'hff, "younger store");
      l1.group_start = 1'b1;
      l1.ld_delay = 3;
      l1.expect_first = EXPECT_NONE;
      core.push(l1);
      core.push(s1);
      run_until_idle(400);

      say("another word, and bytes that do not overlap");
      s1 = store_op(spc, base + 8, 8'h0f, "S");
      l1 = load_op(lpc, base + 9, 8'h0f, "other word");
      l2 = load_op(lpc, base + 8, 8'hf0, "other bytes");
      s1.group_start = 1'b1;
      l1.ld_delay = 3;
      l2.ld_delay = 3;
      l1.expect_first = EXPECT_NONE;
      l2.expect_first = EXPECT_NONE;
      core.push(s1);
      core.push(l1);
      core.push(l2);
      run_until_idle(400);

      say("three searches of one word in one cycle");
      s1 = store_op(spc, base + 10, 8'hff, "S");
      l1 = load_op(lpc, base + 10, 8'h01, "search 0");
      l2 = load_op(lpc, base + 10, 8'h30, "search 1");
      l3 = load_op(lpc, base + 10, 8'hff, "search 2");
      s1.group_start = 1'b1;
      l1.ld_delay = 3;
      l2.ld_delay = 3;
      l3.ld_delay = 3;
      l1.expect_first = EXPECT_FORWARD;
      l1.expect_mask = 8'h01;
      l2.expect_first = EXPECT_FORWARD;
      l2.expect_mask = 8'h30;
      l3.expect_first = EXPECT_FORWARD;
      l3.expect_mask = 8'hff;
      core.push(s1);
      core.push(l1);
      core.push(l2);
      core.push(l3);
      run_until_idle(400);
    end
  endtask

  task automatic test_violation();
    core_op s1;
    core_op s2;
    core_op l1;
    core_op l2;
    core_op st[8];
    core_op ld[8];
    int seen;
    bit [44:0] a;
    bit [45:0] pc_sa;
    bit [45:0] pc_la;
    bit [45:0] pc_sb;
    bit [45:0] pc_lc;
    bit [45:0] pc_sd;
    bit [45:0] pc_ld;
    rp_access r;
    a = 45'h0200_0000;
    pc_sa = pc_bank(1, 20);
    pc_la = pc_bank(2, 20);
    pc_sb = pc_bank(3, 20);
    pc_lc = pc_bank(4, 20);
    pc_sd = pc_bank(5, 20);
    pc_ld = pc_bank(6, 20);

    say("wait for the reset sweep to end");
    run(150);

    say("younger load searches before the store address");
    train_pair(pc_bank(9, 1), pc_bank(10, 1), a + 1, "basic");

    say("older load, other word and other bytes raise nothing");
    seen = core.violations_seen;
    l1 = load_op(pc_bank(9, 2), a + 2, 8'hff, "older load");
    s1 = store_op(pc_bank(10, 2), a + 2, 8'hff, "younger store");
    l1.group_start = 1'b1;
    s1.sa_delay = 6;
    core.push(l1);
    core.push(s1);
    s2 = store_op(pc_bank(9, 3), a + 3, 8'h0f, "store");
    l1 = load_op(pc_bank(10, 3), a + 4, 8'h0f, "other word");
    l2 = load_op(pc_bank(11, 3), a + 3, 8'hf0, "other bytes");
    s2.group_start = 1'b1;
    s2.sa_delay = 6;
    core.push(s2);
    core.push(l1);
    core.push(l2);
    run_until_idle(400);
    if (core.violations_seen != seen) tb_fail("a violation without an overlapping younger load");

    say("load and store address in one cycle, and one cycle apart");
    seen = core.violations_seen;
    s1 = store_op(pc_bank(9, 5), a + 5, 8'hff, "store");
    l1 = load_op(pc_bank(10, 5), a + 5, 8'hff, "same cycle");
    s1.group_start = 1'b1;
    s1.sa_delay = 3;
    l1.ld_delay = 3;
    core.push(s1);
    core.push(l1);
    run_until_idle(400);
    if (core.violations_seen != seen + 1) tb_fail("same-cycle load and store address raise no violation");
    run(12);
    seen = core.violations_seen;
    s1 = store_op(pc_bank(9, 6), a + 6, 8'hff, "store");
    l1 = load_op(pc_bank(10, 6), a + 6, 8'hff, "one cycle later");
    s1.group_start = 1'b1;
    s1.sa_delay = 3;
    l1.ld_delay = 4;
    l1.expect_first = EXPECT_FORWARD;
    l1.expect_mask = 8'hff;
    core.push(s1);
    core.push(l1);
    run_until_idle(400);
    if (core.violations_seen != seen) tb_fail("a load after the store address raises a violation");

    say("two younger loads, the oldest is reported");
    s1 = store_op(pc_bank(9, 7), a + 7, 8'hff, "store");
    l1 = load_op(pc_bank(10, 7), a + 7, 8'h01, "older load");
    l2 = load_op(pc_bank(11, 7), a + 7, 8'h80, "younger load");
    s1.group_start = 1'b1;
    s1.sa_delay = 6;
    core.push(s1);
    core.push(l1);
    core.push(l2);
    run_until_idle(400);
    run(12);

    say("violations in both store pipes in one cycle");
    s1 = store_op(pc_bank(9, 8), a + 8, 8'hff, "store 0");
    s2 = store_op(pc_bank(10, 8), a + 9, 8'hff, "store 1");
    l1 = load_op(pc_bank(11, 8), a + 9, 8'hff, "older load");
    l2 = load_op(pc_bank(12, 8), a + 8, 8'hff, "younger load");
    s1.group_start = 1'b1;
    s1.sa_delay = 6;
    s2.sa_delay = 6;
    core.push(s1);
    core.push(s2);
    core.push(l1);
    core.push(l2);
    run_until_idle(400);
    run(12);

    say("merge with neither entry valid gives a new set");
    train_pair(pc_sa, pc_la, a + 10, "merge a");
    expect_pair(pc_sa, pc_la, a + 11, 1'b1, "set a");

    say("merge with only the load's entry valid");
    train_pair(pc_sb, pc_la, a + 12, "merge b");
    expect_pair(pc_sb, pc_la, a + 13, 1'b1, "set b");

    say("merge with only the store's entry valid");
    train_pair(pc_sa, pc_lc, a + 14, "merge c");
    expect_pair(pc_sa, pc_lc, a + 15, 1'b1, "set c");

    say("merge with both valid takes the smaller set");
    train_pair(pc_sd, pc_ld, a + 16, "merge d new");
    train_pair(pc_sd, pc_la, a + 17, "merge d");
    expect_pair(pc_sd, pc_la, a + 18, 1'b1, "set d");
    expect_pair(pc_sd, pc_ld, a + 19, 1'b0, "set d old");
    train_pair(pc_sa, pc_ld, a + 20, "merge e");
    expect_pair(pc_sa, pc_ld, a + 21, 1'b1, "set e");

    // S' moves the store PC to the smaller set after S has read the larger one, and S's own merge
    // then writes only the load's entry. No flushes, so that S stays live.
    say("a merge with only the store's entry valid leaves the store's entry as it is");
    train_pair(pc_bank(13, 9), pc_bank(14, 9), a + 23, "smaller set");
    train_pair(pc_bank(15, 9), pc_bank(0, 10), a + 24, "larger set");
    core.flush_on_violation = 1'b0;
    s1 = store_op(pc_bank(15, 9), a + 25, 8'hff, "store S' of the larger set");
    l1 = load_op(pc_bank(14, 9), a + 25, 8'hff, "load of the smaller set");
    s2 = store_op(pc_bank(15, 9), a + 26, 8'hff, "store S of the larger set");
    l2 = load_op(pc_bank(1, 10), a + 26, 8'hff, "untrained load");
    s1.group_start = 1'b1;
    s1.sa_delay = 6;
    l1.ld_delay = 0;
    s2.group_start = 1'b1;
    s2.sa_delay = 20;
    l2.ld_delay = 0;
    core.push(s1);
    core.push(l1);
    core.push(s2);
    core.push(l2);
    run_until_idle(600);
    core.flush_on_violation = 1'b1;
    run(12);
    expect_pair(pc_bank(15, 9), pc_bank(14, 9), a + 27, 1'b1, "store PC in the smaller set");

    say("one load that depends on two store PCs");
    seen = core.violations_seen;
    for (int it = 0; it < 6; it++) begin
      core_op sa;
      core_op sb;
      core_op l;
      sa = store_op(pc_bank(7, 30), a + 22, 8'hff, "store A");
      sb = store_op(pc_bank(8, 30), a + 22, 8'hff, "store B");
      l = load_op(pc_bank(11, 30), a + 22, 8'hff, "load L");
      sa.group_start = 1'b1;
      sa.follow_dep = 1'b1;
      sb.follow_dep = 1'b1;
      l.follow_dep = 1'b1;
      l.ld_delay = 2;
      sa.sa_delay = (it == 0) ? 8 : (it == 1) ? 4 : 14;
      sb.sa_delay = (it == 0) ? 0 : 12;
      core.push(sa);
      core.push(sb);
      core.push(l);
      run_until_idle(600);
      run(12);
      say($sformatf("iteration %0d: %0d violations so far", it, core.violations_seen - seen));
    end
    if (core.violations_seen - seen != 2)
      tb_fail($sformatf("the two-store loop raised %0d violations, expected 2", core.violations_seen - seen));

    say("burst of merges, two a cycle");
    for (int j = 0; j < 8; j++) begin
      st[j] = store_op(pc_bank(j, 40 + j), a + 30 + j, 8'hff, $sformatf("burst store %0d", j));
      st[j].sa_delay = -1;
      core.push(st[j]);
    end
    for (int j = 0; j < 8; j++) begin
      ld[j] = load_op(pc_bank(8 + j, 40 + j), a + 30 + j, 8'hff, $sformatf("burst load %0d", j));
      core.push(ld[j]);
    end
    for (int j = 0; j < 16; j++) begin
      step();
      if (!ld[7].good) j = 0;
    end
    for (int j = 0; j < 8; j++) st[j].sa_at = cycle + 3 + (7 - j) / 2;
    run_until_idle(800);
    r = rp_post(1'b0, REG_MERGE_DROP_COUNT, 0, 0);
    r = rp_post(1'b0, REG_VIOLATION_COUNT, 0, 0);
    rp_wait(1000);

    say("a store set under every set number");
    test_every_set(45'h0210_0000);
  endtask

  // Pair j has its store in bank j % 16 and its load in bank (j + 5) % 16, so that four pairs in a
  // row share no bank, and their rows differ too. 128 merges in a row give each pair its own set.
  function automatic bit [45:0] set_store_pc(int j);
    return pc_bank(j % 16, 64 + 4 * (j / 16) + j % 4);
  endfunction

  function automatic bit [45:0] set_load_pc(int j);
    return pc_bank((j + 5) % 16, 96 + 4 * (j / 16) + j % 4);
  endfunction

  task automatic test_every_set(bit [44:0] a);
    core_op s[4];
    core_op l[4];
    core_op x;
    for (int j = 0; j < 128; j++) train_pair(set_store_pc(j), set_load_pc(j), a + 45'(j), $sformatf("set pair %0d", j));

    say("four stores of four sets in each slot order, then their loads in the next group");
    for (int q = 0; q < 32; q++) begin
      for (int v = 0; v < 4; v++) begin
        for (int k = 0; k < 4; k++) begin
          int j;
          j = 4 * q + (k + v) % 4;
          s[k] = store_op(set_store_pc(j), a + 45'(j), 8'hff, $sformatf("set pair %0d store", j));
          l[k] = load_op(set_load_pc(j), a + 45'h200 + 45'(j), 8'hff, $sformatf("set pair %0d load", j));
          l[k].follow_dep = 1'b1;
          l[k].expect_dep_given = 1'b1;
          l[k].expect_dep = s[k];
        end
        s[0].group_start = 1'b1;
        l[0].group_start = 1'b1;
        for (int k = 0; k < 4; k++) core.push(s[k]);
        for (int k = 0; k < 4; k++) core.push(l[k]);
      end
    end
    run_until_idle(4000);

    say("every drained store has left the LFST");
    for (int q = 0; q < 32; q++) begin
      for (int k = 0; k < 4; k++) begin
        l[k] = load_op(set_load_pc(4 * q + k), a + 45'h200 + 45'(4 * q + k), 8'hff, "load after the drain");
        l[k].group_start = (k == 0);
        l[k].expect_dep_given = 1'b1;
        l[k].expect_dep = null;
        core.push(l[k]);
      end
    end
    run_until_idle(2000);

    say("a flush behind four stores keeps their LFST entries");
    core.refetch = 1'b0;
    for (int q = 0; q < 32; q++) begin
      for (int k = 0; k < 4; k++) begin
        s[k] = store_op(set_store_pc(4 * q + k), a + 45'(4 * q + k), 8'hff, "store before the flush");
        s[k].group_start = (k == 0);
        s[k].hold_commit = 1'b1;
        core.push(s[k]);
      end
      x = load_op(pc_bank(0, 63), a + 45'h400, 8'hff, "squashed load");
      x.group_start = 1'b1;
      core.push(x);
      while (!x.accepted) step();
      run(8);
      core.flush_op = x;
      step();
      for (int k = 0; k < 4; k++) begin
        l[k] = load_op(set_load_pc(4 * q + k), a + 45'h200 + 45'(4 * q + k), 8'hff, "load after the flush");
        l[k].group_start = (k == 0);
        l[k].follow_dep = 1'b1;
        l[k].expect_dep_given = 1'b1;
        l[k].expect_dep = s[k];
        core.push(l[k]);
      end
      wait_dispatch(l[3], 100);
      for (int k = 0; k < 4; k++) s[k].hold_commit = 1'b0;
    end
    run_until_idle(2000);

    // Squashed entries from index 0 to 7 lie past the wrap, less than 16 indexes below the tail
    say("a flush that squashes stores past the wrap clears their LFST entries");
    for (int g = 0; g < 16; g++) begin
      core_op keep;
      core_op first;
      core_op last;
      pad_sq_to(15);
      keep = store_op(pc_bank(14, 100), a + 45'h600, 8'hff, "kept store");
      keep.group_start = 1'b1;
      keep.hold_commit = 1'b1;
      core.push(keep);
      for (int f = 0; f < 28; f++) begin
        x = store_op(pc_bank(14, 101), a + 45'h601 + 45'(f), 8'hff, "squashed filler");
        if (f == 0) first = x;
        core.push(x);
      end
      for (int m = 0; m < 8; m++) begin
        last = store_op(set_store_pc(8 * g + m), a + 45'(8 * g + m), 8'hff, "squashed store past the wrap");
        last.group_start = (m % 4 == 0);
        core.push(last);
      end
      wait_dispatch(last, 400);
      run(8);
      core.flush_op = first;
      step();
      keep.hold_commit = 1'b0;
      for (int f = 0; f < 36; f++) begin
        x = store_op(pc_bank(14, 102), a + 45'h640 + 45'(f), 8'hff, "store in a squashed entry");
        core.push(x);
      end
      for (int m = 0; m < 8; m++) begin
        x = load_op(set_load_pc(8 * g + m), a + 45'h200 + 45'(8 * g + m), 8'hff, "load of a squashed set");
        x.group_start = (m % 4 == 0);
        x.expect_dep_given = 1'b1;
        x.expect_dep = null;
        core.push(x);
      end
      run_until_idle(3000);
    end
    core.refetch = 1'b1;
  endtask

  task automatic test_flush();
    bit [45:0] pc_s;
    bit [45:0] pc_l;
    bit [45:0] pc_y;
    bit [44:0] a;
    a = 45'h0300_0000;
    pc_s = pc_bank(1, 50);
    pc_l = pc_bank(2, 50);
    pc_y = pc_bank(3, 50);
    core.refetch = 1'b0;

    say("wait for the reset sweep to end, then put the store and load PCs in one set");
    run(150);
    train_pair(pc_s, pc_l, a, "train");
    expect_pair(pc_s, pc_l, a + 1, 1'b1, "trained");

    for (int stage = 1; stage <= 6; stage++) begin
      for (int variant = 0; variant < 2; variant++) begin
        core_op s0;
        core_op s;
        core_op other;
        core_op l;
        core_op y;
        int t;
        say($sformatf("flush %0d cycles after the group is at the pins, variant %0d", stage, variant));
        s0 = store_op(pc_s, a + 2, 8'hff, "older store");
        s0.group_start = 1'b1;
        s0.hold_commit = 1'b1;
        core.push(s0);
        wait_dispatch(s0, 100);
        run(2);

        s = store_op(pc_s, a + 3, 8'hff, "squashed store");
        other = load_op(pc_y, a + 4, 8'hff, "squashed load");
        s.group_start = 1'b1;
        core.push(s);
        core.push(other);
        while (!s.accepted) step();
        t = s.accept_cycle;
        while (cycle < t + stage) step();
        core.flush_op = s;
        step();

        // load of the trained set, and a younger store that reuses the squashed position
        if (variant == 0) begin
          l = load_op(pc_l, a + 5, 8'hff, "load after flush");
          y = store_op(pc_y, a + 6, 8'hff, "store at the old position");
          l.group_start = 1'b1;
          l.follow_dep = 1'b1;
          y.group_start = 1'b1;
          y.after_result = l;
          core.push(l);
          core.push(y);
        end else begin
          y = store_op(pc_y, a + 6, 8'hff, "store at the old position");
          l = load_op(pc_l, a + 5, 8'hff, "load after flush");
          y.group_start = 1'b1;
          l.follow_dep = 1'b1;
          y.sa_delay = 10;
          core.push(y);
          core.push(l);
        end
        wait_dispatch(l, 100);
        run(20);
        s0.hold_commit = 1'b0;
        run_until_idle(600);
      end
    end

    say("late requests of squashed operations in the two cycles of a flush");
    for (int trial = 0; trial < 3; trial++) begin
      core_op z;
      core_op s;
      core_op q;
      core_op y;
      core_op n;
      core_op v1;
      core_op v2;
      bit [44:0] b;
      b = a + 16 + 8 * trial;
      z = store_op(pc_bank(4, 60), b, 8'hff, "old store, late address");
      z.group_start = 1'b1;
      z.sa_delay = 40;
      s = store_op(pc_bank(5, 60), b + 1, 8'hff, "squashed store");
      q = load_op(pc_bank(6, 60), b, 8'hff, "squashed load");
      s.sd_delay = 0;
      core.push(z);
      core.push(s);
      core.push(q);
      wait_dispatch(s, 100);
      run(1 + trial);
      core.late_requests = 1'b1;
      core.flush_op = s;
      step();
      step();
      y = store_op(pc_bank(7, 60), b + 2, 8'hff, "store in the reused entry");
      n = load_op(pc_bank(8, 60), b + 3, 8'hff, "load in the reused entry");
      v1 = load_op(pc_bank(9, 60), b + 1, 8'hff, "load of the late address");
      v2 = load_op(pc_bank(10, 60), b + 2, 8'hff, "load before the data");
      y.group_start = 1'b1;
      y.sa_delay = 4;
      y.sd_delay = 16;
      n.ld_delay = 50;
      v1.ld_delay = 0;
      v1.expect_first = EXPECT_NONE;
      v2.ld_delay = 8;
      v2.expect_first = EXPECT_REPLAY;
      core.push(y);
      core.push(n);
      core.push(v1);
      core.push(v2);
      step();
      core.late_requests = 1'b0;
      run_until_idle(800);
    end
  endtask

  task automatic fill(int stores, int loads);
    for (int j = 0; j < stores; j++) begin
      core_op s;
      s = store_op(pc_bank(13, 70), 45'h0400_0000 + 45'(core.store_counter++), 8'hff, "fill store");
      s.group_start = (j % 4 == 0);
      core.push(s);
    end
    for (int j = 0; j < loads; j++) begin
      core_op l;
      l = load_op(pc_bank(14, 70), 45'h0410_0000 + 45'(j), 8'hff, "fill load");
      l.group_start = (j % 4 == 0);
      l.ld_delay = -1;
      core.push(l);
    end
  endtask

  task automatic expect_ready(bit value, string what);
    keep_alive(12);
    if (rn_ready !== value) tb_fail($sformatf("%s: rn_ready is %b, expected %b", what, rn_ready, value));
    else say($sformatf("%s: rn_ready %b as expected", what, value));
  endtask

  task automatic drain_one();
    core.dc_override = 1;
    keep_alive(1);
    core.dc_override = 0;
    keep_alive(6);
  endtask

  task automatic release_loads(int n);
    int done;
    done = 0;
    foreach (core.rob[j]) begin
      if (done >= n) break;
      if (!core.rob[j].is_store && core.rob[j].ld_delay < 0) begin
        core.rob[j].ld_delay = 0;
        done++;
      end
    end
    keep_alive(12);
  endtask

  // Commit one to four loads in one cycle with the LQ full, then reuse the freed entries
  task automatic lq_commit_bursts();
    int sizes[10] = '{3, 4, 1, 4, 3, 1, 2, 3, 4, 1};
    int freed;
    int retired_before;
    int seen;
    bit [44:0] a;
    say($sformatf("commit bursts of one to four loads with the LQ full, %0d bursts", $size(sizes)));
    core.rename_en = 1'b0;
    freed = 0;
    foreach (sizes[j]) begin
      core.commit_en = 1'b0;
      release_loads(sizes[j]);
      keep_alive(4);
      core.commit_en = 1'b1;
      retired_before = core.commits_total;
      keep_alive(1);
      if (core.commits_total - retired_before != sizes[j])
        tb_fail($sformatf("burst %0d retired %0d loads in one cycle, expected %0d", j, core.commits_total - retired_before,
                          sizes[j]));
      freed += sizes[j];
      keep_alive(2);
    end
    if (model.lq_used() != D - freed)
      tb_fail($sformatf("LQ holds %0d entries after the bursts, expected %0d", model.lq_used(), D - freed));

    // Stores on the words of the retired loads, with a younger load of each word in a freed entry
    seen = core.violations_seen;
    a = 45'h0410_0000;
    for (int j = 0; j < 6; j++) begin
      core_op st;
      core_op ld;
      st = store_op(pc_bank(13, 71), a + 45'(j), 8'hff, "store on a retired load's word");
      st.sa_delay = 8;
      st.group_start = 1'b1;
      ld = load_op(pc_bank(14, 72 + j), a + 45'(j), 8'h0f, "load in a freed entry");
      ld.ld_delay = 0;
      core.push(st);
      core.push(ld);
    end
    for (int j = 0; j < 8; j++) begin
      core_op ld;
      ld = load_op(pc_bank(14, 80), a + 45'(freed + j), 8'hff, "load on a held load's word");
      ld.group_start = (j % 4 == 0);
      core.push(ld);
    end
    core.rename_en = 1'b1;
    keep_alive(300);
    say($sformatf("commit bursts done: %0d loads retired in bursts, 20 loads and 6 stores in the freed entries, %0d violations",
                  freed, core.violations_seen - seen));
  endtask

  // Entries taken after each recent cycle, by the reference model's queues and the rule's free times
  bit sq_taken_at[32][D];
  bit lq_taken_at[32][D];
  bit sq_given[D];
  bit lq_given[D];
  m_op lq_last_live[$];
  int entries_given;

  function automatic void note_taken();
    int slot;
    slot = cycle % 32;
    for (int j = 0; j < D; j++) begin
      sq_taken_at[slot][j] = 1'b0;
      lq_taken_at[slot][j] = 1'b0;
    end
    foreach (model.sq_live[j])
      if (!(model.sq_live[j].drained && model.sq_live[j].drain_cycle + 4 <= cycle - 1))
        sq_taken_at[slot][model.sq_live[j].serial % D] = 1'b1;
    foreach (model.lq_live[j]) lq_taken_at[slot][model.lq_live[j].serial % D] = 1'b1;
    foreach (lq_last_live[j])
      if (lq_last_live[j].committed && lq_last_live[j].commit_cycle == cycle - 1)
        lq_taken_at[slot][lq_last_live[j].serial % D] = 1'b1;
    lq_last_live = model.lq_live;
  endfunction

  // Check the positions in this cycle's responses against the entries taken before their group
  function automatic void check_given(core_op ops[$]);
    int group_cycle;
    group_cycle = cycle - 5;
    foreach (ops[j]) begin
      int index;
      string queue;
      bit taken;
      if (!ops[j].accepted || ops[j].accept_cycle != group_cycle) continue;
      if (rn_resp_valid[ops[j].slot] !== 1'b1) begin
        tb_fail($sformatf("no rename response in slot %0d for the group of cycle %0d", ops[j].slot, group_cycle));
        continue;
      end
      if (ops[j].is_store) begin
        index = int'(rn_resp_sq_pos[P*ops[j].slot +: I]);
        queue = "SQ";
        taken = (index < D) ? (sq_taken_at[group_cycle % 32][index] || sq_given[index]) : 1'b1;
        if (index < D) sq_given[index] = 1'b1;
      end else begin
        index = int'(rn_resp_lq_pos[P*ops[j].slot +: I]);
        queue = "LQ";
        taken = (index < D) ? (lq_taken_at[group_cycle % 32][index] || lq_given[index]) : 1'b1;
        if (index < D) lq_given[index] = 1'b1;
      end
      entries_given++;
      if (taken) tb_fail($sformatf("the group of cycle %0d was given %s entry %0d, which was taken", group_cycle, queue, index));
    end
  endfunction

  // Step once, noting the entries taken and checking the entries given
  task automatic step_given(core_op ops[$]);
    note_taken();
    check_given(ops);
    step();
  endtask

  function automatic void clear_given();
    foreach (sq_given[j]) begin
      sq_given[j] = 1'b0;
      lq_given[j] = 1'b0;
    end
    entries_given = 0;
  endfunction

  // Three groups of four stores in consecutive cycles, down to the threshold, with a drain free
  // at the end of each. Ten entries are left, so the third group goes only because the frees
  // at the end of the first two cycles count.
  task automatic ready_groups_sq();
    core_op ops[$];
    int start;
    int drains;
    bit [3:0] ready;
    say("three groups of four stores in consecutive cycles with a drain free in each cycle");
    core.dc_mode = DC_HOLD;
    core.dc_override = -1;
    fill(D - 10, 0);
    keep_alive(40);
    if (model.sq_used() != D - 10) tb_fail($sformatf("SQ holds %0d entries, expected %0d", model.sq_used(), D - 10));
    core.rename_en = 1'b0;
    fill(12, 0);
    ops = core.fetch;
    clear_given();

    // Take three stores at the drain in consecutive cycles, so their frees fall in the group cycles
    start = cycle;
    drains = core.drains_total;
    core.dc_override = 1;
    repeat (3) step_given(ops);
    core.dc_override = 0;
    step_given(ops);
    core.rename_en = 1'b1;
    for (int k = 3; k >= 0; k--) begin
      ready[k] = (rn_ready === 1'b1);
      step_given(ops);
    end
    repeat (8) step_given(ops);

    if (core.drains_total - drains != 3) tb_fail($sformatf("%0d drain handshakes, expected 3", core.drains_total - drains));
    for (int g = 0; g < 3; g++)
      if (!ops[4 * g].accepted || ops[4 * g].accept_cycle != start + 4 + g)
        tb_fail($sformatf("store group %0d transferred in cycle %0d, expected %0d", g, ops[4 * g].accept_cycle, start + 4 + g));
    if (ready != 4'b1110) tb_fail($sformatf("rn_ready %b in cycles %0d to %0d, expected 1110", ready, start + 4, start + 7));
    if (entries_given != 12) tb_fail($sformatf("%0d SQ entries given, expected 12", entries_given));
    if (model.sq_used() != D - 1) tb_fail($sformatf("SQ holds %0d entries, expected %0d", model.sq_used(), D - 1));
    say($sformatf("handshakes in cycles %0d to %0d, groups in %0d to %0d, rn_ready %b in %0d to %0d, %0d entries given, none taken before",
                  start, start + 2, start + 4, start + 6, ready, start + 4, start + 7, entries_given));
    core.dc_override = -1;
    core.dc_mode = DC_ALWAYS;
    run_until_idle(2000);
  endtask

  // Three groups of four loads in consecutive cycles at the threshold, each cycle with four loads
  // retired in the cycle before, whose entries are free at the end of the group's cycle
  task automatic ready_groups_lq();
    core_op held[$];
    core_op ops[$];
    int start;
    int retired;
    bit [3:0] ready;
    say("three groups of four loads in consecutive cycles at four entries left with four loads retired in each cycle");
    fill(0, D - 4);
    keep_alive(40);
    if (model.lq_used() != D - 4) tb_fail($sformatf("LQ holds %0d entries, expected %0d", model.lq_used(), D - 4));
    core.commit_en = 1'b0;
    release_loads(12);
    keep_alive(8);
    core.rename_en = 1'b0;
    fill(0, 12);
    ops = core.fetch;
    clear_given();

    // Retire four loads a cycle from cycle start, with the groups one cycle later
    start = cycle;
    retired = core.commits_total;
    core.commit_en = 1'b1;
    step_given(ops);
    core.rename_en = 1'b1;
    for (int k = 3; k >= 0; k--) begin
      ready[k] = (rn_ready === 1'b1);
      step_given(ops);
    end
    repeat (8) step_given(ops);

    if (core.commits_total - retired != 12) tb_fail($sformatf("%0d loads retired, expected 12", core.commits_total - retired));
    for (int g = 0; g < 3; g++)
      if (!ops[4 * g].accepted || ops[4 * g].accept_cycle != start + 1 + g)
        tb_fail($sformatf("load group %0d transferred in cycle %0d, expected %0d", g, ops[4 * g].accept_cycle, start + 1 + g));
    if (ready != 4'b1111) tb_fail($sformatf("rn_ready %b in cycles %0d to %0d, expected 1111", ready, start + 1, start + 4));
    if (entries_given != 12) tb_fail($sformatf("%0d LQ entries given, expected 12", entries_given));
    if (model.lq_used() != D - 4) tb_fail($sformatf("LQ holds %0d entries, expected %0d", model.lq_used(), D - 4));
    say($sformatf("retirements in cycles %0d to %0d, groups in %0d to %0d, rn_ready %b in %0d to %0d, %0d entries given, none taken before",
                  start, start + 2, start + 1, start + 3, ready, start + 1, start + 4, entries_given));
    release_loads(D + 8);
    run_until_idle(2000);
  endtask

  task automatic test_full();
    core_op single;
    core_op quad;
    say($sformatf("fill the SQ to four entries left of %0d with the drain held", D));
    core.dc_mode = DC_HOLD;
    core.dc_override = -1;
    fill(D - 4, 0);
    keep_alive(40);
    if (model.sq_used() != D - 4) tb_fail($sformatf("SQ holds %0d entries, expected %0d", model.sq_used(), D - 4));
    expect_ready(1'b1, "four SQ entries left");

    say("one more store leaves three");
    fill(1, 0);
    keep_alive(20);
    if (model.sq_used() != D - 3) tb_fail($sformatf("SQ holds %0d entries, expected %0d", model.sq_used(), D - 3));
    expect_ready(1'b0, "three SQ entries left");
    fill(4, 0);
    keep_alive(30);
    if (model.sq_used() != D - 3) tb_fail("a group was accepted with three SQ entries left");

    say("one drain leaves four, and the waiting group fills the SQ to the last entry");
    core.dc_override = 0;
    drain_one();
    keep_alive(4);
    if (model.sq_used() != D) tb_fail($sformatf("SQ holds %0d entries, expected all %0d", model.sq_used(), D));
    if (rn_ready !== 1'b0) tb_fail("rn_ready is 1 with no SQ entry free");

    // Drains start while the last stores still commit.
    say("single drains with the SQ full");
    keep_alive(4);
    for (int j = 0; j < 3; j++) drain_one();
    expect_ready(1'b0, "three SQ entries free");

    // The second drain frees its entry at the end of the first group's cycle, so the groups go in consecutive cycles.
    say("two drains in consecutive cycles: two groups in consecutive cycles fill the SQ to the last entry");
    fill(1, 0);
    fill(4, 0);
    single = core.fetch[0];
    quad = core.fetch[1];
    core.dc_override = 1;
    keep_alive(2);
    core.dc_override = 0;
    keep_alive(12);
    if (!single.accepted || !quad.accepted || quad.accept_cycle != single.accept_cycle + 1)
      tb_fail($sformatf("groups of one and four stores transferred in cycles %0d and %0d, expected consecutive cycles",
                        single.accept_cycle, quad.accept_cycle));
    if (model.sq_used() != D) tb_fail($sformatf("SQ holds %0d entries, expected all %0d", model.sq_used(), D));
    expect_ready(1'b0, "no SQ entry free after two groups");

    say("drain everything");
    core.dc_override = -1;
    core.dc_mode = DC_ALWAYS;
    run_until_idle(2000);

    say("a full SQ, with its first drain 6 to 14 cycles after the last group");
    for (int offset = 6; offset <= 14; offset++) begin
      core_op last;
      core.dc_mode = DC_HOLD;
      fill(D % 4, 0);
      fill(D - D % 4, 0);
      last = core.fetch[$];
      while (!last.accepted) keep_alive(1);
      while (cycle < last.accept_cycle + offset) keep_alive(1);
      if (model.sq_used() != D) tb_fail($sformatf("SQ holds %0d entries, expected all %0d", model.sq_used(), D));
      for (int j = 0; j < 3; j++) begin
        core.dc_override = 1;
        keep_alive(1);
        core.dc_override = 0;
        keep_alive(1 + j);
      end
      core.dc_override = -1;
      core.dc_mode = DC_ALWAYS;
      run_until_idle(1000);
    end

    ready_groups_sq();

    say("fill the LQ to four and then three entries left");
    fill(0, D - 4);
    keep_alive(40);
    expect_ready(1'b1, "four LQ entries left");
    fill(0, 1);
    keep_alive(20);
    expect_ready(1'b0, "three LQ entries left");
    fill(0, 4);
    keep_alive(30);
    if (model.lq_used() != D - 3) tb_fail("a group was accepted with three LQ entries left");
    say("one retired load leaves four, and the waiting group fills the LQ to the last entry");
    release_loads(1);
    keep_alive(20);
    if (model.lq_used() != D) tb_fail($sformatf("LQ holds %0d entries, expected all %0d", model.lq_used(), D));
    expect_ready(1'b0, "no LQ entry free");
    release_loads(3);
    keep_alive(12);
    if (rn_ready !== 1'b0) tb_fail("rn_ready is 1 with three LQ entries left");

    // Two loads retired in one cycle leave five entries after the next cycle, so a group of one
    // and a group of four go in consecutive cycles.
    say("two loads retired together: two groups in consecutive cycles fill the LQ to the last entry");
    core.commit_en = 1'b0;
    release_loads(2);
    fill(0, 1);
    fill(0, 4);
    single = core.fetch[0];
    quad = core.fetch[1];
    core.commit_en = 1'b1;
    keep_alive(20);
    if (!single.accepted || !quad.accepted || quad.accept_cycle != single.accept_cycle + 1)
      tb_fail($sformatf("groups of one and four loads transferred in cycles %0d and %0d, expected consecutive cycles",
                        single.accept_cycle, quad.accept_cycle));
    if (model.lq_used() != D) tb_fail($sformatf("LQ holds %0d entries, expected all %0d", model.lq_used(), D));
    expect_ready(1'b0, "no LQ entry free after two groups");
    lq_commit_bursts();
    release_loads(D + 8);
    run_until_idle(2000);

    ready_groups_lq();

    say("both queues near full with the head in the middle");
    fill(D / 2, 0);
    run_until_idle(2000);
    core.dc_mode = DC_HOLD;
    fill(D - 4, D - 4);
    keep_alive(60);
    expect_ready(1'b1, "four entries left in both queues");
    fill(0, 1);
    keep_alive(20);
    expect_ready(1'b0, "three LQ entries left, four SQ entries");
    release_loads(1);
    keep_alive(8);
    expect_ready(1'b1, "four entries left in both queues after a retired load");
    fill(1, 0);
    keep_alive(20);
    expect_ready(1'b0, "three SQ entries left, four LQ entries");
    core.dc_mode = DC_ALWAYS;
    release_loads(D + 8);
    run_until_idle(3000);
  endtask

  // Rename a store alone, so that slot 1 is invalid with random fields, and give the next SQ entry to a
  // store with a prediction, whose merge and drain read that prediction back
  task automatic invalid_slot_cases(bit [45:0] store_pc, bit [45:0] load_pc, bit [44:0] a);
    int cases;
    cases = 8;
    say($sformatf("a store alone in its group with slot 1 invalid, then a predicted store in the next entry, %0d cases",
                  cases));
    for (int j = 0; j < cases; j++) begin
      core_op lone;
      core_op st;
      core_op ld;
      idle_store_set = (j % 2 == 0);
      lone = store_op(pc_bank(9, 20 + j), a + 45'(4 * j), 8'hff, "store alone in its group");
      lone.group_start = 1'b1;
      core.push(lone);
      while (!lone.accepted) keep_alive(1);
      keep_alive(1);
      idle_store_set = 1'b0;
      keep_alive(j % 4);

      st = store_op(store_pc, a + 45'(4 * j + 1), 8'hff, "predicted store in the next entry");
      st.group_start = 1'b1;
      st.sa_delay = 6;
      ld = load_op(pc_bank(10, 30 + j), a + 45'(4 * j + 1), 8'h0f, "untrained load before the address");
      ld.ld_delay = 0;
      core.push(st);
      core.push(ld);
      run_until_idle(400);
      run(12);

      load_without_store(load_pc, a + 45'(4 * j + 2), "load of the set after the drain");
      expect_pair(store_pc, pc_bank(10, 30 + j), a + 45'(4 * j + 3), 1'b1, "load merged through the next entry");
    end

    say("a predicted store in slot 1 killed in rename, then its entry reused, 4 cases");
    core.refetch = 1'b0;
    for (int j = 0; j < 4; j++) begin
      core_op head;
      core_op st;
      core_op reuse;
      head = load_op(pc_bank(11, 40 + j), a + 45'(64 + 4 * j), 8'h0f, "load in slot 0");
      head.group_start = 1'b1;
      st = store_op(store_pc, a + 45'(65 + 4 * j), 8'hff, "predicted store in slot 1");
      core.push(head);
      core.push(st);
      while (!st.accepted) keep_alive(1);
      while (cycle < st.accept_cycle + 1 + j % 2) keep_alive(1);
      core.flush_op = st;
      keep_alive(1);
      run_until_idle(400);

      reuse = store_op(pc_bank(12, 40 + j), a + 45'(66 + 4 * j), 8'hff, "untrained store in the squashed entry");
      reuse.group_start = 1'b1;
      core.push(reuse);
      run_until_idle(400);
      run(12);
      load_without_store(load_pc, a + 45'(67 + 4 * j), "load of the set after the reuse");
    end
    core.refetch = 1'b1;
    say("slot 1 cases done: 8 with slot 1 invalid, 4 with slot 1 killed");
  endtask

  // A load must leave the LFST as it is in every slot. Had it set its own entry, that entry would hold
  // its SQ position, which the untrained store of the next group then takes.
  task automatic slot_set_cases(bit [44:0] a, int last_set);
    int n;
    n = 0;
    say($sformatf("loads and stores of new sets in slots 1 to 3, from set %0d to set %0d", model.set_counter + 1,
                  last_set));
    while (model.set_counter < last_set) begin
      bit [45:0] store_pc;
      bit [45:0] load_pc;
      int set;
      int load_bank;
      bit [44:0] b;
      set = model.set_counter + 1;
      load_bank = (n + 5) % 16;
      store_pc = pc_bank(n % 16, 64 + n);
      load_pc = pc_bank(load_bank, 64 + n);
      b = a + 45'(64 * n);
      train_pair(store_pc, load_pc, b, $sformatf("set %0d", set));
      if (model.set_counter != set || model.counter_unsure) begin
        tb_fail($sformatf("the pair of set %0d made no new set of a known number", set));
        return;
      end

      // Load of the set in slot k, then an untrained store ahead of it in the next group
      for (int k = 1; k < 4; k++) begin
        core_op first[4];
        core_op second[4];
        for (int j = 0; j < k; j++) begin
          first[j] = load_op(pc_bank(load_bank + 1 + j, 62), b + 45'(8 * k + j), 8'h01, "untrained load");
          if (j == 0)
            second[j] = store_op(pc_bank(load_bank + 1, 63), b + 45'(8 * k + 4), 8'hff, "untrained store");
          else
            second[j] = load_op(pc_bank(load_bank + 1 + j, 62), b + 45'(8 * k + 4 + j), 8'h01, "untrained load");
        end
        first[k] = load_op(load_pc, b + 45'(8 * k + 3), 8'h01, $sformatf("set %0d load in slot %0d", set, k));
        second[k] = load_op(load_pc, b + 45'(8 * k + 7), 8'h01,
                            $sformatf("set %0d load in slot %0d behind an untrained store", set, k));
        first[0].group_start = 1'b1;
        second[0].group_start = 1'b1;
        for (int j = 0; j <= k; j++) begin
          first[j].ld_delay = 2;
          second[j].ld_delay = 2;
          first[j].expect_dep_given = 1'b1;
          second[j].expect_dep_given = 1'b1;
        end
        for (int j = 0; j <= k; j++) core.push(first[j]);
        for (int j = 0; j <= k; j++) core.push(second[j]);
      end

      // Store of the set last in slot k, then its load first in the next group
      for (int k = 1; k < 4; k++) begin
        core_op group[4];
        core_op reader;
        for (int j = 0; j < k; j++)
          group[j] = load_op(pc_bank(load_bank + 1 + j, 62), b + 45'(32 + 8 * k + j), 8'h01, "untrained load");
        group[k] = store_op(store_pc, b + 45'(32 + 8 * k + 3), 8'hff, $sformatf("set %0d store in slot %0d", set, k));
        reader = load_op(load_pc, b + 45'(32 + 8 * k + 4), 8'h01, $sformatf("set %0d load after slot %0d", set, k));
        group[0].group_start = 1'b1;
        reader.group_start = 1'b1;
        reader.ld_delay = 2;
        reader.expect_dep_given = 1'b1;
        reader.expect_dep = group[k];
        for (int j = 0; j <= k; j++) core.push(group[j]);
        core.push(reader);
      end
      run_until_idle(800);
      n++;
    end
  endtask

  task automatic test_ssit();
    bit [45:0] s0;
    bit [45:0] s1;
    bit [45:0] s2;
    bit [45:0] l0;
    bit [45:0] l1;
    bit [45:0] l2;
    bit [44:0] a;
    core_op ops[4];
    rp_access r;
    int lo;
    a = 45'h0500_0000;
    s0 = pc_bank(0, 1);
    s1 = pc_bank(0, 2);
    l0 = pc_bank(1, 1);
    l1 = pc_bank(2, 1);
    l2 = pc_bank(0, 3);
    s2 = pc_bank(3, 1);

    say("lookups during the reset sweep predict nothing");
    run(20);
    expect_pair(s0, l0, a, 1'b0, "during the reset sweep");
    run(150);

    say("train three store sets");
    train_pair(s0, l0, a + 1, "pair 0");
    train_pair(s1, l1, a + 2, "pair 1");
    train_pair(s2, l2, a + 3, "pair 2");
    expect_pair(s0, l0, a + 4, 1'b1, "pair 0");
    expect_pair(s1, l1, a + 5, 1'b1, "pair 1");
    expect_pair(s2, l2, a + 6, 1'b1, "pair 2");
    invalid_slot_cases(s0, l0, a + 200);

    say("a store in slot 1 updates the LFST");
    ops[0] = load_op(pc_bank(7, 9), a + 30, 8'h01, "load ahead of S0");
    ops[1] = store_op(s0, a + 31, 8'hff, "S0 in slot 1");
    ops[2] = load_op(l0, a + 31, 8'h01, "L0 in the next group");
    ops[0].group_start = 1'b1;
    ops[2].group_start = 1'b1;
    ops[2].ld_delay = 2;
    ops[2].expect_dep_given = 1'b1;
    ops[2].expect_dep = ops[1];
    for (int j = 0; j < 3; j++) core.push(ops[j]);
    run_until_idle(400);

    say("a store that shares a bank with an older slot predicts nothing and updates nothing");
    ops[0] = store_op(s0, a + 7, 8'hff, "S0");
    ops[1] = store_op(s1, a + 8, 8'hff, "S1 in S0's bank");
    ops[2] = load_op(l0, a + 7, 8'h01, "L0");
    ops[3] = load_op(l1, a + 8, 8'h01, "L1");
    ops[0].group_start = 1'b1;
    ops[2].expect_dep_given = 1'b1;
    ops[2].expect_dep = ops[0];
    ops[3].expect_dep_given = 1'b1;
    ops[3].expect_dep = null;
    foreach (ops[j]) begin
      ops[j].ld_delay = 2;
      core.push(ops[j]);
    end
    run_until_idle(400);

    say("a load that shares a bank with an older slot predicts nothing");
    ops[0] = store_op(s0, a + 9, 8'hff, "S0");
    ops[1] = load_op(l2, a + 9, 8'h01, "L2 in S0's bank");
    ops[2] = store_op(s2, a + 10, 8'hff, "S2");
    ops[3] = load_op(l2, a + 10, 8'h01, "L2 again");
    ops[0].group_start = 1'b1;
    ops[1].expect_dep_given = 1'b1;
    ops[1].expect_dep = null;
    ops[3].expect_dep_given = 1'b1;
    ops[3].expect_dep = null;
    foreach (ops[j]) begin
      ops[j].ld_delay = 2;
      core.push(ops[j]);
    end
    run_until_idle(400);

    say("the load first in the group keeps its prediction");
    ops[0] = store_op(s2, a + 11, 8'hff, "S2");
    ops[0].group_start = 1'b1;
    core.push(ops[0]);
    wait_dispatch(ops[0], 100);
    ops[1] = load_op(l2, a + 11, 8'h01, "L2 first");
    ops[2] = store_op(s0, a + 12, 8'hff, "S0 in L2's bank");
    ops[1].group_start = 1'b1;
    ops[1].expect_dep_given = 1'b1;
    ops[1].expect_dep = ops[0];
    ops[1].ld_delay = 2;
    core.push(ops[1]);
    core.push(ops[2]);
    run_until_idle(400);

    slot_set_cases(a + 45'h1000, 40);

    say("set a short clear period through the register port");
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 700, 0);
    r = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
    r = rp_post(1'b0, REG_SWEEP_COUNT, 0, 0);
    rp_wait(1000);
    expect_pair(s0, l0, a + 13, 1'b1, "before the sweep");

    say("wait for the sweep");
    while (model.sweep_state(cycle + 2) != 1) keep_alive(1);
    expect_pair(s0, l0, a + 14, 1'b0, "during the sweep");
    lo = cycle;
    train_pair(pc_bank(5, 5), pc_bank(6, 5), a + 15, "violation during the sweep");
    if (model.sweep_state(cycle) == 0) say("the sweep ended before the merge; no drop checked");
    while (model.sweep_state(cycle) != 0) keep_alive(1);
    keep_alive(10);

    say("after the sweep every entry is clear, and the merge in the sweep was dropped");
    expect_pair(s0, l0, a + 16, 1'b0, "after the sweep");
    expect_pair(pc_bank(5, 5), pc_bank(6, 5), a + 17, 1'b0, "merge dropped");
    r = rp_post(1'b0, REG_SWEEP_COUNT, 0, 0);
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 0, 0);
    rp_wait(1000);
    train_pair(s0, l0, a + 18, "retrain");
    expect_pair(s0, l0, a + 19, 1'b1, "retrained");
    keep_alive(800);
    expect_pair(s0, l0, a + 20, 1'b1, "no periodic sweep with period 0");
    r = rp_post(1'b0, REG_SWEEP_COUNT, 0, 0);
    rp_wait(1000);

    say("a store set in every bank, with the bank read by the store and by the load");
    for (int b = 0; b < 16; b++) begin
      train_pair(pc_bank(b, 90 + b), pc_bank((b + 5) % 16, 110 + b), a + 40 + 2 * b, $sformatf("bank %0d", b));
      expect_pair(pc_bank(b, 90 + b), pc_bank((b + 5) % 16, 110 + b), a + 41 + 2 * b, 1'b1,
                  $sformatf("bank %0d", b));
    end

    say("untrained entries of every bank predict nothing");
    for (int b = 0; b < 16; b++) begin
      core_op u;
      core_op v;
      u = store_op(pc_bank(b, 60), a + 80 + b, 8'hff, $sformatf("untrained store in bank %0d", b));
      v = load_op(pc_bank(b, 61), a + 100 + b, 8'h01, $sformatf("untrained load in bank %0d", b));
      u.group_start = 1'b1;
      v.group_start = 1'b1;
      v.ld_delay = 2;
      v.expect_dep_given = 1'b1;
      v.expect_dep = null;
      core.push(u);
      core.push(v);
      run_until_idle(400);
    end
  endtask

  task automatic test_regport();
    rp_access r;
    say("reset values of every register");
    keep_alive(120);
    for (int n = 0; n < 8; n++) r = rp_post(1'b0, n, 0, (n == 0) ? 2 : 0);
    rp_wait(3000);

    say("write and read back the clear period");
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 32'h0003_2345, 0);
    r = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 1);
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 0, 0);
    r = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 32'h0003_0000, 0);
    r = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
    rp_wait(3000);

    say("writes to read-only registers end with an error");
    for (int n = 1; n < 8; n++) r = rp_post(1'b1, n, 32'hffff_ffff, 0);
    rp_wait(3000);

    say("counters under traffic");
    core.gen_mode = GEN_RANDOM;
    core.pool_words = 4;
    core.dc_mode = DC_RANDOM;
    core.dc_pct = 80;
    core.reissue_ld = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int n = 1; n < 8; n++) r = rp_post(1'b0, n, 0, round);
      r = rp_post(1'b1, (round % 7) + 1, 0, 0);
      rp_wait(4000);
      say($sformatf("round %0d: %0d commits, %0d violations", round, core.commits_total, core.violations_seen));
    end
    core.gen_mode = GEN_OFF;
    core.dc_mode = DC_ALWAYS;
    run_until_idle(3000);
    keep_alive(20);

    say("counters at rest equal the model");
    for (int n = 0; n < 8; n++) r = rp_post(1'b0, n, 0, 0);
    rp_wait(3000);
    if (rp_err_count != 10) tb_fail($sformatf("%0d accesses ended with rp_err, expected the 10 read-only writes", rp_err_count));

    test_capture();
  endtask

  // Traffic and register accesses with the model's checks. Each access takes about 80 clk cycles in
  // operation, so there only the clear period and two counters are read.
  task automatic checked_traffic(int length, bit every_register);
    rp_access r;
    core.gen_mode = GEN_RANDOM;
    core.pool_words = 4;
    core.dc_mode = DC_RANDOM;
    core.dc_pct = 80;
    core.reissue_ld = 1'b1;
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 32'h0002_0000 + 32'(cycle), 0);
    r = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 1);
    if (every_register) for (int n = 1; n < 8; n++) r = rp_post(1'b0, n, 0, 0);
    keep_alive(length);
    rp_wait(2000);
    core.gen_mode = GEN_OFF;
    core.dc_mode = DC_ALWAYS;
    run_until_idle(3000);
    keep_alive(20);
    if (every_register) begin
      for (int n = 0; n < 8; n++) r = rp_post(1'b0, n, 0, 0);
    end else begin
      r = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
      r = rp_post(1'b0, REG_DRAIN_COUNT, 0, 0);
    end
    rp_wait(2000);
    say($sformatf("%0d commits, %0d drains, %0d violations, %0d register accesses", core.commits_total,
                  core.drains_total, core.violations_seen, rp_done_count));
  endtask

  // Capture on test_clk, entered and left with clk and rp_clk held low and test_mode changed
  // while test_clk is low, so that the clock multiplexers make no edge
  task automatic test_capture();
    say("capture: stop clk and rp_clk low");
    run_until_idle(3000);
    rp_wait(3000);
    hold_clocks = 1'b1;
    wait (rp_clk === 1'b0);
    @(negedge test_clk);

    say("capture: raise test_mode with test_clk low, then both resets on test_clk");
    checking = 1'b0;
    test_mode = 1'b1;
    bench_on_test_clk = 1'b1;
    rp_reset_request = 2;
    garbage = 1'b1;
    reset_core(89);
    garbage = 1'b0;
    checking = 1'b1;
    capture_reset_done = 1'b1;

    say("capture: traffic and register accesses on test_clk");
    keep_alive(150);
    checked_traffic(300, 1'b1);

    say("capture: lower test_mode with test_clk low, restart clk and rp_clk, both resets in their own clocks");
    checking = 1'b0;
    rp_enable = 1'b0;
    capture_reset_done = 1'b0;
    test_mode = 1'b0;
    bench_on_test_clk = 1'b0;
    hold_clocks = 1'b0;
    reset_both_clocks();
    checking = 1'b1;
    rp_enable = 1'b1;

    say("operation after capture");
    keep_alive(150);
    checked_traffic(200, 1'b0);
  endtask

  // Searches that keep LOAD_COUNT moving
  task automatic start_traffic();
    core.gen_mode = GEN_WORKLOAD;
    core.reissue_ld = 1'b1;
  endtask

  task automatic test_reset();
    rp_access r;
    rp_access second;
    int k0;

    say("rst_n alone in mid-traffic, with a register read across it");
    core.gen_mode = GEN_RANDOM;
    core.dc_mode = DC_RANDOM;
    run(300);
    r = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
    run(20);
    garbage = 1'b1;
    reset_core(89);
    garbage = 1'b0;
    r = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
    run(300);
    rp_wait(2000);

    say("rp_rst_n alone in mid-access, then an access in the first cycle after it");
    r = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
    while (rp_state == 0) step();
    run(30);
    rp_reset_request = 2;
    r = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
    r = rp_post(1'b0, REG_DRAIN_COUNT, 0, 0);
    rp_wait(2000);
    run(50);

    say("both resets together at their minimum length");
    r = rp_post(1'b0, REG_FORWARD_COUNT, 0, 0);
    while (rp_state == 0) step();
    rp_reset_request = 2;
    garbage = 1'b1;
    reset_core(89);
    garbage = 1'b0;
    r = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
    run(200);
    rp_wait(2000);

    say("a clear-period write pending when rst_n starts");
    core.gen_mode = GEN_OFF;
    run_until_idle(2000);
    r = rp_post(1'b1, REG_CLEAR_PERIOD, 300, 0);
    while (rp_state == 0) step();
    run(4);
    reset_core(89);
    keep_alive(150);
    r = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
    rp_wait(2000);
    keep_alive(400);
    r = rp_post(1'b0, REG_SWEEP_COUNT, 0, 0);
    rp_wait(2000);

    say("a minimum rst_n started in each clk cycle of the 40 ns after rp_ack rises on a read");
    start_traffic();
    for (int offset = 0; offset < 42; offset++) begin
      run(30);
      r = rp_post(1'b0, REG_LOAD_COUNT, 0, 1);
      second = rp_post(1'b0, REG_LOAD_COUNT, 0, 0);
      k0 = rp_ack_rise_cycle;
      while (rp_ack_rise_cycle == k0) begin
        core.progress_cycle = cycle;
        step();
      end
      while (cycle < rp_ack_rise_cycle + offset) step();
      reset_core(89);
      rp_wait(2000);
      if (offset % 8 == 0)
        say($sformatf("offset %0d: first read %s, second %s", offset, (r.err === 1'b1) ? "error" : "data",
                      (second.err === 1'b1) ? "error" : "data"));
    end
    core.gen_mode = GEN_OFF;
    core.reissue_ld = 1'b0;
    run_until_idle(2000);

    test_reset_transfer();

    say("requests for free entries after a reset leave no trace");
    test_free_entries(45'h0073_0000);
  endtask

  // Resets in each cycle of a register access
  int rp_rises = 0;
  int reset_cases = 0;
  int reset_errors = 0;
  int reset_phase_misses = 0;

  task automatic count_rp_rises();
    forever begin
      @(posedge rp_clk);
      rp_rises++;
    end
  endtask

  // Start rst_n core_at clk cycles and rp_rst_n port_at rp_clk cycles after the rp_req of an access
  // rises (-1 for none), then post the accesses that follow a register-port reset.
  task automatic reset_across(rp_access target, int core_at, int port_at, bit [31:0] value, output rp_access again,
                              output rp_access check);
    int start;
    int rises;
    int core_left;
    bit core_wanted;
    bit port_wanted;
    while (rp_current != target || rp_state == 0) begin
      core.progress_cycle = cycle;
      step();
    end
    start = target.req_cycle;
    rises = rp_rises;
    core_wanted = (core_at >= 0);
    port_wanted = (port_at >= 0);
    core_left = 0;
    while (core_wanted || port_wanted || core_left > 0) begin
      if (core_wanted && cycle >= start + core_at) begin
        rst_ctl = 1'b0;
        core.reset();
        garbage = 1'b1;
        core_left = 89;
        core_wanted = 1'b0;
      end
      if (port_wanted && rp_rises >= rises + port_at) begin
        rp_reset_request = 2;
        port_wanted = 1'b0;
        if (core_at < 0) begin
          if (target.write) again = rp_post(1'b1, REG_CLEAR_PERIOD, value ^ 32'h00ff_0000, 0);
          check = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
        end
      end
      core.progress_cycle = cycle;
      step();
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0) begin
          rst_ctl = 1'b1;
          garbage = 1'b0;
        end
      end
    end
    while (rp_reset_request > 0 || rp_rst_n !== 1'b1) begin
      core.progress_cycle = cycle;
      step();
    end
  endtask

  // Times of the first edges that sample each reset in a reset case
  bit reset_edges_armed = 1'b0;
  longint core_reset_seen_ps = -1;
  longint port_reset_seen_ps = -1;

  always @(posedge clk)
    if (reset_edges_armed && core_reset_seen_ps < 0 && rst_n === 1'b0) core_reset_seen_ps = now_ps();

  always @(posedge rp_clk)
    if (reset_edges_armed && port_reset_seen_ps < 0 && rp_rst_n === 1'b0) port_reset_seen_ps = now_ps();

  // Rising edges of rp_clk from the one that a reset case aligns to the first one at or after the clk
  // edge that first samples rst_n, or, without rst_n, the first one that samples rp_rst_n. The target
  // access rises half an rp_clk period after the aligned edge, on a clk cycle that the phase sets.
  function automatic int reset_case_edges(int core_at, int port_at, int aligned_phase);
    int period;
    int rp_period;
    int to_count;
    int span;
    if (core_at < 0) return port_at + 1;
    period = int'(clk_period_ns * 1000.0);
    rp_period = int'(rp_period_ns * 1000.0);
    to_count = ((-(period / 2 + aligned_phase + rp_period / 2)) % period + period) % period;
    span = rp_period / 2 + to_count + period * (core_at - 1) + period / 2;
    return (span + rp_period - 1) / rp_period;
  endfunction

  // A case passes when its edge comes within RESET_PHASE_TOLERANCE_PS of its phase. The times are
  // whole ps, and one rp_clk edge miscounted in the drift below moves the edge by 8 ps, so the
  // tolerance is half of that. The plusarg reset_phase_skew shifts every case off its phase.
  localparam int RESET_PHASE_TOLERANCE_PS = 4;
  int reset_phase_skew_ps = 0;

  function automatic int reset_case_target(int point);
    return point * int'(clk_period_ns * 1000.0) / 4;
  endfunction

  // Align rp_clk so that its edge of the case comes at one of four phases spread over a clk period.
  // rp_clk gains rp_period mod period (8 ps) on clk in every rp_clk cycle, so the aligned edge comes
  // that much earlier for each edge up to the one of the case.
  task automatic align_reset_case(int core_at, int port_at, int point);
    int period;
    int drift;
    int phase;
    int edges;
    period = int'(clk_period_ns * 1000.0);
    drift = int'(rp_period_ns * 1000.0) % period;
    phase = ((reset_case_target(point) + reset_phase_skew_ps) % period + period) % period;
    edges = 0;
    repeat (3) edges = reset_case_edges(core_at, port_at, ((phase - drift * edges) % period + period) % period);
    rp_align_ps = ((phase - drift * edges) % period + period) % period;
    while (rp_align_ps >= 0) begin
      core.progress_cycle = cycle;
      step();
    end
    core_reset_seen_ps = -1;
    port_reset_seen_ps = -1;
    reset_edges_armed = 1'b1;
  endtask

  // Phase of the edge of the case as it came
  function automatic int reset_case_phase(int core_at);
    longint rp_period;
    longint edge_ps;
    reset_edges_armed = 1'b0;
    if (core_at < 0) return (port_reset_seen_ps < 0) ? -1 : clk_phase_ps(port_reset_seen_ps);
    if (core_reset_seen_ps < 0) return -1;
    rp_period = longint'(rp_period_ns * 1000.0);
    edge_ps = rp_aligned_at_ps + rp_period * ((core_reset_seen_ps - rp_aligned_at_ps + rp_period - 1) / rp_period);
    return clk_phase_ps(edge_ps);
  endfunction

  // One access with resets at the given points, then the accesses that show its outcome
  task automatic reset_case(bit write, int core_at, int port_at);
    rp_access target;
    rp_access again;
    rp_access check;
    bit [31:0] value;
    string name;
    string outcome;
    int point;
    int phase;
    int period;
    int off;
    value = 32'h0100_0000 | 32'(reset_cases);
    name = $sformatf("%s with rst_n at clk cycle %0d and rp_rst_n at rp_clk cycle %0d", write ? "write" : "read",
                     core_at, port_at);
    point = reset_cases % 4;
    reset_cases++;
    again = null;
    check = null;
    if (!write) begin
      void'(rp_post(1'b1, REG_CLEAR_PERIOD, value, 0));
      rp_wait(3000);
    end
    align_reset_case(core_at, port_at, point);
    target = rp_post(write, REG_CLEAR_PERIOD, value, 0);
    reset_across(target, core_at, port_at, value, again, check);
    phase = reset_case_phase(core_at);

    // check the measured phase against the case's target
    period = int'(clk_period_ns * 1000.0);
    off = (phase - reset_case_target(point) + period) % period;
    if (off > period / 2) off = period - off;
    if (phase < 0) begin
      reset_phase_misses++;
      tb_fail($sformatf("%s: no rp_clk edge sampled the reset, so its phase is unknown", name));
    end else if (off > RESET_PHASE_TOLERANCE_PS) begin
      reset_phase_misses++;
      tb_fail($sformatf("%s: rp_clk phase %0.3f ns is %0d ps off its target %0.3f ns, more than the tolerance of %0d ps",
                        name, real'(phase) / 1000.0, off, real'(reset_case_target(point)) / 1000.0,
                        RESET_PHASE_TOLERANCE_PS));
    end
    rp_wait(3000);

    // read back once the port has seen the core leave reset
    if (core_at >= 0) begin
      keep_alive(80);
      check = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
      rp_wait(3000);
      if (check.err !== 1'b0 || check.rdata !== CLEAR_PERIOD_RESET) begin
        reset_errors++;
        tb_fail($sformatf("%s: CLEAR_PERIOD reads %h after the reset, rp_err %b", name, check.rdata, check.err));
      end
    end else if (check.err !== 1'b0 || (again != null && again.err !== 1'b0) ||
                 check.rdata !== ((again != null) ? again.wdata : value)) begin
      reset_errors++;
      tb_fail($sformatf("%s: CLEAR_PERIOD reads %h after the reset, rp_err %b", name, check.rdata, check.err));
    end
    if (target.ack_cycle == 0) outcome = "cut off by rp_rst_n before rp_ack";
    else if (target.err === 1'b1) outcome = "rp_err";
    else if (write) outcome = "rp_ack";
    else outcome = $sformatf("rp_ack with %h", target.rdata);
    if (target.aborted && target.ack_cycle != 0) outcome = {outcome, ", then rp_rst_n"};
    say($sformatf("case %0d, %s, rp_clk phase %0.3f ns (%0d of 4): %s", reset_cases, name, real'(phase) / 1000.0,
                  point + 1, outcome));
  endtask

  task automatic test_reset_transfer();
    rp_access a;
    int length;
    int rp_cycles;
    fork
      count_rp_rises();
    join_none
    core.gen_mode = GEN_OFF;
    run_until_idle(2000);

    a = rp_post(1'b1, REG_CLEAR_PERIOD, 32'h0004_0000, 0);
    rp_wait(2000);
    a = rp_post(1'b0, REG_CLEAR_PERIOD, 0, 0);
    rp_wait(2000);
    length = cycle - a.req_cycle;
    rp_cycles = length / 21 + 1;
    max_cycles = cycle + 40000;
    say($sformatf("rst_n at two clk phases in each of the %0d rp_clk cycles of a write", rp_cycles));
    for (int k = 0; k < rp_cycles; k++) begin
      reset_case(1'b1, 21 * k + 1 + (5 * k) % 21, -1);
      reset_case(1'b1, 21 * k + 1 + (5 * k + 10) % 21, -1);
    end

    say("rst_n in each rp_clk cycle of a read");
    for (int k = 0; k < rp_cycles; k++) reset_case(1'b0, 21 * k + 1 + (7 * k + 3) % 21, -1);

    say("rp_rst_n in each rp_clk cycle of a write and of a read");
    for (int k = 1; k < rp_cycles; k++) begin
      reset_case(1'b1, -1, k);
      reset_case(1'b0, -1, k);
    end

    say("both resets in each rp_clk cycle of a write, rp_rst_n starting before or after rst_n and across its end");
    for (int k = 0; k < rp_cycles - 1; k++) begin
      int j;
      j = 2 + (5 * k) % 19;
      reset_case(1'b1, 21 * k + j, (k % 2 == 1) ? k : k + 1);
      reset_case(1'b1, 21 * k + j, k + 4);
    end
    say($sformatf("%0d reset cases, %0d with a wrong value read back, %0d with an rp_clk phase more than %0d ps off its target",
                  reset_cases, reset_errors, reset_phase_misses, RESET_PHASE_TOLERANCE_PS));
  endtask

  // Search, address and data for every entry of empty queues, then a program on the same word. A
  // reset comes after one lap of the LQ, so that every LQ entry holds a position of the first lap.
  task automatic test_free_entries(bit [44:0] a);
    core_op l2;
    core_op s;
    core_op l;
    core_op l3;
    int seen;
    reset_core(89);
    for (int j = 0; j < D; j++) begin
      core_op f;
      f = load_op(pc_bank(12, 80), a + 45'h100 + 45'(j), 8'hff, "filler");
      core.push(f);
    end
    run_until_idle(2000);
    reset_core(89);
    for (int c = 0; c < D / 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        if (3 * c + k >= D) continue;
        extra.ld_valid[k] = 1'b1;
        extra.ld_addr[k] = a;
        extra.ld_mask[k] = 8'hff;
        extra.ld_lq_pos[k] = P'(3 * c + k);
        extra.ld_sq_pos[k] = '0;
      end
      for (int k = 0; k < 2; k++) begin
        extra.sa_valid[k] = 1'b1;
        extra.sa_idx[k] = I'(2 * c + k);
        extra.sa_addr[k] = a;
        extra.sa_mask[k] = 8'hff;
        extra.sd_valid[k] = 1'b1;
        extra.sd_word[k] = W'(c);
        extra.sd_data[k] = {$urandom, $urandom};
      end
      extra_set = 1'b1;
      step();
    end
    run(8);

    // only the store's own address and data count
    seen = core.violations_seen;
    l2 = load_op(pc_bank(12, 81), a, 8'hff, "older load of the word");
    s = store_op(pc_bank(13, 81), a, 8'hff, "store to the word");
    l = load_op(pc_bank(14, 81), a + 1, 8'hff, "younger load of another word");
    l3 = load_op(pc_bank(15, 81), a, 8'hff, "younger load before the data");
    l2.group_start = 1'b1;
    l2.ld_delay = 0;
    l2.expect_first = EXPECT_NONE;
    s.sa_delay = 4;
    s.sd_delay = 16;
    l.ld_delay = 0;
    l3.ld_delay = 9;
    l3.expect_first = EXPECT_REPLAY;
    core.push(l2);
    core.push(s);
    core.push(l);
    core.push(l3);
    run_until_idle(400);
    if (core.violations_seen != seen) tb_fail("a search for a free LQ entry made it an executed load");
  endtask

  task automatic test_drain();
    bit [44:0] a;
    a = 45'h0600_0000;
    say("loads to one word from four cycles before to six after its drain");
    for (int trial = 0; trial < 3; trial++) begin
      core_op old;
      core_op s;
      core_op l[3];
      int c;
      bit [7:0] masks[3];
      masks = '{8'hff, 8'h0f, 8'h3c};
      old = store_op(pc_bank(1, 80), a + trial, 8'hff, "older store in the cache");
      old.group_start = 1'b1;
      core.push(old);
      run_until_idle(400);
      core.dc_mode = DC_HOLD;
      s = store_op(pc_bank(2, 80), a + trial, masks[trial], "drained store");
      s.group_start = 1'b1;
      core.push(s);
      for (int p = 0; p < 3; p++) begin
        l[p] = load_op(pc_bank(3 + p, 80), a + trial, (p == 0) ? 8'hff : (p == 1) ? masks[trial] : 8'h81,
                       $sformatf("load %0d", p));
        l[p].ld_delay = -1;
        core.push(l[p]);
      end
      wait_dispatch(l[2], 100);
      while (!(s.retired && dc_valid === 1'b1)) step();
      run(2);
      c = cycle + 6;
      for (int d = -4; d <= 6; d++) begin
        core_op target;
        target = l[(d + 4) % 3];
        target.search_at.push_back(c + d);
      end
      for (int p = 0; p < 3; p++) l[p].ld_delay = 100;
      core.dc_override = 0;
      while (cycle < c) step();
      core.dc_override = 1;
      step();
      core.dc_override = -1;
      core.dc_mode = DC_ALWAYS;
      run_until_idle(400);
    end

    say("back-to-back drains to one word while dc_ready drops for single cycles");
    for (int trial = 0; trial < 2; trial++) begin
      core_op l;
      core.dc_mode = DC_HOLD;
      for (int j = 0; j < 20; j++) begin
        core_op s;
        s = store_op(pc_bank(6, 81), a + 8, random_mask(), $sformatf("drain %0d", j));
        s.group_start = (j % 4 == 0);
        core.push(s);
      end
      l = load_op(pc_bank(7, 81), a + 8, 8'hff, "watcher");
      l.ld_delay = -1;
      core.push(l);
      wait_dispatch(l, 200);
      while (core.rob.size() > 1) step();
      run(12);
      for (int j = 0; j < 40; j++) l.search_at.push_back(cycle + 2 + j);
      l.ld_delay = 60;
      core.dc_mode = DC_RANDOM_DROPS;
      core.dc_pct = 70;
      run_until_idle(600);
      core.dc_mode = DC_ALWAYS;
    end
  endtask

  // Outputs in shift, by clock group
  logic [12 * P + 8:0] shift_north;
  logic [8:0] shift_load;
  logic [3 * P + 342:0] shift_west;
  logic [33:0] shift_port;
  logic [15:0] shift_scan_out;
  int scan_out_phase[16];
  int shift_errors = 0;
  int shift_changes = 0;

  function automatic void shift_compare(string name, int group, int edge_number, logic [511:0] previous,
                                        logic [511:0] now);
    if (now === previous) return;
    shift_changes++;
    if (edge_number % 4 == group) return;
    shift_errors++;
    tb_fail($sformatf("%s changed on shift edge %0d, which clocks group %0d, not its group %0d", name, edge_number,
                      edge_number % 4, group));
  endfunction

  // Sample the outputs after a shift edge and check that only the edge's own group changed. The first
  // sample only sets the values to compare with.
  function automatic void shift_check(int sample, int edge_number);
    logic [$bits(shift_north)-1:0] north;
    logic [$bits(shift_load)-1:0] load;
    logic [$bits(shift_west)-1:0] west;
    logic [$bits(shift_port)-1:0] port;
    north = {rn_ready, rn_resp_valid, rn_resp_sq_pos, rn_resp_lq_pos, rn_resp_dep, rn_resp_dep_pos};
    load = {fl_viol_valid, fl_viol_rob};
    west = {ld_resp_valid, ld_resp_lq_pos, ld_resp_forward, ld_resp_replay, ld_resp_mask, ld_resp_data, dc_valid,
            dc_addr, dc_mask, dc_data};
    port = {rp_ack, rp_err, rp_rdata};
    if (sample > 0) begin
      shift_compare("an rn_ output", 3, edge_number, 512'(shift_north), 512'(north));
      shift_compare("an fl_ output", 2, edge_number, 512'(shift_load), 512'(load));
      shift_compare("an ld_ or dc_ output", 0, edge_number, 512'(shift_west), 512'(west));
      shift_compare("an rp_ output", 3, edge_number, 512'(shift_port), 512'(port));

      // each scan_out bit changes on the edge of one group, whichever it is
      for (int k = 0; k < 16; k++) begin
        if (scan_out[k] === shift_scan_out[k]) continue;
        if (scan_out_phase[k] < 0) scan_out_phase[k] = edge_number % 4;
        shift_compare($sformatf("scan_out[%0d]", k), scan_out_phase[k], edge_number, 512'(shift_scan_out[k]),
                      512'(scan_out[k]));
      end
    end
    shift_north = north;
    shift_load = load;
    shift_west = west;
    shift_port = port;
    shift_scan_out = scan_out;
  endfunction

  task automatic test_shift();
    int samples_before;
    say("scan shift with 50% input toggle");
    checking = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Number the test_clk edges from the first one that shifts. When the switch comes while test_clk is
    // high, the first sample falls before that edge.
    samples_before = (test_clk === 1'b0) ? 0 : 1;
    foreach (scan_out_phase[k]) scan_out_phase[k] = -1;

    // Shift 4,000 test_clk cycles. Each group shifts on one edge of four,
    // so the 867 flops of a chain are full of scan data after 3,468 cycles,
    // near 17,440 ns, and sign-off takes the shift power from 17,500 ns on.
    for (int n = 0; n < 4000; n++) begin
      @(negedge test_clk);
      shift_check(n, n - samples_before);
      for (int b = 0; b < 16; b++) if ($urandom_range(0, 1) == 1) scan_in[b] = ~scan_in[b];
      if (n % 500 == 0) say($sformatf("%0d shift cycles", n));
    end
    @(negedge test_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    say($sformatf("outputs sampled after 3,999 shift edges: %0d changes, %0d outside the edge of their group",
                  shift_changes, shift_errors));

    // Give the end of the power window, the time at which scan_en falls
    $display("FIGURE shift_end_ns %0.3f", real'(now_ps()) / 1000.0);
  endtask

  // Apply both resets at their minimum lengths in their own clocks, with clk and rp_clk running
  task automatic reset_both_clocks();
    rp_reset_request = 2;
    garbage = 1'b1;
    reset_core(89);
    garbage = 1'b0;
    while (rp_reset_request > 0 || rp_rst_n !== 1'b1) begin
      core.progress_cycle = cycle;
      step();
    end
  endtask

  // Shift with rst_n at 1 from a state of ordinary traffic, in which a violation is due. In shift the
  // groups take their functional next values on different edges, so the block reaches states that
  // operation never does, and only the resets after it make it usable again.
  task automatic test_shift_after_traffic();
    core_op s;
    core_op l;
    int start;
    int limit;
    int due;

    say("operation after shift: both resets in their own clocks, then the reset sweep");
    checking = 1'b0;
    rp_enable = 1'b0;
    reset_both_clocks();
    checking = 1'b1;
    rp_enable = 1'b1;
    keep_alive(150);

    // Keep the workload going up to the store address, so that drains are in flight when the clocks stop
    say("traffic with forwarding loads and drains, then a store address that finds a violation");
    start = cycle;
    core.gen_mode = GEN_WORKLOAD;
    core.reissue_ld = 1'b1;
    core.dc_mode = DC_ALWAYS;
    run(250);
    s = store_op(pc_bank(1, 120), 45'h0780_0000, 8'hff, "store before shift");
    l = load_op(pc_bank(2, 120), 45'h0780_0000, 8'h0f, "load before the store address");
    s.group_start = 1'b1;
    s.sa_delay = 6;
    l.ld_delay = 0;
    core.push(s);
    core.push(l);
    limit = cycle + 100;
    while (s.sa_count == 0) begin
      if (cycle > limit) begin
        tb_fail("the store before shift sent no address");
        finish_bench();
      end
      step();
    end
    core.gen_mode = GEN_OFF;
    core.reissue_ld = 1'b0;

    // Check that the model expects the store's violation after the last cycle that runs
    due = -1;
    foreach (model.findings[j]) if (model.findings[j].store.serial == s.sq_serial) due = model.findings[j].found + 5;
    if (due <= cycle) tb_fail("the store address before shift leaves no violation due");
    say($sformatf("%0d cycles of traffic, %0d commits, %0d drains, %0d value checks; fl_viol_valid due in cycle %0d",
                  cycle - start, core.commits_total, core.drains_total, core.value_checks, due));

    // Leave dc_ready at 1, so that the committed stores keep draining on the edges of the drain's group
    say("shift after traffic: stop clk and rp_clk low, every valid input at 0, dc_ready, rst_n and rp_rst_n at 1");
    checking = 1'b0;
    rp_enable = 1'b0;
    hold_clocks = 1'b1;
    pins.clear();
    pins.rst_n = 1'b1;
    pins.dc_ready = 1'b1;
    drive(pins);
    wait (rp_clk === 1'b0);
    @(negedge test_clk);

    say("shift after traffic: raise test_mode with test_clk low, one test_clk edge with scan_en at 0");
    test_mode = 1'b1;
    @(negedge test_clk);

    // Sample once before the first shift edge, so that every edge is checked
    say("shift after traffic: 160 shift edges");
    scan_en = 1'b1;
    shift_changes = 0;
    shift_errors = 0;
    foreach (scan_out_phase[k]) scan_out_phase[k] = -1;
    shift_check(0, 0);
    for (int n = 0; n < 160; n++) begin
      @(negedge test_clk);
      shift_check(n + 1, n);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    say($sformatf("outputs sampled after 160 shift edges: %0d changes, %0d outside the edge of their group",
                  shift_changes, shift_errors));

    say("operation after the second shift: lower test_mode with test_clk low, restart clk and rp_clk, both resets");
    hold_clocks = 1'b0;
    reset_both_clocks();
    checking = 1'b1;
    rp_enable = 1'b1;
    keep_alive(150);
    checked_traffic(200, 1'b0);
  endtask

  //--------------------------------------------------------------------
  // Main

  initial begin
    int code;
    clk_period_ns = 0.952;
    rp_period_ns = 20.0;
    test_period_ns = 5.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.952;
    if ($value$plusargs("trace_from=%d", trace_from)) trace_to = trace_from + 200;
    rp_request_in_reset = $test$plusargs("rp_request_in_reset");
    rp_request_in_second_reset = (test_name == "reset");
    void'($value$plusargs("trace_to=%d", trace_to));
    code = seed;
    foreach (test_name[j]) code = code * 31 + int'(test_name[j]);
    void'($urandom(code));
    idle_state ^= 64'(code);
    rp_phase_ns = real'($urandom_range(1, 1999)) / 100.0;
    test_phase_ns = real'($urandom_range(1, 499)) / 100.0;

    model = new();
    core = new(model);
    pins = new();
    extra = new();
    outs = new();
    model.quiet = 1'b1;

    // A core that retires stores earlier, for the failing case of the retirement check alone
    void'($value$plusargs("retire_gap=%d", core.retire_gap));

    // Reset transfer cases aimed off their phases, for the failing case of the phase check
    void'($value$plusargs("reset_phase_skew=%d", reset_phase_skew_ps));
    // A core that sends whenever rn_ready is 1, for the failing case of the allocation check
    void'($value$plusargs("rename_guard=%d", rename_guard));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    $display("[0] %s: clk %0.3f ns, rp_clk phase %0.2f ns, test_clk phase %0.2f ns, seed %0d, depth %0d", test_name,
             clk_period_ns, rp_phase_ns, test_phase_ns, seed, D);

    fork
      clk_loop();
      rp_clk_loop();
      test_clk_loop();
      rp_loop();
      engine_loop();
    join_none

    // Apply both resets at power-up, at their minimum lengths in the reset run. rp_rst_n is 0 from the
    // start, so one more rp_clk cycle gives its two.
    rp_reset_request = (test_name == "reset") ? 1 : 3;
    reset_core((test_name == "reset") ? 89 : 100);
    rp_enable = 1'b1;

    // Keep the power runs as in release 1.1, since their activity gives the
    // workload and shift power figures
    idle_fields = (test_name != "workload" && test_name != "shift");

    case (test_name)
      "workload": test_workload();
      "workload_forward": test_workload_forward();
      "random": test_random();
      "forward": test_forward();
      "violation": test_violation();
      "flush": test_flush();
      "full": test_full();
      "ssit": test_ssit();
      "regport": test_regport();
      "reset": test_reset();
      "drain": test_drain();
      "shift": begin
        test_shift();
        test_shift_after_traffic();
      end
      default: tb_fail({"unknown test ", test_name});
    endcase
    if (test_name != "shift") begin
      run_until_idle(4000);
      rp_wait(4000);
    end
    finish_bench();
  end

endmodule
