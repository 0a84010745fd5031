// SEC-DED encoder

module mca_secded_enc
  import mca_pkg::*;
(
  input  logic [RECORD_BITS-1:0] record,
  output logic [CODE_BITS-1:0]   code
);

  // Build the check masks once at elaboration. Calling secded_encode on a signal unrolls
  // 120 column searches of 125 steps each, which is past the default unroll limit of read_slang.
  function automatic logic [7*RECORD_BITS-1:0] check_masks();
    int count;
    logic [6:0] value;
    check_masks = '0;
    count = 0;
    for (int v = 3; v < 128; v++) begin
      value = v[6:0];
      if ((value & (value - 7'd1)) != 7'd0) begin
        for (int j = 0; j < 7; j++) begin
          check_masks[j * RECORD_BITS + count] = value[j];
        end
        count++;
      end
    end
  endfunction

  localparam logic [7*RECORD_BITS-1:0] MASKS = check_masks();

  logic [6:0] check;

  // Form the Hamming check bits
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(record & MASKS[j * RECORD_BITS +: RECORD_BITS]);
    end
  end

  // Append the check bits and the overall parity
  assign code = {^{check, record}, check, record};

endmodule
