// Descriptor ingress

module mca_ingress
  import mca_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [159:0]           desc_data,
  input  logic                   response_pending_next,
  output logic                   ingress_valid,
  output logic                   ingress_config,
  output logic [SLOT_BITS-1:0]   ingress_slot,
  output logic [RECORD_BITS-1:0] ingress_record,
  output logic [PORTS-1:0]       ingress_bitmap
);

  logic         ready_q;
  logic         accept;
  logic         ingress_clk;
  logic [159:0] data_q;

  // Gate ready with the synchronized reset after its register, so that no transfer completes in reset
  assign desc_ready = ready_q & ~reset;
  assign accept = desc_valid & desc_ready;

  // Hold off for one cycle after an acceptance and while a read response waits
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~accept & ~response_pending_next;
    end
  end

  // Register the accepted descriptor
  mca_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    data_q <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= accept;
    end
  end

  // Split the fields
  assign ingress_slot = data_q[DESC_SLOT_LSB +: SLOT_BITS];
  assign ingress_record = data_q[DESC_RECORD_LSB +: RECORD_BITS];
  assign ingress_bitmap = data_q[PORTS-1:0];
  assign ingress_config = ingress_bitmap == '0;

endmodule
