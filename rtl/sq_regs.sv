// Registers and counters

module sq_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Counter events
  input  logic [1:0]  search_count,
  input  logic [1:0]  forward_count,
  input  logic [1:0]  replay_count,
  input  logic        violation,
  input  logic        drain,
  input  logic [1:0]  merge_dropped,
  input  logic        sweep_started,
  output logic        sweep_request,

  // Register access from the register port
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [2:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        reg_in_reset
);

  localparam logic [31:0] ClearPeriodReset = 32'h0004_0000;

  localparam logic [2:0] AddrClearPeriod    = 3'd0;
  localparam logic [2:0] AddrLoadCount      = 3'd1;
  localparam logic [2:0] AddrForwardCount   = 3'd2;
  localparam logic [2:0] AddrReplayCount    = 3'd3;
  localparam logic [2:0] AddrViolationCount = 3'd4;
  localparam logic [2:0] AddrDrainCount     = 3'd5;
  localparam logic [2:0] AddrMergeDropCount = 3'd6;
  localparam logic [2:0] AddrSweepCount     = 3'd7;

  logic        request_seen;
  logic        access;
  logic        clear_period_write;
  logic [31:0] read_value;

  logic [31:0] clear_period;
  logic [31:0] period_remaining;
  logic        period_expired;

  logic [31:0] load_counter;
  logic [31:0] forward_counter;
  logic [31:0] replay_counter;
  logic [31:0] violation_counter;
  logic [31:0] drain_counter;
  logic [31:0] merge_drop_counter;
  logic [31:0] sweep_counter;

  // Synchronize the request level
  sq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_request),
    .q     (request_seen)
  );

  // Take each request once, then hold ack until the request falls
  assign access             = request_seen && !reg_ack;
  assign clear_period_write = access && reg_write && (reg_addr == AddrClearPeriod);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!request_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // Raise the in-reset flag for the register port
  always_ff @(posedge clk) begin
    reg_in_reset <= !rst_n;
  end

  // Select the register to read
  always_comb begin
    case (reg_addr)
      AddrClearPeriod:    read_value = clear_period;
      AddrLoadCount:      read_value = load_counter;
      AddrForwardCount:   read_value = forward_counter;
      AddrReplayCount:    read_value = replay_counter;
      AddrViolationCount: read_value = violation_counter;
      AddrDrainCount:     read_value = drain_counter;
      AddrMergeDropCount: read_value = merge_drop_counter;
      AddrSweepCount:     read_value = sweep_counter;
    endcase
  end

  // Hold the read word and error for the register port. They have no reset,
  // so that an rst_n arriving while the port samples them cannot change them.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
      reg_error <= reg_write && (reg_addr != AddrClearPeriod);
    end
  end

  // Write the clear period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_period <= ClearPeriodReset;
    end else if (clear_period_write) begin
      clear_period <= reg_wdata;
    end
  end

  // Count down to the next clear sweep. Reload on expiry too, so that a
  // request that the table does not act on is repeated one period later.
  assign period_expired = (period_remaining == 32'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_remaining <= ClearPeriodReset;
      sweep_request    <= 1'b0;
    end else begin
      sweep_request <= period_expired && !clear_period_write;
      if (clear_period_write) begin
        period_remaining <= reg_wdata;
      end else if (sweep_started || period_expired) begin
        period_remaining <= clear_period;
      end else if (period_remaining != 32'd0) begin
        period_remaining <= period_remaining - 32'd1;
      end
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_counter       <= '0;
      forward_counter    <= '0;
      replay_counter     <= '0;
      violation_counter  <= '0;
      drain_counter      <= '0;
      merge_drop_counter <= '0;
      sweep_counter      <= '0;
    end else begin
      load_counter       <= load_counter + 32'(search_count);
      forward_counter    <= forward_counter + 32'(forward_count);
      replay_counter     <= replay_counter + 32'(replay_count);
      violation_counter  <= violation_counter + 32'(violation);
      drain_counter      <= drain_counter + 32'(drain);
      merge_drop_counter <= merge_drop_counter + 32'(merge_dropped[0]) + 32'(merge_dropped[1]);
      sweep_counter      <= sweep_counter + 32'(sweep_started);
    end
  end

endmodule
