// Read data and correction registers

module mca_read_path
  import mca_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [PORTS_PER_SLICE-1:0] grant,
  input  logic [PORTS_PER_SLICE-1:0] bypass,
  input  logic [CODE_BITS-1:0]       store_read_data,
  input  logic [CODE_BITS-1:0]       write_code,
  output logic                       correct_valid,
  output logic [PORTS_PER_SLICE-1:0] correct_mask,
  output logic [RECORD_BITS-1:0]     correct_record,
  output logic [2:0]                 ecc_corrected,
  output logic [2:0]                 ecc_uncorrectable
);

  // Note a read granted or a write bypassed at this edge
  logic                       launch_valid;
  logic                       launch_bypass;
  logic [PORTS_PER_SLICE-1:0] launch_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      launch_bypass <= 1'b0;
      launch_mask <= '0;
    end else begin
      launch_valid <= (|grant) | (|bypass);
      launch_bypass <= |bypass;
      launch_mask <= grant | bypass;
    end
  end

  // Load the read data from the store or from the write
  logic                       read_clock;
  logic                       read_valid;
  logic [PORTS_PER_SLICE-1:0] read_mask;
  logic [CODE_BITS-1:0]       read_code;

  mca_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (launch_bypass)
      read_code <= write_code;
    else
      read_code <= store_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_mask <= '0;
    end else begin
      read_valid <= launch_valid;
      read_mask <= launch_mask;
    end
  end

  // Check and correct the codeword
  logic [RECORD_BITS-1:0] decoded_record;
  logic                   decoded_corrected;
  logic                   decoded_uncorrectable;

  mca_secded_dec u_decoder (
    .code          (read_code),
    .record        (decoded_record),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  // Register the corrected record
  logic correct_clock;

  mca_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (correct_clock)
  );

  always_ff @(posedge correct_clock) begin
    correct_record <= decoded_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_valid <= 1'b0;
      correct_mask <= '0;
    end else begin
      correct_valid <= read_valid;
      correct_mask <= read_mask;
    end
  end

  // Count the copies that pass with an error
  logic [2:0] copies;

  always_comb begin
    copies = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      copies = copies + 3'(read_mask[p]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      ecc_corrected <= (read_valid && decoded_corrected) ? copies : 3'd0;
      ecc_uncorrectable <= (read_valid && decoded_uncorrectable) ? copies : 3'd0;
    end
  end

endmodule
