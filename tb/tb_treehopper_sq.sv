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
  bit checking = 1'b1;
  int watchdog_limit = 1500;
  int max_cycles = 40000;
  bit rp_ack_last = 1'b0;
  int rp_ack_rise_cycle = -NEVER;
  int trace_from = NEVER;
  int trace_to = NEVER;

  function automatic void tb_fail(string msg);
    tb_errors++;
    if (tb_errors <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, msg);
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

  task automatic clk_loop();
    forever #(clk_period_ns / 2.0) clk = ~clk;
  endtask

  task automatic rp_clk_loop();
    #(rp_phase_ns);
    forever #(rp_period_ns / 2.0) rp_clk = ~rp_clk;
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
      core.plan(cycle, outs, pins);
      if (extra_set) add_extra(pins);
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
    if (rst_ctl && test_mode === 1'b0 && $isunknown({rn_ready, rn_resp_valid, fl_viol_valid, ld_resp_valid, dc_valid}))
      tb_fail($sformatf("a control output is unknown after reset: rn_ready %b, rn_resp_valid %b, fl_viol_valid %b, ld_resp_valid %b, dc_valid %b",
                        rn_ready, rn_resp_valid, fl_viol_valid, ld_resp_valid, dc_valid));
    if (rp_rst_n === 1'b1 && test_mode === 1'b0 && $isunknown({rp_ack, rp_err}))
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
    if (total_errors() > 30) finish_bench();
  endfunction

  // Run the cycle body in one engine process. Verilator inlines module tasks at every call,
  // and with the body inside step() the bench took more than twenty minutes to compile.
  bit step_wanted = 1'b0;
  event step_taken;

  task automatic engine_loop();
    forever begin
      wait (step_wanted);
      step_wanted = 1'b0;
      step_begin();
      @(negedge clk);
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

  // Hold a write request on the pins through every rp_rst_n, which the block must ignore
  bit rp_request_in_reset = 1'b0;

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
      @(negedge rp_clk);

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
        if (rp_request_in_reset) begin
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

      // The interface promises nothing at the outputs in test mode, where
      // the port's flops shift with the chains, so the port is not judged.
      if (test_mode !== 1'b0 || scan_en !== 1'b0) continue;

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
    $display("FIGURE window_cycles %0d", core.window_end - core.window_start);
    $display("FIGURE searches %0d", core.fig_searches);
    $display("FIGURE store_addresses %0d", core.fig_store_addresses);
    $display("FIGURE store_data %0d", core.fig_store_data);
    $display("FIGURE drains %0d", core.fig_drains);
    $display("FIGURE load_result_cycles %0d", core.max_result_cycles);
    if (core.violations_seen != 0) tb_fail("the workload raised violations");
  endtask

  task automatic forward_window(int mode, string label);
    core.gen_mode = mode;
    core.fig_drains = 0;
    core.fig_searches = 0;
    core.fig_borrows = 0;
    core.window_start = cycle + 150;
    core.window_end = core.window_start + 800;
    while (cycle < core.window_end) step();
    run(6);
    $display("workload_forward %s drains %0d window %0d searches %0d borrowed %0d", label, core.fig_drains,
             core.window_end - core.window_start, core.fig_searches, core.fig_borrows);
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

  task automatic test_full();
    say($sformatf("fill the SQ to eight free entries of %0d with the drain held", D));
    core.dc_mode = DC_HOLD;
    core.dc_override = -1;
    fill(D - 8, 0);
    keep_alive(40);
    if (model.sq_used() != D - 8) tb_fail($sformatf("SQ holds %0d entries, expected %0d", model.sq_used(), D - 8));
    expect_ready(1'b1, "eight SQ entries free");

    say("four more stores leave four free");
    fill(4, 0);
    keep_alive(20);
    expect_ready(1'b0, "four SQ entries free");
    fill(8, 0);
    keep_alive(30);
    if (model.sq_used() != D - 4) tb_fail("a group was accepted with four entries free");

    say("drain one store at a time until eight are free");
    core.dc_override = 0;
    for (int j = 0; j < 3; j++) drain_one();
    keep_alive(12);
    if (rn_ready !== 1'b0) tb_fail("rn_ready is 1 with seven entries free");
    drain_one();
    keep_alive(4);
    say("two groups in consecutive cycles fill the SQ to the last entry");
    if (model.sq_used() != D) tb_fail($sformatf("SQ holds %0d entries, expected all %0d", model.sq_used(), D));
    if (rn_ready !== 1'b0) tb_fail("rn_ready is 1 with no SQ entry free");

    // Drains start while the last stores still commit.
    say("single drains with the SQ full");
    keep_alive(4);
    for (int j = 0; j < 3; j++) drain_one();
    expect_ready(1'b0, "three SQ entries free");

    say("drain everything");
    core.dc_override = -1;
    core.dc_mode = DC_ALWAYS;
    run_until_idle(2000);

    say("a full SQ, with its first drain 6 to 14 cycles after the last group");
    for (int offset = 6; offset <= 14; offset++) begin
      core_op last;
      core.dc_mode = DC_HOLD;
      fill(D, 0);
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

    say("fill the LQ to eight and then four free entries");
    fill(0, D - 8);
    keep_alive(40);
    expect_ready(1'b1, "eight LQ entries free");
    fill(0, 4);
    keep_alive(20);
    expect_ready(1'b0, "four LQ entries free");
    fill(0, 8);
    keep_alive(30);
    release_loads(3);
    keep_alive(12);
    if (rn_ready !== 1'b0) tb_fail("rn_ready is 1 with seven LQ entries free");
    release_loads(1);
    keep_alive(20);
    say("two groups in consecutive cycles fill the LQ to the last entry");
    if (model.lq_used() != D) tb_fail($sformatf("LQ holds %0d entries, expected all %0d", model.lq_used(), D));
    expect_ready(1'b0, "no LQ entry free");
    release_loads(D + 8);
    run_until_idle(2000);

    say("both queues near full with the head in the middle");
    fill(D / 2, 0);
    run_until_idle(2000);
    core.dc_mode = DC_HOLD;
    fill(D - 8, D - 8);
    keep_alive(60);
    expect_ready(1'b1, "eight entries free in both queues");
    fill(4, 0);
    keep_alive(20);
    expect_ready(1'b0, "four SQ entries free, eight LQ entries");
    core.dc_mode = DC_ALWAYS;
    release_loads(D + 8);
    run_until_idle(3000);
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

  // One access with resets at the given points, then the accesses that show its outcome
  task automatic reset_case(bit write, int core_at, int port_at);
    rp_access target;
    rp_access again;
    rp_access check;
    bit [31:0] value;
    string name;
    string outcome;
    value = 32'h0100_0000 | 32'(reset_cases);
    name = $sformatf("%s with rst_n at clk cycle %0d and rp_rst_n at rp_clk cycle %0d", write ? "write" : "read",
                     core_at, port_at);
    reset_cases++;
    again = null;
    check = null;
    if (!write) void'(rp_post(1'b1, REG_CLEAR_PERIOD, value, 0));
    target = rp_post(write, REG_CLEAR_PERIOD, value, 0);
    reset_across(target, core_at, port_at, value, again, check);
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
    say($sformatf("case %0d, %s: %s", reset_cases, name, outcome));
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
    say($sformatf("%0d reset cases, %0d with a wrong value read back", reset_cases, reset_errors));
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
    void'($value$plusargs("trace_to=%d", trace_to));
    code = seed;
    foreach (test_name[j]) code = code * 31 + int'(test_name[j]);
    void'($urandom(code));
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
      "shift": test_shift();
      default: tb_fail({"unknown test ", test_name});
    endcase
    if (test_name != "shift") begin
      run_until_idle(4000);
      rp_wait(4000);
    end
    finish_bench();
  end

endmodule
