// Slice whose flop takes the clock through a long buffer chain

module mca_slice (clk, mac_clk, data_in, data_out, credit_out);
  input clk;
  input mac_clk;
  input data_in;
  output data_out;
  output credit_out;

  wire [12:0] clock_chain;
  assign clock_chain[0] = clk;
  BUFx2_ASAP7_75t_L u_clock_buffer_0 (.A(clock_chain[0]), .Y(clock_chain[1]));
  BUFx2_ASAP7_75t_L u_clock_buffer_1 (.A(clock_chain[1]), .Y(clock_chain[2]));
  BUFx2_ASAP7_75t_L u_clock_buffer_2 (.A(clock_chain[2]), .Y(clock_chain[3]));
  BUFx2_ASAP7_75t_L u_clock_buffer_3 (.A(clock_chain[3]), .Y(clock_chain[4]));
  BUFx2_ASAP7_75t_L u_clock_buffer_4 (.A(clock_chain[4]), .Y(clock_chain[5]));
  BUFx2_ASAP7_75t_L u_clock_buffer_5 (.A(clock_chain[5]), .Y(clock_chain[6]));
  BUFx2_ASAP7_75t_L u_clock_buffer_6 (.A(clock_chain[6]), .Y(clock_chain[7]));
  BUFx2_ASAP7_75t_L u_clock_buffer_7 (.A(clock_chain[7]), .Y(clock_chain[8]));
  BUFx2_ASAP7_75t_L u_clock_buffer_8 (.A(clock_chain[8]), .Y(clock_chain[9]));
  BUFx2_ASAP7_75t_L u_clock_buffer_9 (.A(clock_chain[9]), .Y(clock_chain[10]));
  BUFx2_ASAP7_75t_L u_clock_buffer_10 (.A(clock_chain[10]), .Y(clock_chain[11]));
  BUFx2_ASAP7_75t_L u_clock_buffer_11 (.A(clock_chain[11]), .Y(clock_chain[12]));

  DFFHQNx1_ASAP7_75t_L u_data_flop (.CLK(clock_chain[12]), .D(data_in), .QN(data_out));
  DFFHQNx1_ASAP7_75t_L u_credit_flop (.CLK(mac_clk), .D(data_in), .QN(credit_out));
endmodule
