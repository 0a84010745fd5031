// Netlist that still uses the withdrawn store shape

module mca_store (clk, access, write, address, write_data, read_data);
  input clk;
  input access;
  input write;
  input [7:0] address;
  input [127:0] write_data;
  output [127:0] read_data;

  fakeram_256x128 u_bank (
    .clk(clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
