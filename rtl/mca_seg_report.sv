// Done bits of the selected segment

module mca_seg_report
  import mca_pkg::*;
(
  input  logic                                  clk,
  input  logic [1:0]                            seg_sel,
  input  logic [PORTS_PER_SLICE-1:0][SLOTS-1:0] pending,
  output logic [63:0]                           seg_done
);

  // Register the segment select
  logic [1:0] segment;

  always_ff @(posedge clk) begin
    segment <= seg_sel;
  end

  // Mark slots that no port owes, and every slot past the ring
  logic [SLOTS-1:0] owed;
  logic [255:0]     done;

  always_comb begin
    owed = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      owed = owed | pending[p];
    done = '1;
    done[SLOTS-1:0] = ~owed;
  end

  always_ff @(posedge clk) begin
    seg_done <= done[64*segment +: 64];
  end

endmodule
