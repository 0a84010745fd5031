// Slot release

module mca_release
  import mca_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 west_valid,
  input  logic [SLOT_BITS-1:0] west_slot,
  input  logic [SLOT_BITS-1:0] next_slot,
  output logic                 next_slot_live,
  output logic [1:0]           segment_select,
  input  logic [63:0]          column_report,
  input  logic                 output_idle,
  input  logic                 pick_taken,
  output logic                 pick_valid,
  output logic [SLOT_BITS-1:0] pick_slot,
  input  logic                 returned_valid,
  input  logic [SLOT_BITS-1:0] returned_slot,
  output logic [SLOT_BITS:0]   live_count
);

  localparam int SEGMENTS = SLOTS / 64;

  // A report reaches the west report register 8 edges after its select leaves the counter, and column 3
  // sampled its pending bits 6 edges before that. A broadcast sets its pending bits 3 edges after the west
  // register, so only a report loaded 9 or more edges after the broadcast can show the write everywhere.
  localparam int REPORT_DELAY = 8;
  localparam int ARM_DELAY = 9;
  localparam logic [1:0] REPORT_OFFSET = 2'(REPORT_DELAY % 4);

  logic [SLOTS-1:0]                    live_q;
  logic [SLOTS-1:0]                    armed_q;
  logic [SLOTS-1:0]                    done_q;
  logic [SLOTS-1:0]                    live_next;
  logic [SLOTS-1:0]                    armed_next;
  logic [SLOTS-1:0]                    done_next;
  logic [SLOTS-1:0]                    broadcast_hit;
  logic [SLOTS-1:0]                    arm_hit;
  logic [SLOTS-1:0]                    return_hit;
  logic [SLOTS-1:0]                    pick_hit;
  logic [SLOTS-1:0]                    report_hit;
  logic [SLOTS-1:0]                    ready;
  logic [ARM_DELAY-2:0]                arm_valid_q;
  logic [ARM_DELAY-2:0][SLOT_BITS-1:0] arm_slot_q;
  logic                                arm_valid;
  logic [SLOT_BITS-1:0]                arm_slot;
  logic [63:0]                         report_q;
  logic [1:0]                          report_segment;
  logic                                pick_load;
  logic                                found;
  logic [SLOT_BITS-1:0]                found_index;
  logic [SEGMENTS-1:0]                 segment_enable;
  logic [SEGMENTS-1:0]                 segment_clk;

  // Step the free-running segment select
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_select <= '0;
    end else begin
      segment_select <= segment_select + 1'b1;
    end
  end

  // Register the report from column 0
  always_ff @(posedge clk) begin
    report_q <= column_report;
  end

  assign report_segment = segment_select - REPORT_OFFSET;

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      report_hit[64 * s +: 64] = report_q & {64{report_segment == 2'(s)}};
    end
  end

  // Delay each broadcast slot until its reports can be trusted
  always_ff @(posedge clk) begin
    if (reset) begin
      arm_valid_q <= '0;
    end else begin
      arm_valid_q <= {arm_valid_q[ARM_DELAY-3:0], west_valid};
    end
  end

  always_ff @(posedge clk) begin
    arm_slot_q <= {arm_slot_q[ARM_DELAY-3:0], west_slot};
  end

  assign arm_valid = arm_valid_q[ARM_DELAY-2];
  assign arm_slot = arm_slot_q[ARM_DELAY-2];

  // Decode the slot events
  mca_slot_decode u_broadcast_decode (
    .enable (west_valid),
    .slot   (west_slot),
    .hit    (broadcast_hit)
  );

  mca_slot_decode u_arm_decode (
    .enable (arm_valid),
    .slot   (arm_slot),
    .hit    (arm_hit)
  );

  mca_slot_decode u_return_decode (
    .enable (returned_valid),
    .slot   (returned_slot),
    .hit    (return_hit)
  );

  // Pick one slot that is armed and done everywhere
  assign ready = armed_q & done_q;
  assign pick_load = ~pick_valid | output_idle;

  mca_find_first u_find_first (
    .request (ready),
    .found   (found),
    .index   (found_index)
  );

  mca_slot_decode u_pick_decode (
    .enable (pick_load & found),
    .slot   (found_index),
    .hit    (pick_hit)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= found;
    end else if (pick_taken) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_slot <= '0;
    end else if (pick_load && found) begin
      pick_slot <= found_index;
    end
  end

  // Update the slot state
  assign live_next = broadcast_hit | (live_q & ~return_hit);
  assign armed_next = arm_hit | (armed_q & ~broadcast_hit & ~pick_hit);
  assign done_next = ~broadcast_hit & (done_q | (report_hit & armed_q));

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment

    // Clock a segment only in cycles with an event in it
    assign segment_enable[s] = (west_valid & (west_slot[7:6] == 2'(s)))
                             | (arm_valid & (arm_slot[7:6] == 2'(s)))
                             | (returned_valid & (returned_slot[7:6] == 2'(s)))
                             | (report_segment == 2'(s))
                             | (pick_load & (|ready[64 * s +: 64]));

    mca_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (segment_enable[s]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (segment_clk[s])
    );

    logic [63:0] live_segment;
    logic [63:0] armed_segment;
    logic [63:0] done_segment;

    always_ff @(posedge segment_clk[s]) begin
      if (reset) begin
        live_segment <= '0;
        armed_segment <= '0;
      end else begin
        live_segment <= live_next[64 * s +: 64];
        armed_segment <= armed_next[64 * s +: 64];
      end
    end

    // Done needs no reset, because a broadcast clears it before the slot can be armed
    always_ff @(posedge segment_clk[s]) begin
      done_segment <= done_next[64 * s +: 64];
    end

    assign live_q[64 * s +: 64] = live_segment;
    assign armed_q[64 * s +: 64] = armed_segment;
    assign done_q[64 * s +: 64] = done_segment;

  end

  // Look up the slot that ring order expects next
  assign next_slot_live = live_q[next_slot];

  // Count live slots
  always_ff @(posedge clk) begin
    if (reset) begin
      live_count <= '0;
    end else if (west_valid && !returned_valid) begin
      live_count <= live_count + 1'b1;
    end else if (returned_valid && !west_valid) begin
      live_count <= live_count - 1'b1;
    end
  end

  // Check the release rules
  always @(posedge clk) begin
    if (!reset) begin
      assert ((armed_q & ~live_q) == '0);
      assert ((pick_hit & (pick_hit - {{(SLOTS - 1){1'b0}}, 1'b1})) == '0);
      assert (!(pick_valid && armed_q[pick_slot]));
      assert (!(returned_valid && !live_q[returned_slot]));
      assert (!(west_valid && live_q[west_slot]));
    end
  end

endmodule
