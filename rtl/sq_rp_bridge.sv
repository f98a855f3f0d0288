// Register port

module sq_rp_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // Register port pins
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [2:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic        rp_err,
  output logic [31:0] rp_rdata,

  // Core side, in the clk domain
  output logic        reg_request,
  output logic        reg_write,
  output logic [2:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,
  input  logic        reg_in_reset
);

  logic request_in;
  logic ack_seen;
  logic core_in_reset;

  // Register the pins. The host holds them while rp_req is high, so the
  // address, write and write data are stable while reg_request is high.
  // The request is cleared in reset, so that a request held across
  // rp_rst_n starts no access on the first edge after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= rp_req;
    end
  end

  always_ff @(posedge clk) begin
    reg_write  <= rp_write;
    reg_addr   <= rp_addr;
    reg_wdata  <= rp_wdata;
  end

  // Synchronize the core's acknowledge and in-reset flag. These stay out of
  // rp_rst_n, so that after a register-port reset they still show the core's
  // real state and no access starts against a core in reset.
  sq_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  sq_sync u_in_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_in_reset),
    .q     (core_in_reset)
  );

  // End every access with an error while the core is in reset, and start a
  // new one only after the previous acknowledge has fallen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_request <= 1'b0;
      rp_ack      <= 1'b0;
      rp_err      <= 1'b0;
    end else if (rp_ack) begin
      if (!request_in) begin
        rp_ack <= 1'b0;
        rp_err <= 1'b0;
      end
    end else if (core_in_reset) begin
      reg_request <= 1'b0;
      rp_ack      <= request_in;
      rp_err      <= request_in;
    end else if (reg_request && ack_seen) begin
      reg_request <= 1'b0;
      rp_ack      <= 1'b1;
      rp_err      <= reg_error;
    end else if (request_in && !ack_seen) begin
      reg_request <= 1'b1;
    end
  end

  // Take the held read word on the edge that first shows ack
  always_ff @(posedge clk) begin
    if (!rp_ack && !core_in_reset && reg_request && ack_seen) begin
      rp_rdata <= reg_rdata;
    end
  end

endmodule
