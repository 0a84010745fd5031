// Record store, 256 x 128 on two 256 x 64 banks

module mca_store (
  input  logic         clk,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Both banks share the address and take every access
  fakeram_256x64 u_bank_low (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_bank_high (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
