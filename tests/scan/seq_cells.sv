// Sequential cell models for the shift simulation

// The kit's sequential models are built on UDP tables, which Verilator does
// not read. These models give the same function without timing. The
// simulation script copies each one for every threshold flavour.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

// Latches, transparent while CLK is low
module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

// Clock gates, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

// Physical cells
module TAPCELL_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule
