// Slot decoder

module mca_slot_decode
  import mca_pkg::*;
(
  input  logic                 enable,
  input  logic [SLOT_BITS-1:0] slot,
  output logic [SLOTS-1:0]     hit
);

  logic [15:0] high;
  logic [15:0] low;

  // Predecode each half of the index
  assign high = enable ? 16'b1 << slot[7:4] : 16'b0;
  assign low = 16'b1 << slot[3:0];

  // Combine the halves
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      hit[i] = high[i / 16] & low[i % 16];
    end
  end

endmodule
