// Scan flop models for shift simulation

`timescale 1ns/1ps

// QN is updated by a nonblocking assignment, so that a flop whose clock comes
// through more buffers than its neighbour's still takes the neighbour's old value.
// The kit's UDP flops update at once and lose bits behind a clock tree.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
