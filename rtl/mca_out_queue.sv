// Two-entry output queue of one port

module mca_out_queue
  import mca_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   reserve,
  input  logic                   drop,
  input  logic                   push,
  input  logic [RECORD_BITS-1:0] push_record,
  input  logic                   egr_ready,
  output logic                   free,
  output logic                   egr_valid,
  output logic [RECORD_BITS-1:0] egr_data
);

  logic                   head_valid;
  logic                   tail_valid;
  logic [RECORD_BITS-1:0] tail_record;
  logic                   pop;

  assign pop = head_valid & egr_ready;

  // Count entries reserved by grants and bypasses, reads in flight included. A dropped
  // copy gives its entry back, possibly in the cycle of a pop.
  logic [1:0] reserved;

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + 2'(reserve) - 2'(pop) - 2'(drop);
  end

  assign free = ~reserved[1];

  // Refill the head from the tail or from the corrector
  logic head_load;
  logic head_clock;

  assign head_load = (~head_valid | pop) & (tail_valid | push);

  mca_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (tail_valid)
      egr_data <= tail_record;
    else
      egr_data <= push_record;
  end

  // Load the tail when the head stays full
  logic tail_load;
  logic tail_clock;

  assign tail_load = push & head_valid & (~pop | tail_valid);

  mca_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_record <= push_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | tail_valid | push;
      tail_valid <= tail_load | (tail_valid & ~pop);
    end
  end

  // Block the copy while the core is in reset
  assign egr_valid = head_valid & ~reset;

  // Check that a full queue is never reserved or pushed
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (reserve)
        assert (free);
      if (push)
        assert (!(head_valid && tail_valid && !pop));
      if (drop)
        assert (!push && reserved != '0);
    end
  end

endmodule
