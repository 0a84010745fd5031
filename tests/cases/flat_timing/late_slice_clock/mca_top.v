// Top whose own flop is clocked straight from the port

module mca_top (clk, mac_clk, data_in, data_out, credit_out);
  input clk;
  input mac_clk;
  input data_in;
  output data_out;
  output [7:0] credit_out;

  wire [7:0] slice_out;

  mca_slice u_slice_0 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[0]), .credit_out(credit_out[0]));
  mca_slice u_slice_1 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[1]), .credit_out(credit_out[1]));
  mca_slice u_slice_2 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[2]), .credit_out(credit_out[2]));
  mca_slice u_slice_3 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[3]), .credit_out(credit_out[3]));
  mca_slice u_slice_4 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[4]), .credit_out(credit_out[4]));
  mca_slice u_slice_5 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[5]), .credit_out(credit_out[5]));
  mca_slice u_slice_6 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[6]), .credit_out(credit_out[6]));
  mca_slice u_slice_7 (.clk(clk), .mac_clk(mac_clk), .data_in(data_in), .data_out(slice_out[7]), .credit_out(credit_out[7]));

  DFFHQNx1_ASAP7_75t_L u_top_flop (.CLK(clk), .D(slice_out[0]), .QN(data_out));
endmodule
