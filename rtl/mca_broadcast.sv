// West broadcast register

module mca_broadcast
  import mca_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   ingress_valid,
  input  logic                   ingress_config,
  input  logic [SLOT_BITS-1:0]   ingress_slot,
  input  logic [RECORD_BITS-1:0] ingress_record,
  input  logic [PORTS-1:0]       ingress_bitmap,
  input  logic                   next_slot_live,
  input  logic [PORTS-1:0]       port_enable,
  input  logic [6:0]             inject_first,
  input  logic [6:0]             inject_second,
  input  logic                   inject_first_enable,
  input  logic                   inject_second_enable,
  output logic [SLOT_BITS-1:0]   next_slot,
  output logic                   drop,
  output logic                   west_valid,
  output logic [SLOT_BITS-1:0]   west_slot,
  output logic [CODE_BITS-1:0]   west_code,
  output logic [PORTS-1:0]       west_pending,
  output logic [PORTS-1:0]       west_port_en
);

  logic                 data_descriptor;
  logic                 in_order;
  logic                 broadcast;
  logic [CODE_BITS-1:0] clean_code;
  logic [CODE_BITS-1:0] flip;
  logic                 west_clk;

  // Check ring order and the live bit of the expected slot
  assign data_descriptor = ingress_valid & ~ingress_config;
  assign in_order = (ingress_slot == next_slot) & ~next_slot_live;
  assign broadcast = data_descriptor & in_order;
  assign drop = data_descriptor & ~in_order;

  // Advance the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot <= '0;
    end else if (broadcast) begin
      if (next_slot == SLOT_BITS'(SLOTS - 1)) begin
        next_slot <= '0;
      end else begin
        next_slot <= next_slot + 1'b1;
      end
    end
  end

  // Encode the record and apply the injected flips
  mca_secded_enc u_encoder (
    .record (ingress_record),
    .code   (clean_code)
  );

  always_comb begin
    for (int i = 0; i < CODE_BITS; i++) begin
      flip[i] = (inject_first_enable & (inject_first == 7'(i))) ^ (inject_second_enable & (inject_second == 7'(i)));
    end
  end

  // Load the west broadcast register
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      west_pending <= '0;
      west_port_en <= '1;
    end else begin
      west_valid <= broadcast;
      west_pending <= ingress_bitmap & port_enable & {PORTS{broadcast}};
      west_port_en <= port_enable;
    end
  end

  // Load slot and codeword only behind an accepted descriptor
  mca_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (reset) begin
      west_slot <= '0;
    end else begin
      west_slot <= ingress_slot;
    end
  end

  always_ff @(posedge west_clk) begin
    west_code <= clean_code ^ flip;
  end

endmodule
