// Clock gate cell model that stays shut on an unknown enable

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  // Pass no edge while the latched enable is unknown. An unknown pulse would clock the
  // registers behind the gate and hide a gate that stays shut in reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
