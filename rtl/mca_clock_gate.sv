// Clock gate wrapper

module mca_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // Open the gate during reset so that gated registers take their reset values
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
