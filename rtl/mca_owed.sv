// Owed slots of one port by class

module mca_owed
  import mca_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               port_enable,
  input  logic               write_pending,
  input  logic [2:0]         write_class,
  input  logic               grant,
  input  logic [2:0]         pick_class,
  output logic [CLASSES-1:0] owed
);

  localparam int OWED_BITS = $clog2(SLOTS + 1);

  // Count the pending bits of each class. A write sets one and a grant clears one, never
  // in the same cycle, and a port disable clears them all.
  logic [CLASSES-1:0][OWED_BITS-1:0] owed_count;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (reset || !port_enable)
        owed_count[c] <= '0;
      else if (write_pending && write_class == c[2:0])
        owed_count[c] <= owed_count[c] + 1'b1;
      else if (grant && pick_class == c[2:0])
        owed_count[c] <= owed_count[c] - 1'b1;
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      owed[c] = |owed_count[c];
  end

  // Check that a count never wraps
  always_ff @(posedge clk) begin
    if (!reset && port_enable) begin
      assert (!(write_pending && grant));
      if (grant)
        assert (owed_count[pick_class] != '0);
      if (write_pending)
        assert (owed_count[write_class] != OWED_BITS'(SLOTS));
    end
  end

endmodule
