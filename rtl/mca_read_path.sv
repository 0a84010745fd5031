// Read data and correction registers

module mca_read_path
  import mca_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               credit_reset,
  input  logic                               scan_en,
  input  logic [PORTS_PER_SLICE-1:0]         grant,
  input  logic [PORTS_PER_SLICE-1:0]         bypass,
  input  logic [PORTS_PER_SLICE-1:0][2:0]    pick_class,
  input  logic [2:0]                         write_class,
  input  logic [CODE_BITS-1:0]               store_read_data,
  input  logic [CODE_BITS-1:0]               write_code,
  output logic                               correct_valid,
  output logic [PORTS_PER_SLICE-1:0]         correct_mask,
  output logic [RECORD_BITS-1:0]             correct_record,
  output logic [PORTS_PER_SLICE-1:0]         drop,
  output logic [PORTS_PER_SLICE-1:0]         restore,
  output logic [2:0]                         restore_class,
  output logic [2:0]                         ecc_corrected,
  output logic [2:0]                         ecc_uncorrectable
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

  // Note every port's pick class at the access, since the search may load a new pick at
  // the grant
  logic [PORTS_PER_SLICE-1:0][2:0] launch_class;

  always_ff @(posedge clk) begin
    launch_class <= pick_class;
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

  // Take the class that the access charged: the write's for a bypass, which still holds
  // its codeword in this cycle, else the granted port's pick class
  logic [2:0] access_class;
  logic [2:0] read_class;
  logic       read_live;

  always_comb begin
    access_class = '0;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      if (launch_mask[p])
        access_class = access_class | launch_class[p];
    if (launch_bypass)
      access_class = write_class;
  end

  always_ff @(posedge clk) begin
    read_class <= access_class;
  end

  // Cancel the restore of an access that meets a credit reset, because the counters are
  // restated after either reset. A credit reset lasts several cycles, so an access in its
  // first cycle, whose charge the reset clears, still meets it here.
  always_ff @(posedge clk) begin
    if (credit_reset)
      read_live <= 1'b0;
    else
      read_live <= launch_valid;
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

  // Pass the copy on, or drop it when the codeword is uncorrectable
  logic correct_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_valid <= 1'b0;
      correct_drop <= 1'b0;
      correct_mask <= '0;
    end else begin
      correct_valid <= read_valid & ~decoded_uncorrectable;
      correct_drop <= read_valid & decoded_uncorrectable;
      correct_mask <= read_mask;
    end
  end

  assign drop = correct_mask & {PORTS_PER_SLICE{correct_drop}};

  // Give the credit of each dropped copy back to its class
  logic restore_live;

  always_ff @(posedge clk) begin
    restore_class <= read_class;
  end

  always_ff @(posedge clk) begin
    if (credit_reset)
      restore_live <= 1'b0;
    else
      restore_live <= read_live & decoded_uncorrectable;
  end

  assign restore = correct_mask & {PORTS_PER_SLICE{restore_live}};

  // Count the copies that pass with a corrected error or are dropped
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
