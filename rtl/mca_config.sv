// Configuration registers

module mca_config
  import mca_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ingress_valid,
  input  logic                 ingress_config,
  input  logic [1:0]           operation,
  input  logic [7:0]           address,
  input  logic [31:0]          write_data,
  input  logic                 drop,
  input  logic                 west_valid,
  input  logic [5:0]           column_corrected,
  input  logic [5:0]           column_uncorrectable,
  input  logic [SLOT_BITS:0]   live_count,
  input  logic [SLOT_BITS-1:0] next_slot,
  output logic [PORTS-1:0]     port_enable,
  output logic [6:0]           inject_first,
  output logic [6:0]           inject_second,
  output logic                 inject_first_enable,
  output logic                 inject_second_enable,
  output logic                 response_load,
  output logic [7:0]           response_address,
  output logic [31:0]          response_data
);

  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_READ = 2'b10;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PORT_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h08;
  localparam logic [7:0] ADDRESS_ECC_CORRECTED = 8'h0C;
  localparam logic [7:0] ADDRESS_ECC_UNCORRECTABLE = 8'h10;
  localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h14;
  localparam logic [7:0] ADDRESS_LIVE_SLOTS = 8'h18;
  localparam logic [7:0] ADDRESS_NEXT_SLOT = 8'h1C;

  localparam logic [31:0] IDENTIFIER = 32'h4D43_4112;

  logic        packet;
  logic        write;
  logic        reserved;
  logic [5:0]  corrected_q;
  logic [5:0]  uncorrectable_q;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;
  logic [15:0] protocol_errors;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [5:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {11'b0, increment};
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Decode the packet in the ingress register
  assign packet = ingress_valid & ingress_config;
  assign write = packet & (operation == OPERATION_WRITE);
  assign response_load = packet & (operation == OPERATION_READ);
  assign reserved = packet & (operation != OPERATION_WRITE) & (operation != OPERATION_READ);

  // Write the port enables
  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= '1;
    end else if (write && address == ADDRESS_PORT_ENABLE) begin
      port_enable <= write_data;
    end
  end

  // Write the injected flips, and clear them behind the next broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_first <= '0;
      inject_second <= '0;
      inject_first_enable <= 1'b0;
      inject_second_enable <= 1'b0;
    end else if (write && address == ADDRESS_ECC_INJECT) begin
      inject_first <= write_data[6:0];
      inject_second <= write_data[14:8];
      inject_first_enable <= write_data[16];
      inject_second_enable <= write_data[17];
    end else if (west_valid) begin
      inject_first <= '0;
      inject_second <= '0;
      inject_first_enable <= 1'b0;
      inject_second_enable <= 1'b0;
    end
  end

  // Take the error counts from the west end of the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
    end else begin
      corrected_q <= column_corrected;
      uncorrectable_q <= column_uncorrectable;
    end
  end

  // Count corrected and uncorrectable copies
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= '0;
    end else if (write && address == ADDRESS_ECC_CORRECTED) begin
      ecc_corrected <= '0;
    end else begin
      ecc_corrected <= saturating_add(ecc_corrected, corrected_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_uncorrectable <= '0;
    end else if (write && address == ADDRESS_ECC_UNCORRECTABLE) begin
      ecc_uncorrectable <= '0;
    end else begin
      ecc_uncorrectable <= saturating_add(ecc_uncorrectable, uncorrectable_q);
    end
  end

  // Count dropped descriptors and reserved operations
  always_ff @(posedge clk) begin
    if (reset) begin
      protocol_errors <= '0;
    end else if (write && address == ADDRESS_PROTOCOL_ERRORS) begin
      protocol_errors <= '0;
    end else if ((drop || reserved) && protocol_errors != 16'hFFFF) begin
      protocol_errors <= protocol_errors + 1'b1;
    end
  end

  // Select the read data
  always_comb begin
    case (address)
      ADDRESS_ID: response_data = IDENTIFIER;
      ADDRESS_PORT_ENABLE: response_data = port_enable;
      ADDRESS_ECC_INJECT: response_data = {14'b0, inject_second_enable, inject_first_enable, 1'b0, inject_second, 1'b0, inject_first};
      ADDRESS_ECC_CORRECTED: response_data = {16'b0, ecc_corrected};
      ADDRESS_ECC_UNCORRECTABLE: response_data = {16'b0, ecc_uncorrectable};
      ADDRESS_PROTOCOL_ERRORS: response_data = {16'b0, protocol_errors};
      ADDRESS_LIVE_SLOTS: response_data = {{(31 - SLOT_BITS){1'b0}}, live_count};
      ADDRESS_NEXT_SLOT: response_data = {{(32 - SLOT_BITS){1'b0}}, next_slot};
      default: response_data = '0;
    endcase
  end

  assign response_address = address;

endmodule
