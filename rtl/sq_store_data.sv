// Store data macros

module sq_store_data
  import sq_pkg::*;
#(
  parameter  int QUEUE_DEPTH = 64,
  localparam int IndexWidth  = $clog2(QUEUE_DEPTH),
  localparam int WordWidth   = IndexWidth - 1
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // Store-data pins
  input  logic [StorePipes-1:0]                       sd_valid,
  input  logic [StorePipes-1:0][WordWidth-1:0]        sd_word,
  input  logic [StorePipes-1:0][DataWidth-1:0]        sd_data,

  // Data valid toward the SQ, cycle 1
  output logic [StorePipes-1:0]                       write_valid,
  output logic [StorePipes-1:0][WordWidth-1:0]        write_word,

  // Load reads, cycle 4
  input  logic [LoadPipes-1:0]                        load_read,
  input  logic [LoadPipes-1:0]                        load_parity,
  input  logic [LoadPipes-1:0][WordWidth-1:0]         load_word,

  // Drain reads, cycle 4, by pair and parity
  input  logic [LoadPipes-1:0][1:0]                   drain_read,
  input  logic [1:0][WordWidth-1:0]                   drain_word,

  // Read data, a cycle later
  output logic [LoadPipes-1:0][1:0][DataWidth-1:0]    read_data
);

  localparam int RowBits = 6;

  logic [StorePipes-1:0][DataWidth-1:0] write_data;

  // Register the store-data pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= sd_valid;
    end
  end

  // Take a pipe's fields only with its valid, so that idle values on the
  // pins do not toggle the macro inputs
  for (genvar q = 0; q < StorePipes; q++) begin : g_input
    logic                 pipe_clk;
    logic [WordWidth-1:0] word_q;
    logic [DataWidth-1:0] data_q;

    sq_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (sd_valid[q]),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
      word_q <= sd_word[q];
      data_q <= sd_data[q];
    end

    assign write_word[q] = word_q;
    assign write_data[q] = data_q;
  end

  // Macros, pair p read by load pipe p. Pipe 0 writes the even macro of
  // every pair and pipe 1 the odd one. A drain read takes the port ahead of
  // the load, which the drain only does to pipe 2 when it borrows.
  for (genvar p = 0; p < LoadPipes; p++) begin : g_pair
    for (genvar parity = 0; parity < 2; parity++) begin : g_half
      logic                  read_enable;
      logic [RowBits-1:0]    read_row;

      assign read_enable = drain_read[p][parity] | (load_read[p] & (load_parity[p] == 1'(parity)));
      assign read_row    = drain_read[p][parity] ? RowBits'(drain_word[parity]) : RowBits'(load_word[p]);

      sq_rf_64x64 u_macro (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (read_enable),
        .read_row     (read_row),
        .read_data    (read_data[p][parity]),
        .write_enable (write_valid[parity]),
        .write_row    (RowBits'(write_word[parity])),
        .write_data   (write_data[parity]),
        .write_mask   ({DataWidth{1'b1}})
      );
    end
  end

endmodule
