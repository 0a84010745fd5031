// Free-slot return

module mca_free_return
  import mca_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  output logic                 free_valid,
  input  logic                 free_ready,
  output logic [47:0]          free_data,
  input  logic                 pick_valid,
  input  logic [SLOT_BITS-1:0] pick_slot,
  output logic                 pick_taken,
  output logic                 output_idle,
  input  logic                 response_load,
  input  logic [7:0]           response_address,
  input  logic [31:0]          response_data,
  output logic                 response_pending_next,
  output logic                 returned_valid,
  output logic [SLOT_BITS-1:0] returned_slot
);

  logic        output_valid;
  logic [1:0]  output_kind;
  logic [39:0] output_payload;
  logic        response_full;
  logic [39:0] response_payload;
  logic        transfer;
  logic        output_free;
  logic        response_move;

  // Gate valid with the synchronized reset after its register
  assign free_valid = output_valid & ~reset;
  assign free_data = {output_kind, 6'b0, output_payload};
  assign transfer = free_valid & free_ready;
  assign output_free = ~output_valid | transfer;

  // Give a waiting read response the output register ahead of any release
  assign response_move = response_full & output_free;
  assign pick_taken = pick_valid & ~response_full & output_free;
  assign output_idle = ~output_valid & ~response_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= response_full | pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_kind <= '0;
      output_payload <= '0;
    end else if (response_move) begin
      output_kind <= KIND_READ_RESPONSE;
      output_payload <= response_payload;
    end else if (pick_taken) begin
      output_kind <= KIND_RELEASE;
      output_payload <= {{(40 - SLOT_BITS){1'b0}}, pick_slot};
    end
  end

  // Hold a read response until the output register is free
  always_ff @(posedge clk) begin
    if (reset) begin
      response_full <= 1'b0;
    end else if (response_load) begin
      response_full <= 1'b1;
    end else if (response_move) begin
      response_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_payload <= {response_address, response_data};
    end
  end

  // Stall ingress until the response has been taken
  assign response_pending_next = response_load | response_full | (output_valid & (output_kind == KIND_READ_RESPONSE) & ~transfer);

  // Pass each returned slot to the release state one edge later, to keep free_ready off the slot arrays
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= transfer & (output_kind == KIND_RELEASE);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      returned_slot <= output_payload[SLOT_BITS-1:0];
    end
  end

  // Check that ingress stays stalled behind a response
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(response_load && response_full));
    end
  end

endmodule
