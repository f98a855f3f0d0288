// Scan-loaded state flag

module sq_scan_loaded (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic scan_loaded
);

  // Set the flag while scan_en is high and clear it on a clk edge in reset.
  // Shift leaves every register with scan data, a state that operation never
  // reaches, so the units' assertions are off until rst_n has been applied.
  // Only assertions read the flag, so synthesis removes it.
  always_ff @(posedge clk or posedge scan_en) begin
    if (scan_en) begin
      scan_loaded <= 1'b1;
    end else if (!rst_n) begin
      scan_loaded <= 1'b0;
    end
  end

endmodule
