// SEC-DED check and correction

module mca_secded_dec
  import mca_pkg::*;
(
  input  logic [CODE_BITS-1:0]   code,
  output logic [RECORD_BITS-1:0] record,
  output logic                   corrected,
  output logic                   uncorrectable
);

  logic [6:0] syndrome;
  logic       parity_error;

  assign syndrome = secded_syndrome(code);
  assign parity_error = ^code;

  // Flip the record bit whose column equals the syndrome of a single error
  for (genvar i = 0; i < RECORD_BITS; i++) begin : data_bit
    localparam logic [6:0] COLUMN = data_column(i);

    assign record[i] = code[i] ^ (parity_error & (syndrome == COLUMN));
  end

  // Take an odd error count as a single error, an even one as a double error
  assign corrected = parity_error;
  assign uncorrectable = ~parity_error & (|syndrome);

endmodule
