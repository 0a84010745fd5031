// Reset synchronizer

module mca_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Both stages come up in reset, and only the last one drives logic
  always_ff @(posedge clk) begin
    stage1 <= async_reset_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
