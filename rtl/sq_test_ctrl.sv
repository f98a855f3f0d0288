// Test clock control

module sq_test_ctrl (
  input  logic       clk,
  input  logic       rp_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       rp_gclk
);

  logic       core_clk;
  logic       rp_mux_clk;
  logic       shifting;
  logic [1:0] shift_phase;
  logic [3:0] group_enable;
  logic       rp_enable;

  // Select the test clock in test mode
  sq_clock_mux u_core_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  sq_clock_mux u_rp_mux (
    .clk0    (rp_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (rp_mux_clk)
  );

  // Count shift edges on the raw test clock. These two flops are not scan
  // flops, so they are cleared by every test_clk edge with scan_en low.
  assign shifting = test_mode & scan_en;

  always_ff @(posedge test_clk) begin
    if (!shifting) begin
      shift_phase <= 2'd0;
    end else begin
      shift_phase <= shift_phase + 2'd1;
    end
  end

  // Enable one group per shift edge. The phase changes just after the rising
  // edge, so the enables are stable while the gate latches are transparent.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_enable[k] = !shifting || (shift_phase == 2'(k));
    end
  end

  assign rp_enable = group_enable[3];

  // Gate the group subtrees and the register-port tree. The test enables are
  // tied low, because scan_en must not open every group in shift.
  for (genvar k = 0; k < 4; k++) begin : g_group
    sq_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_enable[k]),
      .test_enable (1'b0),
      .gated_clk   (group_clk[k])
    );
  end

  sq_clock_gate u_rp_gate (
    .clk         (rp_mux_clk),
    .enable      (rp_enable),
    .test_enable (1'b0),
    .gated_clk   (rp_gclk)
  );

endmodule
