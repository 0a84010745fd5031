// Credit return input register

module mca_credit_input
  import mca_pkg::*;
(
  input  logic                         mac_clk,
  input  logic [PORTS_PER_SLICE-1:0]   crd_valid,
  input  logic [PORTS_PER_SLICE*7-1:0] crd_data,
  output logic [PORTS_PER_SLICE-1:0]   return_valid,
  output logic [PORTS_PER_SLICE*7-1:0] return_data
);

  // Register one slice's returns at the port strip. The valid bits have no
  // reset, because the slice drops whatever they hold while either reset is
  // asserted and in the return window after it.
  always_ff @(posedge mac_clk) begin
    return_valid <= crd_valid;
    return_data <= crd_data;
  end

endmodule
