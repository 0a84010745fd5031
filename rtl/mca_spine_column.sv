// Spine column register

module mca_spine_column
  import mca_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 west_valid,
  input  logic [SLOT_BITS-1:0] west_slot,
  input  logic [CODE_BITS-1:0] west_code,
  input  logic [3:0]           west_north_pending,
  input  logic [3:0]           west_south_pending,
  input  logic [3:0]           west_north_port_en,
  input  logic [3:0]           west_south_port_en,
  input  logic [1:0]           select_in,
  input  logic [63:0]          report_in,
  input  logic [5:0]           corrected_in,
  input  logic [5:0]           uncorrectable_in,
  input  logic [63:0]          north_seg_done,
  input  logic [63:0]          south_seg_done,
  input  logic [2:0]           north_corrected,
  input  logic [2:0]           south_corrected,
  input  logic [2:0]           north_uncorrectable,
  input  logic [2:0]           south_uncorrectable,
  output logic                 bc_valid,
  output logic [SLOT_BITS-1:0] bc_slot,
  output logic [CODE_BITS-1:0] bc_code,
  output logic [3:0]           north_pending,
  output logic [3:0]           south_pending,
  output logic [3:0]           north_port_en,
  output logic [3:0]           south_port_en,
  output logic [1:0]           select,
  output logic [63:0]          report,
  output logic [5:0]           corrected,
  output logic [5:0]           uncorrectable
);

  logic code_clk;

  // Register the broadcast controls for both slices of the column
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
      north_pending <= '0;
      south_pending <= '0;
      north_port_en <= '1;
      south_port_en <= '1;
    end else begin
      bc_valid <= west_valid;
      north_pending <= west_north_pending;
      south_pending <= west_south_pending;
      north_port_en <= west_north_port_en;
      south_port_en <= west_south_port_en;
    end
  end

  // Load slot and codeword only when the west register holds a broadcast
  mca_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (reset) begin
      bc_slot <= '0;
    end else begin
      bc_slot <= west_slot;
    end
  end

  always_ff @(posedge code_clk) begin
    bc_code <= west_code;
  end

  // Pass the segment select one column west
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
    end else begin
      select <= select_in;
    end
  end

  // Combine the done bits of both slices with the report from the east
  always_ff @(posedge clk) begin
    report <= north_seg_done & south_seg_done & report_in;
  end

  // Add the error counts of both slices to the counts from the east
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      corrected <= {3'b0, north_corrected} + {3'b0, south_corrected} + corrected_in;
      uncorrectable <= {3'b0, north_uncorrectable} + {3'b0, south_uncorrectable} + uncorrectable_in;
    end
  end

endmodule
