// SEC-DED encoder

module mca_secded_enc
  import mca_pkg::*;
(
  input  logic [RECORD_BITS-1:0] record,
  output logic [CODE_BITS-1:0]   code
);

  assign code = secded_encode(record);

endmodule
