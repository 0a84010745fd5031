// Class credit counters of one port

module mca_credit
  import mca_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                return_valid,
  input  logic [2:0]                          return_class,
  input  logic [3:0]                          return_count,
  input  logic                                write,
  input  logic                                bypass,
  input  logic [2:0]                          write_class,
  input  logic                                grant,
  input  logic [2:0]                          pick_class,
  input  logic [CLASSES-1:0]                  owed,
  output logic [CLASSES-1:0][CREDIT_BITS-1:0] credit_count,
  output logic [CLASSES-1:0]                  credit_nonzero,
  output logic                                return_owed
);

  // Add the return to its class
  logic [CREDIT_BITS-1:0] return_sum;

  assign return_sum = credit_count[return_class] + CREDIT_BITS'(return_count);

  // Take one from the class of the bypass in a write cycle, else of the grant
  logic [2:0]             take_class;
  logic                   take;
  logic                   take_returned;
  logic [CREDIT_BITS-1:0] take_value;
  logic [CREDIT_BITS-1:0] take_returned_value;

  assign take_class = write ? write_class : pick_class;
  assign take = grant | bypass;
  assign take_returned = return_valid & (return_class == take_class);
  assign take_value = credit_count[take_class] - 1'b1;
  assign take_returned_value = return_sum - 1'b1;

  // Update the counters, cleared by either reset
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (reset)
        credit_count[c] <= '0;
      else if (take && take_class == c[2:0])
        credit_count[c] <= take_returned ? take_returned_value : take_value;
      else if (return_valid && return_class == c[2:0])
        credit_count[c] <= return_sum;
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      credit_nonzero[c] = |credit_count[c];
  end

  // Mark a return added at this edge to a class that the port owes. The last search did not
  // see it yet, so an owed slot of that class may have become eligible. The owed flags are
  // a cycle old at the edge. That is exact in a write cycle, since broadcasts are at least
  // two cycles apart, and more cautious only after a grant at that edge.
  always_ff @(posedge clk) begin
    if (reset)
      return_owed <= 1'b0;
    else
      return_owed <= return_valid & (|return_count) & owed[return_class];
  end

  // Check that credit is never taken from zero
  always_ff @(posedge clk) begin
    if (!reset && take)
      assert (credit_count[take_class] != '0);
  end

endmodule
